# Chalk-CSU clock sinks far out on upper tree nets

# The tree builder can leave a register on a net of the tree's upper levels, at the end of a long wire beside the
# leaf buffers of that net, where the wire alone gives its clock pin 70 to 115 ps of slew at SS (limit 60 ps at TT).
# Each register more than 50 um from its net's driver moves by metal to the net of the nearest leaf buffer below
# the same net, whose own sinks arrive within a few ps of it. No cell moves.
source flow/corners.tcl
source flow/report.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
set reach 50.0
open_block $pnr/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the far registers
set moves {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set leaves {}
  set registers {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$pin getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $pin
    }
  }
  if {![llength $leaves] || ![llength $registers]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach pin $registers {
    lassign [$pin getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance <= $reach} continue
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set gap [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$best eq "" || $gap < $best_distance} {
        set best $leaf
        set best_distance $gap
      }
    }
    lappend moves [list $pin $net [[$best findITerm Y] getNet] $distance $best_distance]
  }
}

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
