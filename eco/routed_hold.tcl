# Chalk-CSU functional ECO: hold on the routed and extracted database
#
# The ECO's own hold steps time the patch on the start's parasitics and on estimates for the new nets. This stage
# times the whole block on an extraction of the routed ECO (eco_3_checked.odb, eco_4_extract1.spef) one corner a
# session, finds every endpoint whose hold slack is under the aim, and gives each a delay cell between its net and the
# endpoint's pin, in a free site beside the pin, as the ECO's delay_branch does. A rebuilt start can carry such a miss
# of its own: the Release 1.2 build of 0285b40 missed hold at FF by 0.77 ps on a scan link that the change does not
# touch. backend.mk routes the new cells and checks them after this stage, and skips both when the list is empty.
#
# MODE=func    CORNERS=ff: functional constraints, eco_3_checked -> eco_4_func (eco_4_func.txt)
# MODE=shift   CORNERS=ff: shift constraints, eco_4_func -> eco_4_held (eco_4_shift.txt)
# MODE=check   CORNERS=ss: setup and hold through the new cells of both lists in both modes; fails below zero
# HOLD_AIM (ps, default 3) is the slack that each endpoint is brought to. HOLD_MAX_ENDPOINTS (default 40) bounds the
# endpoints that a session mends: more than that is no last fix, and the session fails.

source flow/corners.tcl
source flow/report.tcl
source eco/cells.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
set mode $::env(MODE)
set aim [expr {[info exists ::env(HOLD_AIM)] ? $::env(HOLD_AIM) : 3.0}]
set max_endpoints [expr {[info exists ::env(HOLD_MAX_ENDPOINTS)] ? $::env(HOLD_MAX_ENDPOINTS) : 40}]
set spef $pnr/eco_4_extract1.spef
switch $mode {
  func {lassign {eco_3_checked eco_4_func eco_4_func} input output listing_name}
  shift {lassign {eco_4_func eco_4_held eco_4_shift} input output listing_name}
  check {lassign {eco_4_held "" ""} input output listing_name}
  default {error "routed_hold: unknown MODE $mode"}
}
if {[llength $corners] != 1} {
  error "routed_hold: MODE=$mode takes one corner, not $corners"
}
set corner [lindex $corners 0]

# Open the stage with the mode's constraints and the extracted parasitics
# The shift constraints are read over the functional ones, as in the electrical rounds, and the parasitics after them.
# Nets that the functional session split keep the extracted parasitics of the whole net, and the new nets are timed
# with their pins' load alone until the check after routing.
open_block $pnr/$input.odb
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
est::set_parasitics_src placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [ord::microns_to_dbu 1]

# Worst slack of a check in ps at the loaded corner
proc worst {check} {
  return [format %.1f [expr {[sta::worst_slack_scene $::corner $check] * 1e12}]]
}

# Check the new cells at the slow corner in both modes and stop
if {$mode eq "check"} {
  set names {}
  foreach part {eco_4_func eco_4_shift} {
    set handle [open $pnr/$part.txt]
    lappend names {*}[split [string trim [read $handle]] \n]
    close $handle
  }
  set names [lsearch -all -inline -not -exact $names ""]
  if {![llength $names]} {
    puts "routed_hold: no delay cells to check"
    exit
  }
  set through [get_pins -of_objects [get_cells [lmap name $names {[instance $name] getName}]]]
  set results {}
  foreach check_mode {func shift} {
    if {$check_mode eq "shift"} {
      read_sdc $::env(SHIFT_SDC)
      set_propagated_clock [all_clocks]
      read_spef -corner $corner $spef
    }
    set setup [through_setup $through]
    set hold [through_hold $through]
    puts [format "routed_hold: %s %s setup %.1f ps, hold %.1f ps through %d delay cells; worst setup %s ps, hold %s ps" \
      $corner $check_mode $setup $hold [llength $names] [worst max] [worst min]]
    if {$setup < 0 || $hold < 0} {
      lappend results "$check_mode setup $setup ps hold $hold ps"
    }
  }
  if {[llength $results]} {
    error "routed_hold: the delay cells miss at $corner: [join $results {; }]"
  }
  exit
}

# List the endpoints under the aim
puts "routed_hold: $mode at $corner before: worst setup [worst max] ps, hold [worst min] ps"
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count [expr {$max_endpoints + 1}] \
  -endpoint_path_count 1 -slack_max $aim -sort_by_slack] {
  set slack [expr {[$path slack] * 1e12}]
  if {$slack >= $aim} continue
  set pin [$path pin]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "routed_hold: $mode endpoint $name at [format %.1f $slack] ps is a port, which a delay cell here cannot mend"
  }
  lappend endpoints [list [$iterm getInst] [[$iterm getMTerm] getName] $slack]
  puts [format "routed_hold: %s endpoint %s at %.1f ps" $mode $name $slack]
}
if {[llength $endpoints] > $max_endpoints} {
  error "routed_hold: more than $max_endpoints endpoints under $aim ps in $mode at $corner"
}

# Mend each endpoint with delay cells beside its pin
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
global_route -start_incremental
load_rows
set added {}
set removed_fill {}
set index 0
foreach endpoint $endpoints {
  lassign $endpoint inst pin slack
  incr index
  delay_branch [$inst getName] $pin eco_routed_hold_${mode}_$index $aim
}
puts "routed_hold: $mode at $corner after [llength $added] delay cells: worst setup [worst max] ps, hold [worst min] ps"
global_connect

# Route the delay cells' nets globally
set touched {}
foreach inst $added {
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
puts "routed_hold: $mode: [llength $added] delay cells for [llength $endpoints] endpoints, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file [reports_folder]/${output}_congestion.rpt

# Fill the rest of the opened gaps
if {[llength $added]} {
  set fill_cells {}
  foreach flavour {L SL R} {
    if {[$db findMaster FILLER_ASAP7_75t_$flavour] eq "NULL"} continue
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
  }
  filler_placement -prefix eco_routed_hold_${mode}_fill_ $fill_cells
  check_placement
  global_connect
}

# Keep the new cells' names and the removed fill for the record
set handle [open $pnr/$listing_name.txt w]
puts $handle [join [lmap inst $added {$inst getName}] \n]
close $handle
set handle [open $pnr/${listing_name}_removed_fill.txt w]
puts $handle [join $removed_fill \n]
close $handle
write_db $pnr/$output.odb
