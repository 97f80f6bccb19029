# Electrical repair on extracted parasitics

# Timing object of a name as the reports print it, with or without escaped brackets
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_$kind -quiet $candidate]
    if {[llength $found] == 1} {
      return $found
    }
  }
  return ""
}

# List the pins over a slew, capacitance or fanout limit at each loaded corner
# Each entry is {check corner pin limit value}. The reports are kept as STAGE_electrical_CORNER.txt.
proc electrical_violators {stage} {
  set found {}
  foreach corner $::corners {
    set path [reports_folder]/${stage}_electrical_$corner.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner -digits 2 > $path
    set handle [open $path]
    set check ""
    foreach line [split [read $handle] \n] {
      set line [string trim $line]
      if {$line eq "" || [string match ---* $line] || [string match "Pin *" $line]} continue
      if {$line in {"max slew" "max capacitance" "max fanout"}} {
        set check [lindex $line 1]
        continue
      }
      if {$check ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value]} {
        lappend found [list $check $corner $pin $limit $value]
        continue
      }
      close $handle
      error "electrical: unread line '$line' in $path"
    }
    close $handle
  }
  return $found
}

# Print the listed pins, the worst first
proc print_violators {violators} {
  foreach violation [lsort -real -decreasing -index 4 $violators] {
    lassign $violation check corner pin limit value
    puts [format "electrical: %s %s %s %.2f over %.2f" $corner $check $pin $value $limit]
  }
}

# Drive strength of an ASAP7 cell name, or "" for a name without one
proc cell_strength {name} {
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_75t_\w+)$} $name -> family size flavour]} {
    return ""
  }
  if {[string index $size 0] eq "p"} {
    set size 0$size
  }
  return [list $family [string map {p .} $size] $flavour]
}

# Cells that the repair leaves alone, from the resizer's own list
# The Liberty dont_use property does not show what set_dont_use sets.
proc repair_dont_use {} {
  set text [sta::redirect_string_begin]
  rsz::report_dont_use
  set text [sta::redirect_string_end]
  set cells {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> cell]} {
      dict set cells $cell 1
    }
  }
  return $cells
}

# Larger cells of the same family and flavour, the smallest first
proc larger_cells {name dont_use} {
  set own [cell_strength $name]
  if {$own eq ""} {
    return {}
  }
  lassign $own family strength flavour
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_$flavour] {
    set other [get_name $cell]
    if {[dict exists $found $other] || [dict exists $dont_use $other]} continue
    lassign [cell_strength $other] other_family other_strength
    if {$other_family eq $family && $other_strength > $strength} {
      dict set found $other $other_strength
    }
  }
  return [dict keys [lsort -real -index 1 -stride 2 $found]]
}

# Tell whether every pin of a net is within LIMIT less MARGIN percent
proc net_within {net limit margin} {
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $target} {
      return 0
    }
  }
  return 1
}

# Upsize the driver of each listed net, or split the net with a buffer where no size is enough
# Upsizing is judged on the extracted wire, which the net keeps in this session. A split net has no extracted wire
# until the next extraction, so the buffer goes halfway between the driver and the loads, and the next round checks it.
proc repair_electrical {violators margin buffer_cell} {
  set nets {}
  foreach violation $violators {
    lassign $violation check corner name limit
    set pin [find_object pins $name]
    if {$pin eq ""} {
      set pin [find_object ports $name]
    }
    if {$pin eq ""} {
      error "electrical: no pin or port named $name"
    }
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {$check ne "slew"} {
      set limit 0
    }
    if {![dict exists $nets $key] || ($limit > 0 && $limit < [lindex [dict get $nets $key] 1])} {
      dict set nets $key [list $net $limit]
    }
  }
  set dont_use [repair_dont_use]
  set changed {}
  dict for {name entry} $nets {
    lassign $entry net limit
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set original [get_property $inst ref_name]
      set chosen ""
      # A load or fanout miss takes the next size up, and the next round checks it.
      foreach cell [larger_cells $original $dont_use] {
        if {![replace_cell $inst $cell]} continue
        if {$limit == 0 || [net_within $net $limit $margin]} {
          set chosen $cell
          break
        }
      }
      if {$chosen ne ""} {
        puts "electrical: $name upsized [get_full_name $inst] from $original to $chosen"
        lappend changed [sta::sta_to_db_inst $inst]
        continue
      }
      replace_cell $inst $original
      set source [[sta::sta_to_db_inst $inst] getLocation]
    } else {
      set port [[lindex [[sta::sta_to_db_net $net] getBTerms] 0] getBBox]
      set source [list [$port xMin] [$port yMin]]
    }

    # Place the buffer halfway to the centre of the loads
    set x 0
    set y 0
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set count [llength $loads]
    set x [expr {([lindex $source 0] + $x / $count) / 2}]
    set y [expr {([lindex $source 1] + $y / $count) / 2}]
    set microns [ord::microns_to_dbu 1]
    set location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    set buffer [insert_buffer -net $net -buffer_cell $buffer_cell -location $location \
      -buffer_name electrical_buffer -net_name electrical_net]
    if {![string match *dbInst* $buffer]} {
      set buffer [sta::sta_to_db_inst $buffer]
    }
    puts [format "electrical: %s split by %s (%s) at %.1f %.1f um" $name [$buffer getName] $buffer_cell {*}$location]
    lappend changed $buffer
  }
  return $changed
}

# Legalize the cells that an ECO moved, resized or added, with every other placed cell locked
# A moved cell that the legalizer abuts to a locked neighbour can take the access points of that neighbour's pins, and
# the incremental detailed route then stops with DRT-1231 (a release build stopped so on a flop's SE pin after 368 hold
# buffers went in). Each padded cell keeps one empty site on either side while it is legalized. A cell that kept its
# width and place (a threshold-voltage swap) is not padded and stays where it is.
proc legalize_changed {changed padded} {
  set moving {}
  foreach inst $changed {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalize: [llength $changed] changed cells, [llength $padded] of them padded by one site on each side"
}

# Register-to-register endpoints with hold slack under floor ps at a loaded corner, as {pin slack setup} in ps
# Port paths are left out: the port budgets and the ECO stage's AXI4-Lite input delays look after those, and this
# session's port delays are not the sign-off ones. The setup slack is the endpoint's worst over the loaded corners.
proc hold_endpoints {floor} {
  set ends [find_timing_paths -path_delay min -from [all_registers] -to [all_registers] -slack_max $floor \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  # Read the path ends before any other query, which frees them
  set found {}
  foreach end $ends {
    lappend found [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  set result {}
  foreach item $found {
    lassign $item name slack
    lappend result [list $name $slack [get_property [get_pins $name] slack_max]]
  }
  return $result
}

# Put a delay cell ahead of each listed endpoint
# Each entry is {pin slack setup} as hold_endpoints gives it; the caller keeps only endpoints with room for the cell.
# Returns the new cells.
proc repair_hold_endpoints {endpoints prefix} {
  set added {}
  foreach item $endpoints {
    lassign $item name slack setup
    # insert_buffer appends a number to the names that it is given.
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $name] \
      -buffer_name $prefix -net_name ${prefix}_net]]
    lappend added $cell
    puts [format "electrical: %s ahead of %s, hold slack %.2f ps, setup slack %.1f ps" [$cell getName] $name $slack \
      $setup]
  }
  return $added
}
