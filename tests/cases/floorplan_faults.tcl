# Floorplan faults for the floorplan check

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# turn one odd bank the wrong way
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_unit2\M.*_odd\M} [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    puts "fault: [$inst getName] turned to R0"
  }
}

# move a scan input to the north edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[string map {\\ {}} [$bterm getName]] eq "scan_in\[3\]"} {
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus PLACED
    odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 192}] [expr {$x + 12}] [$die yMax]
    puts "fault: scan_in\[3\] moved to the north edge"
  }
}

# let signals route on M8
$block setMaxRoutingLayer 8
puts "fault: signals allowed up to M8"

write_db $::env(BAD_ODB)
