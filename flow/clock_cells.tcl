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

