# Chalk-CSU boundary slacks by interface group
#
# write_port_slacks PATH MODE writes, for the one corner of the session, the worst setup and hold slack of the paths
# from the inputs and to the outputs of each interface group, and the clock arrival at each reference pin that the
# port budgets count from (the hand-off SDC's -reference_pin). scripts/check_views.tcl reads it.

# Interface groups: name and port pattern
set ::port_groups {
  s_part s_part_*
  m_grid m_grid_*
  s_axil s_axil_*
  cfg cfg_*
  rst_n rst_n
  scan scan_*
}

proc port_slack_ps {direction ports delay} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f [expr {$worst * 1e12}]]
}

# Early and late clock arrival of a rise at a pin, in ps, for one clock
proc port_reference_arrival {pin clock} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      # A clock path's tag reads 'INDEX CORNER SIDE CLOCK EDGE (clock prop)'.
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
          set found $time
        }
      }
    }
    $paths finish
    if {$found eq ""} {
      error "write_port_slacks: $clock does not reach $pin"
    }
    lappend times [format %.1f [expr {$found * 1e12}]]
  }
  return $times
}

# The clock and reference pin pairs of the port delays in a written SDC
proc sdc_reference_pins {sdc} {
  set pairs {}
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} \
      $line -> clock pin]} {
      dict set pairs "$clock $pin" 1
    }
  }
  close $handle
  return [lsort [dict keys $pairs]]
}

# Write the report; SDC is the hand-off constraints of the mode, whose reference pins are reported too
proc write_port_slacks {path mode sdc} {
  set corner [lindex $::corners 0]
  set lines [list "ports $mode $corner"]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # The reference pins that at_mean_arrival chose in this session, and those of the hand-off constraints
  # A port budget counts from the late arrival at its reference pin on the setup side and from the early on the
  # hold side.
  set pairs {}
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lappend pairs session [split $key ,]
    }
  }
  foreach pair [sdc_reference_pins $sdc] {
    lappend pairs handoff $pair
  }
  foreach {source pair} $pairs {
    lassign $pair clock pin
    lassign [port_reference_arrival $pin $clock] early late
    lappend lines "reference $source $clock $pin early_ps $early late_ps $late"
  }
  # Each group as sign-off times it, and again without the clock reconvergence credit
  # A budget counted from a register's clock pin shares the clock tree with the registers that capture or launch
  # the port's data, and the timer takes the shared part's early-late spread off. A chip's register outside has no
  # such common path, so the hand-off models and the views check go by the figures without it.
  set slacks {}
  set counts {}
  foreach crpr {1 0} {
    sta::set_crpr_enabled $crpr
    foreach {group pattern} $::port_groups {
      foreach direction {in out} {
        set filter [expr {$direction eq "in" ? "direction == input" : "direction == output"}]
        set ports [get_ports -quiet -filter $filter $pattern]
        if {![llength $ports]} continue
        dict set counts "$group $direction" [llength $ports]
        dict lappend slacks "$group $direction" [port_slack_ps $direction $ports max] \
          [port_slack_ps $direction $ports min]
      }
    }
  }
  sta::set_crpr_enabled 1
  dict for {key figures} $slacks {
    lassign $figures setup hold bare_setup bare_hold
    lappend lines [format "group %s ports %d setup_ps %s hold_ps %s no_crpr_setup_ps %s no_crpr_hold_ps %s" $key \
      [dict get $counts $key] $setup $hold $bare_setup $bare_hold]
  }
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
