# Chalk-CSU Liberty model arcs from the block's derated boundary timing
#
# flow/views.tcl writes a model with write_timing_model, whose arcs are nominal since it leaves out the derates, and
# then rewrites it with these procedures: each setup and hold arc gets the margin that the derated paths of its port
# leave, and each clock-to-output table moves so that it gives the derated arrival at the port's load. The late
# arrivals go into the model, the early ones into its min library. Every arc of the raw model must be one of those
# kinds, or the rewrite stops.

proc model_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst slack in ps of the paths that ARGS select, or "" without one
proc model_worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [model_ps [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Arrival in ps at the loads of a port's net, as the port's driver and the wire leave it: EDGE rise or fall, SIDE min
# or max (the earliest or latest load), CLOCKED 1 for the clock's own arrival and 0 for data launched by it
proc model_port_arrival {port edge side clocked} {
  set found ""
  set loads {}
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach pin $loads {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]] != $clocked} continue
      set time [model_ps [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "model_arcs: no $edge $side arrival at the loads of [get_full_name $port]"
  }
  return $found
}

proc model_driven {driven name edge side} {
  if {![dict exists $driven $name $edge $side]} {
    error "model_arcs: $name has paths but no $edge $side arrival at its loads"
  }
  return [dict get $driven $name $edge $side]
}

# Margins of every port at the macro's pins, from the block's derated paths with the constraints' port drivers
# {PORT {setup {rise PS fall PS} hold {...} late {...} early {...}}}: setup and hold as Liberty constraints (data at the
# pin before and after the clock pin's edge), late and early as clock-to-output delays from the clock pin.
# Each port is timed with a zero budget and no uncertainty, and the drivers' own delays to the pins come off, since
# the chip's drivers take their place; their slews stay inside the margins.
proc model_port_margins {} {
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "model_arcs: expected one clock on the clock port, found [llength $clocks]"
  }
  set clock [lindex $clocks 0]
  set clock_port [lindex [get_ports -quiet [get_full_name [lindex [$clock sources] 0]]] 0]
  if {$clock_port eq ""} {
    error "model_arcs: the clock [get_name $clock] is not on a port"
  }
  set period [model_ps [$clock period]]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  foreach driver $::drivers {
    sdc_set_driving_cell {*}$driver
  }
  set inputs [all_inputs -no_clocks]
  sdc_set_input_delay 0 -clock $clock $inputs
  sdc_set_output_delay 0 -clock $clock [all_outputs]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_early [model_port_arrival $clock_port rise min 1]
  set clock_late [model_port_arrival $clock_port rise max 1]
  # The drivers' delays first, before a path search with a filter
  set driven {}
  foreach port $inputs {
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    foreach edge {rise fall} {
      foreach side {min max} {
        # A port held by case analysis has none.
        if {![catch {model_port_arrival $port $edge $side 0} time]} {
          dict set driven [get_full_name $port] $edge $side $time
        }
      }
    }
  }
  set margins {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [model_worst_slack -${edge}_from $port -path_delay max]
      if {$slack ne ""} {
        set data [model_driven $driven $name $edge max]
        dict set margins $name setup $edge [expr {$period + $clock_early - $data - $slack}]
      }
      set slack [model_worst_slack -${edge}_from $port -path_delay min]
      if {$slack ne ""} {
        set data [model_driven $driven $name $edge min]
        dict set margins $name hold $edge [expr {$data - $clock_late - $slack}]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [model_worst_slack -${edge}_to $port -path_delay max]
      if {$slack ne ""} {
        dict set margins $name late $edge [expr {$period - $slack - $clock_late}]
      }
      set slack [model_worst_slack -${edge}_to $port -path_delay min]
      if {$slack ne ""} {
        dict set margins $name early $edge [expr {$slack - $clock_early}]
      }
    }
  }
  puts [format "model_arcs: the clock reaches its first loads at %.1f to %.1f ps through the port's driver" $clock_early $clock_late]
  return $margins
}

