# Chalk-CSU clock sinks far out on upper tree nets

# The tree stage moves such registers before it balances the tree. Each register that the later repairs leave more
# than 50 um from its upper net's driver moves by metal to the net of the nearest leaf buffer. No cell moves.
source flow/corners.tcl
source flow/report.tcl
source flow/clock_cells.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
set reach 50.0
open_block $pnr/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the far registers
set moves [far_clock_sinks $block $reach]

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
