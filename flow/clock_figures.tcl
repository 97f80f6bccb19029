# Chalk-CSU clock figures for the integration notes

# One corner a session, as sign-off times them.
source flow/corners.tcl
set pnr $::env(BUILD)/pnr
set views $pnr/views
if {[llength $corners] != 1} {
  error "clock_figures: takes one corner, not $corners"
}
set corner [lindex $corners 0]
read_db $pnr/6_final.odb
read_spef -corner $corner $views/chalk_csu_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Measure every register's clock pin
# The registers are those of the port budgets' mean, SRAMs left out. A register's arrival is taken midway between its
# early and late arrival at its active edge, and the late and early figures carry the constraints' derates.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set lines {}
foreach clock {clk cfg_clk} {
  if {![dict exists $registers $clock]} {
    error "clock_figures: no register measured on $clock"
  }
  set mean [mean_clock_arrival $clock]
  set latest_mid -1e9
  set latest_late -1e9
  set earliest_early 1e9
  set count 0
  dict for {pin corners} [dict get $registers $clock] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set mid [sta::time_sta_ui [dict get $corners $corner]]
    set late {}
    set early {}
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      if {[lindex $key 0] eq $clock} { lappend late [sta::time_sta_ui $time] }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
      if {[lindex $key 0] eq $clock} { lappend early [sta::time_sta_ui $time] }
    }
    if {![llength $late] || ![llength $early]} {
      error "clock_figures: no early or late arrival at [get_full_name $pin]"
    }
    set latest_mid [expr {max($latest_mid, $mid)}]
    set latest_late [expr {max($latest_late, [tcl::mathfunc::max {*}$late])}]
    set earliest_early [expr {min($earliest_early, [tcl::mathfunc::min {*}$early])}]
    incr count
  }
  lappend lines [format "%s %s registers %d mean %.1f latest %.1f latest_late %.1f spread_late %.1f" $corner $clock \
    $count $mean $latest_mid $latest_late [expr {$latest_late - $earliest_early}]]
}

# Write the figures
file mkdir $pnr/reports
set handle [open $pnr/reports/clock_figures_$corner.txt w]
foreach line $lines {
  puts "clock_figures: $line"
  puts $handle $line
}
close $handle