# Pin loads of the outputs from the recorded set_load calls, later calls winning
proc model_port_loads {calls} {
  set loads {}
  foreach call $calls {
    set value ""
    foreach word [lrange $call 0 end-1] {
      if {$word eq "-pin_load"} continue
      if {[string match -* $word] || ![string is double -strict $word] || $value ne ""} {
        error "model_arcs: set_load $call is not a plain pin load"
      }
      set value $word
    }
    foreach port [get_ports [lindex $call end]] {
      dict set loads [get_full_name $port] $value
    }
  }
  return $loads
}

# Linear interpolation of a table row at X, extrapolated at the ends
proc model_interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  set at 0
  while {$at < $last - 1 && $x > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  lassign [lrange $index $at [expr {$at + 1}]] x0 x1
  lassign [lrange $values $at [expr {$at + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc model_numbers {line} {
  if {![regexp {\("([^"]*)"\)} $line -> text]} {
    error "model_arcs: no numbers in '$line'"
  }
  return [lmap word [split $text ,] {string trim $word}]
}

proc model_values_line {line numbers} {
  regexp {^(\s*)values\(} $line -> indent
  return "${indent}values(\"[join [lmap n $numbers {format %.5f $n}] ,]\");"
}

# Write RAW with the derated arcs of SIDE (late or early) as library LIBRARY in OUT
proc write_derated_model {raw margins side library out} {
  set loads [model_port_loads $::loads]
  set handle [open $raw]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set type ""
  set table ""
  set index {}
  set capacitance 0.0
  set written {}
  set moved 0
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies [$bterm getName] [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
    }
  }
  set skip 0
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      lappend written "library ($library) \{"
      continue
    }

    # The supply ports come out as signal inputs; write them as supply pins, with the voltages they carry
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> volts]} {
      lappend written $line
      dict for {supply type} $supplies {
        lappend written "  voltage_map ($supply, [expr {$type eq "primary_power" ? $volts : 0.0}]);"
      }
      continue
    }
    if {$skip} {
      if {[regexp {^    \}} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\)} $line -> supply] && [dict exists $supplies $supply]} {
      lappend written "    pg_pin(\"$supply\") \{" "      voltage_name : $supply;" \
        "      pg_type : [dict get $supplies $supply];" "    \}"
      set skip 1
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set capacitance 0.0
    }
    regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {timing_type : (\S+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    if {[regexp {^\s*index_1\(} $line]} {
      set index [model_numbers $line]
    }
    if {![regexp {^\s*values\(} $line]} {
      lappend written $line
      continue
    }
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch -- $type {
      setup_rising - hold_rising {
        set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        if {![dict exists $margins $pin $kind $edge]} {
          error "model_arcs: $pin has a $type $edge arc but no derated path"
        }
        set line [model_values_line $line [list [dict get $margins $pin $kind $edge]]]
        incr moved
      }
      rising_edge {
        if {$table in {cell_rise cell_fall}} {
          if {![dict exists $margins $pin $side $edge] || ![dict exists $loads $pin]} {
            error "model_arcs: $pin has a clock-to-output arc but no derated path or load"
          }
          set numbers [model_numbers $line]
          set at [model_interpolate $index $numbers [expr {[dict get $loads $pin] + $capacitance}]]
          set shift [expr {[dict get $margins $pin $side $edge] - $at}]
          set line [model_values_line $line [lmap n $numbers {expr {$n + $shift}}]]
          incr moved
        }
      }
      min_clock_tree_path - max_clock_tree_path {}
      default {
        error "model_arcs: $pin has a $type arc, which the rewrite does not know"
      }
    }
    lappend written $line
  }
  set handle [open $out w]
  puts -nonewline $handle [join $written \n]
  close $handle
  puts "model_arcs: wrote $out with $moved derated $side tables"
}
