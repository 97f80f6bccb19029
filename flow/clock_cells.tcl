# Clock delay cells

# Timing pin of a database pin
proc sta_pin {pin} {
  return [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# Clock input of a buffer or a clock gate
proc clock_input {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
  }
  return $pin
}

# Take out the delay cell right ahead of a clock pin, and tell whether there was one
proc remove_delay_ahead {pin} {
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clock_(balance|sram_delay)} [[$driver getInst] getName]]} {
    return 0
  }
  set cell [$driver getInst]
  set input [[$cell findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  [$cell findITerm A] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  return 1
}

# Clock arrival at the slow corner, midway between early and late
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times clk [lindex $::corners 0]]
}


# Registers far out on the tree's upper nets, each with the nearest leaf buffer's net below the same net
# The tree builder can leave a register on a net of the tree's upper levels, at the end of a long wire beside the
# leaf buffers of that net, where the wire alone gives its clock pin 70 to 330 ps of slew at SS (limit 60 ps at TT).
# Each register more than reach um from its net's driver is listed with the net of the nearest leaf buffer, whose own
# sinks arrive within a few ps of it. With max_gap, only a leaf buffer within max_gap um of the register counts.
proc far_clock_sinks {block reach {max_gap ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set leaves {}
    set registers {}
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      set inst [$pin getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {[[$pin getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $pin
      }
    }
    if {![llength $leaves] || ![llength $registers]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach pin $registers {
      lassign [$pin getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance <= $reach} continue
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set gap [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {$best eq "" || $gap < $best_distance} {
          set best $leaf
          set best_distance $gap
        }
      }
      if {$max_gap ne "" && $best_distance > $max_gap} continue
      lappend moves [list $pin $net [[$best findITerm Y] getNet] $distance $best_distance]
    }
  }
  return $moves
}

# Registers whose clock pin is over a slew bound, each with a nearer leaf buffer of its own branch
# The tree builder can leave a register at the end of a long branch of a leaf net, 30 to 45 um from its leaf buffer
# while the other sinks sit within 25 um of it, and that branch alone took one leaf net's pins to 86 ps of slew at
# TT (limit 60 ps). Each listed pin on a leaf net is paired with the nearest other leaf buffer below the same upper
# net, whose sinks arrive within a few ps of its own; a pin on an upper net, with the nearest leaf buffer on that net.
# A pin with no leaf buffer nearer than its own driver is left where it is and reported.
proc slow_clock_sinks {block pins} {
  # pins: timing pins
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach timing_pin $pins {
    set name [get_full_name $timing_pin]
    set pin [sta::sta_to_db_pin $timing_pin]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      puts "slow_clock_sinks: $name is not driven by a tree buffer, left as it is"
      continue
    }
    set branch $net
    if {[string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      set branch [[[$driver getInst] findITerm A] getNet]
    }
    lassign [$pin getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set best ""
    set best_gap 0
    foreach load [$branch getITerms] {
      set leaf [$load getInst]
      if {[$load getIoType] ne "INPUT" || ![string match clkbuf_leaf_* [$leaf getName]]} continue
      if {$leaf eq [$driver getInst]} continue
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set gap [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    if {$best eq "" || $best_gap >= $distance} {
      puts [format "slow_clock_sinks: %s %.1f um from its driver, no nearer leaf buffer, left as it is" $name $distance]
      continue
    }
    lappend moves [list $pin $net [[$best findITerm Y] getNet] $distance $best_gap]
  }
  return $moves
}
