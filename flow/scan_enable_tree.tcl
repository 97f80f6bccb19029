# Chalk-CSU scan enable tree

# A buffer tree for scan_en, built by location before the repair
# repair_design buffers a net of 17,000 loads for slew and load only, and its tree for scan_en took about 2.6 ns at
# placement and 3.0 ns routed, against the 3 ns that the shift mode leaves after the 2 ns budget. Here the loads are
# split at the median of the wider side of their box, two splits a level, until a group holds at most leaf_max
# loads within leaf_span um (half perimeter). Each group gets a leaf buffer at its centre and each level a buffer that
# drives its four children, so every scan enable sits the same number of stages from the port. repair_design mends
# any long wire that is left, and the shift-mode repair that follows times the result.
namespace eval scan_tree {
  variable count 0
  variable dbu 1000
  variable block ""
}

# Centre of a list of {x y ...} entries
proc scan_tree::centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Half perimeter of the box around a list of {x y ...} entries, and the wider side (0 for x, 1 for y)
proc scan_tree::span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$dx + $dy}] [expr {$dx >= $dy ? 0 : 1}]]
}

# Split a list at the median of its wider side; ties are broken by the name in the third field
proc scan_tree::halve {items} {
  lassign [span $items] extent side
  set other [expr {1 - $side}]
  set sorted [lsort -command [list apply {{side other a b} {
    set d [expr {[lindex $a $side] - [lindex $b $side]}]
    if {$d < 0} {return -1}
    if {$d > 0} {return 1}
    set d [expr {[lindex $a $other] - [lindex $b $other]}]
    if {$d < 0} {return -1}
    if {$d > 0} {return 1}
    return [string compare [lindex $a 2] [lindex $b 2]]
  }} $side $other] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Place a buffer at x y (um) whose output drives a new net, and return it
proc scan_tree::add_buffer {master x y} {
  variable count
  variable block
  variable dbu
  set name scan_enable_tree[incr count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  return $inst
}

# Build the subtree over a list of {x y name pin} loads, and return {x y name input-pin} of its top buffer
proc scan_tree::node {items leaf_max leaf_span leaf_cell node_cell} {
  lassign [span $items] extent side
  if {[llength $items] <= $leaf_max && $extent <= $leaf_span} {
    lassign [centre $items] x y
    set inst [add_buffer $leaf_cell $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach item $items {
      set pin [lindex $item 3]
      $pin disconnect
      $pin connect $net
    }
  } else {
    set children {}
    foreach half [halve $items] {
      if {[llength $half] == 0} continue
      lassign [span $half] extent side
      if {[llength $half] <= $leaf_max && $extent <= $leaf_span} {
        lappend children [node $half $leaf_max $leaf_span $leaf_cell $node_cell]
        continue
      }
      foreach quarter [halve $half] {
        if {[llength $quarter] == 0} continue
        lappend children [node $quarter $leaf_max $leaf_span $leaf_cell $node_cell]
      }
    }
    lassign [centre $children] x y
    set inst [add_buffer $node_cell $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach child $children {
      set pin [lindex $child 3]
      $pin connect $net
    }
  }
  set pin [$inst findITerm A]
  return [list $x $y [$inst getName] $pin]
}

# Build the tree below a port and report its size
proc scan_tree::build {port leaf_max leaf_span leaf_cell node_cell} {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable count 0
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_tree: no port $port"
  }
  set net [$bterm getNet]
  set items {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      error "scan_tree: $port drives [[$pin getInst] getName]/[[$pin getMTerm] getName], which is no input"
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
    lappend items [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [[$pin getInst] getName]/[[$pin getMTerm] getName] $pin]
  }
  if {[llength $items] == 0} {
    error "scan_tree: $port drives nothing"
  }
  set top [node $items $leaf_max $leaf_span $leaf_cell $node_cell]
  [lindex $top 3] connect $net
  set depth 0
  set pin [lindex [lindex $items 0] 3]
  while {[set driver [[$pin getNet] getFirstOutput]] ne "NULL"} {
    incr depth
    set pin [[$driver getInst] findITerm A]
  }
  puts [format "scan_tree: %d loads of %s on %d buffers, %d stages deep" [llength $items] $port $count $depth]
  return $count
}
