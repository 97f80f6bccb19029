# Chalk-CSU functional ECO: hold on the routed and extracted database
#
# The ECO's own hold steps time the patch on the start's parasitics and on estimates for the new nets. This stage
# times the whole block on an extraction of the routed ECO (eco_3_checked.odb, eco_4_extract1.spef) one corner a
# session, finds every endpoint whose hold slack is under the aim, and gives each a delay cell between its net and the
# endpoint's pin, in a free site beside the pin, as the ECO's delay_branch does. A rebuilt start can carry such a miss
# of its own: the Release 1.2 build of 0285b40 missed hold at FF by 0.77 ps on a scan link that the change does not
# touch. backend.mk routes the new cells and checks them after this stage, and skips both when the list is empty.
#
# MODE=fix     CORNERS=ff: eco_3_checked -> eco_4_held, with the new cells listed in eco_4_hold.txt
# MODE=check   CORNERS=ss: setup and hold through the new cells; fails below zero
# HOLD_AIM (ps, default 3) is the slack that each endpoint is brought to. HOLD_MAX_ENDPOINTS (default 40) bounds the
# endpoints that a session mends: more than that is no last fix, and the session fails.
#
# Both sessions read the functional constraints with the scan enable free (SCAN_EN_FREE), so that the scan links are
# timed with the functional clocks: sign-off's shift mode has the same trees at a 5 ns period, and in the Release 1.2
# build of 0285b40 it missed on the same link by the same 0.77 ps as the functional mode. The shift constraints are
# not timed here, because OpenROAD's timing of them does not follow sign-off's. A test on the rebuilt start, with the
# shift constraints alone, gave cfg_clk no source latency at the divider's clock gate (0 ps, against 134 ps in the
# functional mode), as OpenSTA passes no edge through a clock gate whose enable is held at 1, and read hold at -110 ps
# on cfg_clk-to-clk paths; with those paths left out it still read 40 endpoints under 3 ps on clk-to-clk paths (data
# inputs with scan_en held at 1 and scan port paths, the worst -18.6 ps), where sign-off's shift mode missed on one
# link only.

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
  fix {lassign {eco_3_checked eco_4_held eco_4_hold} input output listing_name}
  check {lassign {eco_4_held "" ""} input output listing_name}
  default {error "routed_hold: unknown MODE $mode"}
}
if {[llength $corners] != 1} {
  error "routed_hold: MODE=$mode takes one corner, not $corners"
}
set corner [lindex $corners 0]

# Open the stage with the functional constraints and the extracted parasitics
# No parasitics source is set for the resizer, so that a net that a delay cell splits keeps its extracted parasitics,
# less the moved pin, and the new net is timed with its pins' load alone until the check after routing. (With the
# placement estimate as the source, a test re-estimated the block after the first delay cell, read hold 8.6 ps where a
# new session read 30.5 ps, and sized the cell too big.)
open_block $pnr/$input.odb
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [ord::microns_to_dbu 1]

# Worst slack of a check in ps at the loaded corner
proc worst {check} {
  return [format %.1f [expr {[sta::worst_slack_scene $::corner $check] * 1e12}]]
}

# Check the new cells at the slow corner and stop
if {$mode eq "check"} {
  set handle [open $pnr/eco_4_hold.txt]
  set names [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] ""]
  close $handle
  if {![llength $names]} {
    puts "routed_hold: no delay cells to check"
    exit
  }
  set through [get_pins -of_objects [get_cells [lmap name $names {[instance $name] getName}]]]
  set setup [through_setup $through]
  set hold [through_hold $through]
  puts [format "routed_hold: %s setup %.1f ps, hold %.1f ps through %d delay cells; worst setup %s ps, hold %s ps" \
    $corner $setup $hold [llength $names] [worst max] [worst min]]
  if {$setup < 0 || $hold < 0} {
    error "routed_hold: the delay cells miss at $corner: setup $setup ps, hold $hold ps"
  }
  exit
}

# List the endpoints under the aim
puts "routed_hold: $corner before: worst setup [worst max] ps, hold [worst min] ps"
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count [expr {$max_endpoints + 1}] \
  -endpoint_path_count 1 -slack_max $aim -sort_by_slack] {
  set slack [expr {[$path slack] * 1e12}]
  if {$slack >= $aim} continue
  set pin [$path pin]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "routed_hold: endpoint $name at [format %.1f $slack] ps is a port, which a delay cell here cannot mend"
  }
  lappend endpoints [list [$iterm getInst] [[$iterm getMTerm] getName] $slack]
  puts [format "routed_hold: endpoint %s at %.1f ps" $name $slack]
}
if {[llength $endpoints] > $max_endpoints} {
  error "routed_hold: more than $max_endpoints endpoints under $aim ps at $corner"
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
  delay_branch [$inst getName] $pin eco_routed_hold_$index $aim
}
puts "routed_hold: $corner after [llength $added] delay cells: worst setup [worst max] ps, hold [worst min] ps"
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
puts "routed_hold: [llength $added] delay cells for [llength $endpoints] endpoints, [dict size $touched] nets to route"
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
  filler_placement -prefix eco_routed_hold_fill_ $fill_cells
  check_placement
  global_connect
}

# Keep the new cells' names and the removed fill for the record
# An empty list is an empty file, which backend.mk reads as no change.
set handle [open $pnr/$listing_name.txt w]
foreach inst $added {
  puts $handle [$inst getName]
}
close $handle
set handle [open $pnr/${listing_name}_removed_fill.txt w]
foreach name $removed_fill {
  puts $handle $name
}
close $handle
write_db $pnr/$output.odb
