# Chalk-CSU functional ECO: fast-corner hold and global route

source flow/corners.tcl
source flow/report.tcl
source eco/cells.tcl
set pnr $::env(BUILD)/pnr
set start $::env(START_PNR)
set ::clock_tree_built 1
open_block $pnr/eco_1_cells.odb
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [ord::microns_to_dbu 1]
est::set_parasitics_src placement

# Read the new cells of the patch
set listing [open $pnr/eco_1_cells.txt]
set added [lmap name [split [string trim [read $listing]] \n] {instance $name}]
close $listing
set prefix eco_auto_drop
set register [lindex $added 0]
# Find the next register of the chain, behind any delay cells of the link
set after ""
set nets [list [pin_net $register QN]]
while {[llength $nets] && $after eq ""} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set after $load
    } elseif {[regexp {^(HB|BUF)} [[$load getMaster] getName]]} {
      lappend nets [pin_net $load Y]
    }
  }
}
if {$after eq ""} {
  fail "[$register getName] drives no scan input"
}

# Open the routes for the change
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
global_route -start_incremental

# Mend hold on the new branches at this corner
set patched [llength $added]
load_rows
set aim 12
delay_branch ${prefix}_merge A1 ${prefix}_hold_setting_[lindex $corners 0] $aim
delay_branch ${prefix}_merge A2 ${prefix}_hold_reset_[lindex $corners 0] $aim
delay_branch [$after getName] SI ${prefix}_hold_scan_[lindex $corners 0] $aim
set through [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
puts [format "eco: %s worst setup %.1f ps, hold %.1f ps through the new cells" [lindex $corners 0] \
  [through_setup $through] [through_hold $through]]
global_connect

# Route the nets of this session's delay cells globally
set touched {}
foreach inst [lrange $added $patched end] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength $added] - $patched}] delay cells added at this corner, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file [reports_folder]/eco_1_congestion.rpt

# Fill the rest of the opened gaps
set fill_cells {}
foreach flavour {L SL R} {
  if {[$db findMaster FILLER_ASAP7_75t_$flavour] eq "NULL"} continue
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ${prefix}_fill_ $fill_cells
check_placement
global_connect

# Keep the new cells' names and the removed fill for the record
set listing [open $pnr/eco_cells.txt w]
puts $listing [join [lmap inst $added {$inst getName}] \n]
close $listing
set listing [open $pnr/eco_1_removed_fill.txt]
set removed_fill [concat [split [string trim [read $listing]] \n] $removed_fill]
close $listing
set listing [open $pnr/eco_removed_fill.txt w]
puts $listing [join $removed_fill \n]
close $listing
write_db $pnr/eco_1_patched.odb
