# Chalk-CSU functional ECO cells and queries

# Netlist queries
proc fail {message} {
  error "eco: $message"
}

# Cell of a name, with or without the escaped brackets of a flattened bus register
proc instance {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no cell $name in the start database"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    fail "[$inst getName] is $master, where the patch expects $pattern"
  }
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# True if the net's fan-in reaches the named cell within the given depth
proc reaches {net target depth} {
  set inst [driver $net]
  if {$inst eq "NULL"} {
    return 0
  }
  if {[plain [$inst getName]] eq $target} {
    return 1
  }
  if {$depth == 0 || [[$inst getMaster] isSequential]} {
    return 0
  }
  dict for {pin input} [input_nets $inst] {
    if {[reaches $input $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Net that carries an input port to its logic, past the input buffer and any delay cells
proc port_logic_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} break
    set net [pin_net $load Y]
  }
  return $net
}

# Cell and net edits
proc add_cell {name master} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  lappend ::added $inst
  return $inst
}

# A net takes its driver's name with a suffix, since a netlist cannot give a cell and a net one name
proc add_net {name} {
  return [odb::dbNet_create $::block ${name}_net]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Placement of new cells
# Centre of the placed pins of the given nets
proc centre {nets} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "NONE"} continue
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      incr count
    }
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Index the cells of each row for the free-site search
proc load_rows {} {
  set ::rows [$::block getRows]
  set ::occupants {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend ::occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  foreach y [dict keys $::occupants] {
    dict set ::occupants $y [lsort -integer -index 0 [dict get $::occupants $y]]
  }
}

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]]}]
}

# Free spans of a row as {x0 x1 fill_cells}
proc free_spans {y} {
  set spans {}
  set span_start ""
  set span_cells {}
  set span_end ""
  foreach entry [dict get $::occupants $y] {
    lassign $entry x0 x1 inst
    if {[is_fill $inst] && ($span_start eq "" || $x0 == $span_end)} {
      if {$span_start eq ""} {
        set span_start $x0
      }
      set span_end $x1
      lappend span_cells $inst
      continue
    }
    if {$span_start ne ""} {
      lappend spans [list $span_start $span_end $span_cells]
    }
    set span_start ""
    set span_cells {}
    if {[is_fill $inst]} {
      set span_start $x0
      set span_end $x1
      lappend span_cells $inst
    }
  }
  if {$span_start ne ""} {
    lappend spans [list $span_start $span_end $span_cells]
  }
  return $spans
}

set removed_fill {}
proc place_cell {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set site [[$master getSite] getWidth]
  set best ""
  set best_cost 1e30
  foreach row $::rows {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > 20 * $::dbu || ![dict exists $::occupants $row_y]} continue
    foreach span [free_spans $row_y] {
      lassign $span x0 x1 cells
      set x0 [expr {max($x0, [$row_box xMin])}]
      set x1 [expr {min($x1, [$row_box xMax])}]
      if {$x1 - $x0 < $width} continue
      set origin [$row_box xMin]
      set cell_x [expr {max($x0, min($x1 - $width, $x - $width / 2))}]
      set cell_x [expr {$origin + (($cell_x - $origin + $site - 1) / $site) * $site}]
      if {$cell_x + $width > $x1} continue
      set cost [expr {abs($cell_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $cell_x $row_y $cells]
      }
    }
  }
  if {$best eq ""} {
    fail "no free site within 20 um of the pins of [$inst getName]"
  }
  lassign $best row cell_x row_y cells
  set gone {}
  foreach fill $cells {
    set box [$fill getBBox]
    if {[$box xMax] <= $cell_x || [$box xMin] >= $cell_x + $width} continue
    dict set gone $fill 1
    lappend ::removed_fill [$fill getName]
  }
  set kept {}
  foreach entry [dict get $::occupants $row_y] {
    if {![dict exists $gone [lindex $entry 2]]} {
      lappend kept $entry
    }
  }
  dict for {fill flag} $gone {
    odb::dbInst_destroy $fill
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $cell_x [expr {$cell_x + $width}] $inst]
  dict set ::occupants $row_y [lsort -integer -index 0 $kept]
  puts [format "eco: %s (%s) at %.3f %.3f um" [$inst getName] [$master getName] [expr {$cell_x / double($::dbu)}] \
    [expr {$row_y / double($::dbu)}]]
}

# Place a new cell beside its placed loads, or beside the placed pins of its nets where no load is placed yet
proc place_beside_loads {inst} {
  set loads {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    lappend nets $net
    if {![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getPlacementStatus] ne "NONE"} {
        lappend loads [$load getInst]
      }
    }
  }
  if {[llength $loads]} {
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    place_cell $inst [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  } else {
    lassign [centre $nets] x y
    place_cell $inst $x $y
  }
}

# Worst slack in ps of the paths through a pin, or into it where it ends paths, at the loaded corner
proc pin_slack {pin check} {
  set worst 1e30
  foreach option {-through -to} {
    foreach path [find_timing_paths $option [get_pins $pin] -path_delay $check -group_path_count 1 \
      -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    if {$worst < 1e30} break
  }
  return $worst
}

proc through_hold {pin} {
  return [pin_slack $pin min]
}

proc through_setup {pin} {
  return [pin_slack $pin max]
}

# Delay a branch that carries only new paths until their hold slack reaches the aim
# Delay cells go between the branch's net and the one load pin, one size up at a time and at most three in series,
# and each is then placed in a free site beside its pins.
proc delay_branch {inst_name pin name aim} {
  set load $inst_name/$pin
  set slack [through_hold $load]
  if {$slack < $aim} {
    report_checks -to [get_pins $load] -path_delay min -format full_clock -digits 1
    report_checks -through [get_pins $load] -path_delay min -format full_clock -digits 1
  }
  set added {}
  set sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  while {$slack < $aim && [llength $added] < 3} {
    set cell_name $name
    set load_inst [instance $inst_name]
    lassign [$load_inst getLocation] x y
    set delay [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins $load] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $cell_name \
      -net_name ${cell_name}_net]
    if {![string match *dbInst* $delay]} {
      set delay [instance [get_full_name $delay]]
    }
    foreach size $sizes {
      replace_cell [get_cells [$delay getName]] $size
      set slack [through_hold $load]
      if {$slack >= $aim} break
    }
    $delay setPlacementStatus NONE
    lappend added $delay
    lappend ::added $delay
  }
  foreach delay [lreverse $added] {
    place_beside_loads $delay
  }
  puts [format "eco: %s hold %.1f ps after %d delay cells %s" $load $slack [llength $added] \
    [join [lmap delay $added {[$delay getMaster] getName}] " and "]]
  if {$slack < $aim} {
    fail "hold through $load stays at $slack ps"
  }
}
