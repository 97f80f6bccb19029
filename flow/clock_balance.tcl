# Chalk-CSU clock tree balancing
# Procedures shared by the tree stage (cts.tcl) and its balancing session (cts_balance.tcl). They use the globals
# block, db, corners, slow, lead, sram_feeds, balance_count and delay_count of the session.

# Find the tap or gate above a register clock pin
proc clock_group {pin} {
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_tap* $name]} {
      return $name
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Collect the arrivals below every tap and gate at the slow corner
# With both corners in one session the divided clock's early arrival takes the fast corner's latency up to the
# divider, which read its latency 55 ps low. Its registers are therefore measured on the late arrival less the 5%
# late derate, which the session reads as sign-off does.
proc group_arrivals {} {
  set slow [lindex $::corners 0]
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin times} $pins {
      if {$clock eq "clk"} {
        set time [dict get $times $slow]
      } else {
        set time [expr {[late_insertion [list $pin] $clock $slow] / 1.05}]
      }
      dict lappend groups [clock_group [sta::sta_to_db_pin $pin]] $time
    }
  }
  return [dict remove $groups ""]
}

# Input pin of a tap or a gate
proc group_input {group} {
  set inst [$::block findInst $group]
  return [$inst findITerm [expr {[string match clock_tap* $group] ? "A" : "CLK"}]]
}

# Take every balancing cell out of the tree
proc strip_balance_cells {} {
  set names [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] clock_balance*]
  foreach name $names {
    set cell [$::block findInst $name]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach pin [$output getITerms] {
      if {[$pin getIoType] eq "INPUT"} {
        $pin disconnect
        $pin connect $input
      }
    }
    [$cell findITerm A] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  return [llength $names]
}

# Bring every tap and gate up to a common mean arrival, without passing the latest sink
# Each pass starts from a tree without balancing cells, so that delay put ahead of a group in an earlier pass never
# stays on the group that sets the target. A group's delay is the smaller of what brings its mean up to the latest
# mean and what brings its latest sink up to the latest sink of the tree. A delay cell's delay changes with its load
# by up to 20 ps, so a group that ends past that sink has its cell stepped down afterwards.
proc balance_groups {} {
  puts "cts: [strip_balance_cells] balancing cells taken out"
  estimate_parasitics -placement
  set arrivals [group_arrivals]
  set means [dict map {group times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set target_mean [tcl::mathfunc::max {*}[dict values $means]]
  set target_late [tcl::mathfunc::max {*}[concat {*}[dict values $arrivals]]]
  puts [format "cts: balancing to a mean of %.1f ps and a latest sink of %.1f ps" [expr {$target_mean * 1e12}] \
    [expr {$target_late * 1e12}]]
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    dict for {group times} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set gap [expr {min($target_mean - $mean, $target_late - [tcl::mathfunc::max {*}$times])}]
      if {$gap < 10e-12} continue
      set cell [expr {$gap > 75e-12 ? "HB4xp67_ASAP7_75t_SL" : $gap > 30e-12 ? "HB1xp67_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
      set name clock_balance[incr ::balance_count]
      insert_buffer -buffer_cell $cell -load_pins [sta_pin [group_input $group]] \
        -buffer_name $name -net_name ${name}_net
      puts [format "cts: %s is %.1f ps early, %s added" $group [expr {$gap * 1e12}] $cell]
      incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
    set arrivals [group_arrivals]
  }
  trim_balance
}

# Shorten the delay ahead of every balanced group whose latest sink has drifted past the unbalanced groups
# Sizing, hold cells and legalization after the balancing move the delay cells by up to 12 ps, and a balanced group
# then sets the insertion. The cell right ahead of such a group steps down one size at a time.
# The unbalanced groups are those with no balancing cell right ahead of them; where there are none, the latest sink
# counted as 0 ps and every group was trimmed one step a round, which undid the balancing.
proc trim_balance {} {
  set smaller {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
  for {set round 0} {$round < 6} {incr round} {
    set latest ""
    set balanced {}
    dict for {group times} [group_arrivals] {
      set input [group_input $group]
      set driver [[[$input getNet] getFirstOutput] getInst]
      if {[string match clock_balance* [$driver getName]]} {
        dict set balanced $group [list $driver [tcl::mathfunc::max {*}$times]]
      } elseif {$latest eq ""} {
        set latest [tcl::mathfunc::max {*}$times]
      } else {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
      }
    }
    # With a delay cell ahead of every group there is no unbalanced group to measure against.
    if {$latest eq ""} {
      puts "cts: every group has a balancing cell, nothing trimmed"
      break
    }
    set trimmed 0
    dict for {group entry} $balanced {
      lassign $entry cell high
      if {$high < $latest + 2e-12} continue
      set master [regsub {_ASAP7_75t_SL$} [[$cell getMaster] getName] ""]
      if {$master eq "BUFx2"} {
        remove_delay_ahead [group_input $group]
      } else {
        set index [lsearch $smaller $master]
        if {$index < 0} continue
        $cell swapMaster [$::db findMaster [lindex $smaller [expr {$index + 1}]]_ASAP7_75t_SL]
      }
      puts [format "cts: %s ends %.1f ps after the unbalanced groups, its delay shortened" $group \
        [expr {($high - $latest) * 1e12}]]
      incr trimmed
    }
    if {$trimmed == 0} break
    estimate_parasitics -placement
  }
}

# Bring each SRAM's clock to the lead ahead of its bank registers
# Delay cells go in front of the SRAM's own clock gate, which alone drives the 25 fF clock pin, and come out again
# where an SRAM has fallen behind.
proc adjust_srams {} {
  for {set round 0} {$round < 6} {incr round} {
    set moved 0
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach entry $::sram_feeds {
      lassign $entry sram target pin_x pin_y net buffer
      set target [expr {[dict get [bank_register_latency $sram $latencies] $::slow] - $::lead}]
      set gap [expr {$target - [slow_arrival [get_pins [$sram getName]/clk]]}]
      set input [clock_input [$::block findInst $buffer]]
      if {$gap < -10e-12 && [remove_delay_ahead $input]} {
        incr moved
      } elseif {$gap >= 10e-12} {
        set cell [expr {$gap > 25e-12 ? "HB1xp67_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
        set name clock_sram_delay[incr ::delay_count]
        insert_buffer -buffer_cell $cell -load_pins [sta_pin $input] -buffer_name $name -net_name ${name}_net
        incr moved
      }
    }
    if {$moved == 0} break
    estimate_parasitics -placement
  }
}
