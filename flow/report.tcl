# Stage timing excerpts

proc reports_folder {} {
  set folder $::env(BUILD)/pnr/reports
  file mkdir $folder
  return $folder
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Write worst setup and hold at each corner, with size and flavour counts
proc report_stage {stage} {
  set lines [list "stage $stage"]
  foreach corner $::corners {
    set setup [sta::worst_slack_scene $corner max]
    set setup_total [sta::total_negative_slack_scene_cmd $corner max]
    set hold [sta::worst_slack_scene $corner min]
    set hold_total [sta::total_negative_slack_scene_cmd $corner min]
    lappend lines "$corner setup_wns_ps [picoseconds $setup] setup_tns_ps [picoseconds $setup_total]"
    lappend lines "$corner hold_wns_ps [picoseconds $hold] hold_tns_ps [picoseconds $hold_total]"
  }

  # Count cells without fill, taps and macros
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set area [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]
  lappend lines [format "cells %d cell_area_um2 %.0f slvt_pct %.1f" $cells $area [expr {100.0 * $slvt / max(1, $cells)}]]
  set folder [reports_folder]
  set handle [open $folder/$stage.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]

  # Keep the worst path of each check
  report_checks -path_delay max -scenes [lindex $::corners 0] -format full_clock -digits 1 > $folder/${stage}_setup.txt
  report_checks -path_delay min -scenes [lindex $::corners end] -format full_clock -digits 1 > $folder/${stage}_hold.txt
}

# Write insertion and skew of each clock, and the SRAM clock lead
proc report_clock_tree_stage {stage} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set lines [list "stage $stage"]
  dict for {clock pins} $latencies {
    foreach corner $::corners {
      set times [lmap {pin corners} $pins {dict get $corners $corner}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set late [late_insertion [dict keys $pins] $clock $corner]
      lappend lines [format "%s %s sinks %d insertion_ps %.1f late_insertion_ps %.1f mean_ps %.1f skew_ps %.1f" \
        $clock $corner [llength $times] [expr {$high * 1e12}] [expr {$late * 1e12}] [expr {$mean * 1e12}] \
        [expr {($high - $low) * 1e12}]]
    }
  }

  # Count the register clock pins over the slew limit
  # Sign-off holds clock pins to 60 ps at TT. This session has no TT views, so the slow corner's slews are listed
  # from 60 ps up, the worst first.
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > 60.0} {
      lappend slews [list [get_full_name $pin] $slew]
    }
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  lappend lines [format "clock_pins_over_60ps %d worst_ps %s" [llength $slews] \
    [expr {[llength $slews] ? [format "%.1f at %s" [lindex $slews 0 1] [lindex $slews 0 0]] : "none"}]]

  # Compare each SRAM with the registers beside it
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set sram [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $sram clk]} {
      lappend lines "sram $name unclocked"
      continue
    }
    set banks [bank_register_latency $inst $latencies]
    foreach corner $::corners {
      set time [dict get $sram clk $corner]
      if {[dict exists $banks $corner]} {
        set lead [format %.1f [expr {([dict get $banks $corner] - $time) * 1e12}]]
      } else {
        set lead none
      }
      lappend lines [format "sram %s %s arrival_ps %.1f lead_ps %s" $name $corner [expr {$time * 1e12}] $lead]
    }
  }
  set handle [open [reports_folder]/${stage}_clock.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Latest derated clock arrival over a set of register clock pins
# The latencies above lie midway between early and late, while the clock tree limits are read on the late arrival.
proc late_insertion {pins clock corner} {
  set latest 0.0
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]]} {
        set latest [expr {max($latest, [$path arrival] - [[sta::find_clock $clock] time rise])}]
      }
    }
    $paths finish
  }
  return $latest
}

# Mean latency of the registers in the column west of an SRAM, by corner
proc bank_register_latency {sram latencies} {
  set box [$sram getBBox]
  set left [$box xMin]
  set reach [ord::microns_to_dbu 26.0]
  set found {}
  dict for {clock pins} $latencies {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      if {$x < $left - $reach || $x > $left || $y < [$box yMin] || $y > [$box yMax]} continue
      dict for {corner time} $corners {
        dict lappend found $corner $time
      }
    }
  }
  return [dict map {corner times} $found {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}
