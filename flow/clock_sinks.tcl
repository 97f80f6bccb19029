# Chalk-CSU clock sinks far out on clock nets

# Two kinds of register move by metal to another clock net, and no cell moves:
# - each register that the later repairs leave more than 50 um from the driver of an upper tree net (the tree stage
#   moves such registers before it balances the tree) goes to the net of the nearest leaf buffer;
# - each register whose clock pin is over 55 ps of slew at TT on the routed parasitics (sign-off's limit is 60 ps)
#   goes to the nearest leaf buffer of its own branch, where that buffer is nearer than its own driver.
# The extraction runs in a session of its own (MODE=extract), since it drops the router's patches from the database in
# memory. The electrical rounds after the route mend the hold that a move takes away.
source flow/corners.tcl
source flow/report.tcl
source flow/clock_cells.tcl
source flow/electrical.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
set reach 50.0
set slew_bound 55.0
open_block $pnr/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Extract the routed parasitics and stop
if {[info exists ::env(MODE)] && $::env(MODE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $pnr/5_sinks_before.spef
  exit
}
if {$corners ne "tt"} {
  error "clock_sinks: the slew check runs at TT alone, not at $corners"
}
read_spef -corner tt $pnr/5_sinks_before.spef

# Find the far registers on upper nets
set moves [far_clock_sinks $block $reach]
set moving {}
foreach move $moves {
  dict set moving [lindex $move 0] 1
}

# Find the register clock pins over the slew bound at TT
# The bound is set on the whole design for this session only, so the check lists every pin over it, and the clock
# pins of registers are kept.
set_max_transition $slew_bound [current_design]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set slow {}
foreach violation [electrical_violators 5_sinks_slew] {
  lassign $violation check corner name limit value
  if {$check ne "slew"} continue
  set pin [find_object pins $name]
  if {$pin eq "" || ![dict exists $clock_pins [get_full_name $pin]]} continue
  if {[dict exists $moving [sta::sta_to_db_pin $pin]]} continue
  puts [format "clock_sinks: %s at %.1f ps of slew at TT" [get_full_name $pin] $value]
  lappend slow $pin
}
set leaf_moves [slow_clock_sinks $block $slow]
puts "clock_sinks: [llength $moves] far registers on upper nets, [llength $slow] clock pins over $slew_bound ps at TT,\
  [llength $leaf_moves] of them to move"
lappend moves {*}$leaf_moves

# Move them and route the changed nets globally
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move pin old new distance gap
  puts [format "clock_sinks: %s/CLK %.1f um from the driver of %s, to %s %.1f um away" [[$pin getInst] getName] \
    $distance [$old getName] [$new getName] $gap]
  $pin disconnect
  $pin connect $new
  dict set touched [$old getName] $old
  dict set touched [$new getName] $new
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [reports_folder]/5_sinks_congestion.rpt
puts "clock_sinks: [llength $moves] registers moved, [dict size $touched] nets to route"

# Keep the moved registers for the record
# An empty list is an empty file, which backend.mk reads as no change.
set handle [open $pnr/5_sinks.txt w]
foreach move $moves {
  puts $handle [[[lindex $move 0] getInst] getName]
}
close $handle
write_db $pnr/5_sinks_placed.odb
