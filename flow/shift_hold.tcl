# Shift-mode hold

# Sourced after flow/corners.tcl by a session with its database and parasitics loaded. The procs that time the shift
# mode read the shift constraints over the session's functional ones and read the functional ones back after, and
# refuse a session with several corners: there the divided clock takes its source latency from every corner, and on
# the Release 1.2 database u_csr.origin_x_reg[8]_reg/SI read hold -80.6 ps at FF where sign-off reads +15.5 ps.

# Corner of a one-corner session
proc shift_hold_corner {} {
  if {[llength $::corners] != 1} {
    error "shift_hold: the shift mode is timed at one corner, and this session has $::corners"
  }
  return [lindex $::corners 0]
}

# Worst slack of a check in ps at the session's corner
proc shift_hold_worst {check} {
  return [format %.1f [expr {[sta::worst_slack_scene [shift_hold_corner] $check] * 1e12}]]
}

# Read the shift constraints
# The mean arrivals are the port budgets' references. A cfg_clk mean under 30 ps, its own tree alone, would show
# the divider's gate passing no rising edge, as with the kit's Liberty unmended.
proc enter_shift_mode {} {
  set corner [shift_hold_corner]
  read_constraints shift
  set_propagated_clock [all_clocks]
  puts [format "shift_hold: %s shift mode, mean clock arrival clk %.1f ps, cfg_clk %.1f ps" $corner \
    [mean_clock_arrival clk] [mean_clock_arrival cfg_clk]]
}

# Read the functional constraints back
# The functional constraints hold scan_en at 0 unless SCAN_EN_FREE is set, and the shift ones leave it free. The port
# budgets read back count from the register nearest the mean arrival on the parasitics now loaded, as sign-off's do; a
# session that read its constraints before its SPEF sees its port paths move (by 4.4 ps on the Release 1.2 database).
proc leave_shift_mode {} {
  unset_case_analysis [get_ports scan_en]
  read_constraints func
  set_propagated_clock [all_clocks]
  puts "shift_hold: [shift_hold_corner] functional mode again: worst setup [shift_hold_worst max] ps,\
    hold [shift_hold_worst min] ps"
}

# Shift-mode endpoints under the aim
proc shift_hold_endpoints {aim {limit 100000}} {
  set corner [shift_hold_corner]
  enter_shift_mode
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $aim -sort_by_slack] {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack >= $aim} continue
    lappend found [list [get_full_name [$path pin]] $slack [get_full_name [get_property $path startpoint]] \
      [get_name [get_property $path startpoint_clock]] [get_name [$path target_clk]]]
  }
  puts "shift_hold: $corner shift mode: worst hold [shift_hold_worst min] ps, [llength $found] endpoints under $aim ps"
  foreach endpoint $found {
    lassign $endpoint pin slack start launch capture
    puts [format "shift_hold: endpoint %s at %.1f ps from %s, %s to %s" $pin $slack $start $launch $capture]
  }
  leave_shift_mode
  return $found
}

# Repair hold in the shift mode
proc repair_shift_hold {hold_margin {setup_margin 10}} {
  set corner [shift_hold_corner]
  enter_shift_mode
  puts "shift_hold: $corner shift mode before repair: worst setup [shift_hold_worst max] ps,\
    hold [shift_hold_worst min] ps"
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  puts "shift_hold: $corner shift mode after repair: worst setup [shift_hold_worst max] ps,\
    hold [shift_hold_worst min] ps"
  leave_shift_mode
}

# Write the shift-mode endpoints under the aim, one "pin slack launch capture" line each
proc write_shift_hold_listing {path aim} {
  set handle [open $path w]
  foreach endpoint [shift_hold_endpoints $aim] {
    lassign $endpoint pin slack start launch capture
    puts $handle [format "%s %.1f %s %s" $pin $slack $launch $capture]
  }
  close $handle
  puts "shift_hold: listing written to $path"
}

# Listed clock crossings as {pin slack}
proc shift_hold_crossings {path} {
  set handle [open $path]
  set crossings {}
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    lassign $line pin slack launch capture
    if {$launch ne $capture} {
      lappend crossings [list $pin $slack]
    }
  }
  close $handle
  return $crossings
}

# Pin of a name as the reports print it, with or without escaped brackets
proc shift_hold_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_pins -quiet $candidate]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "shift_hold: no pin $name"
}

# Earliest data arrival at a pin in ps over the session's corners
# The arrivals are read straight off the timer's vertex, which holds none until a search has run.
proc shift_hold_arrival {name} {
  sta::worst_slack_cmd min
  set path [sta::vertex_worst_arrival_path [lindex [[shift_hold_pin $name] vertices] 0] min]
  return [expr {[$path arrival] * 1e12}]
}

# Arrivals at the listed crossings as the session opened the database
# Call this before the session's own repair. The listing must come from a one-corner session on the same database.
proc shift_hold_arrivals {path} {
  set arrivals {}
  foreach crossing [shift_hold_crossings $path] {
    set pin [lindex $crossing 0]
    dict set arrivals $pin [shift_hold_arrival $pin]
  }
  puts "shift_hold: [dict size $arrivals] listed clock crossings"
  return $arrivals
}

# Mend the listed clock crossings with delay cells at their pins
# A session with several corners reads the divided clock's latency mixed over its corners and sets the crossings'
# hold aside (flow/eco.tcl), so it cannot time them. Each crossing's hold is taken as the listed slack plus the
# change of the earliest data arrival at its pin since the session opened the database; the change is read at the
# fastest corner, so a listing of a slower corner is mended with some to spare. Up to three cells go in front of a
# pin, each sized up until the aim is met.
proc mend_shift_hold {path arrivals aim} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set microns [expr {double([ord::microns_to_dbu 1])}]
  set added 0
  foreach crossing [shift_hold_crossings $path] {
    lassign $crossing pin listed
    set before [dict get $arrivals $pin]
    set hold [expr {$listed + [shift_hold_arrival $pin] - $before}]
    set delays {}
    while {$hold < $aim && [llength $delays] < 3} {
      set inst [[sta::sta_to_db_pin [shift_hold_pin $pin]] getInst]
      lassign [$inst getLocation] x y
      set delay [insert_buffer -load_pins [shift_hold_pin $pin] -buffer_cell [lindex $cells 0] \
        -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name shift_hold_delay \
        -net_name shift_hold_delay_net]
      if {[string match *dbInst* $delay]} {
        set delay [get_cells [$delay getName]]
      }
      lappend delays $delay
      incr added
      foreach cell $cells {
        replace_cell $delay $cell
        set hold [expr {$listed + [shift_hold_arrival $pin] - $before}]
        if {$hold >= $aim} break
      }
    }
    if {[llength $delays]} {
      puts [format "shift_hold: %s delayed by %s, hold %.1f ps listed, now %.1f ps" $pin \
        [join [lmap delay $delays {get_property $delay ref_name}] " and "] $listed $hold]
    }
  }
  puts "shift_hold: $added delay cells on the listed clock crossings"
}
