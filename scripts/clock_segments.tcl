# Clock latency by segment

# Load the slow corner alone, with the extracted parasitics when they are given
set ::env(CORNERS) ss
source flow/corners.tcl
set db_file $::env(SEGMENT_DB)
read_db $db_file
read_constraints
set_layer_parasitics
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(SEGMENT_SPEF)] && $::env(SEGMENT_SPEF) ne ""} {
  read_spef $::env(SEGMENT_SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# Late arrival of a pin in ps
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

# Tell whether a balancing delay cell or an SRAM feed stands on the clock path of a sink
proc balanced {pin} {
  set pin [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^clock_(balance|sram)} [$inst getName]]} {
      return 1
    }
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
}

# Find the latest sink of clk, or with SEGMENT_UNBALANCED the latest one without a balancing cell
# SEGMENT_SINK limits the search to the clock pins that match a pattern.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend sinks [list $pin [late_arrival $pin]]
}
set sinks [lsort -real -decreasing -index 1 $sinks]
set unbalanced [expr {[info exists ::env(SEGMENT_UNBALANCED)] && $::env(SEGMENT_UNBALANCED)}]
set latest ""
set pattern [expr {[info exists ::env(SEGMENT_SINK)] ? $::env(SEGMENT_SINK) : "*"}]
foreach entry $sinks {
  lassign $entry pin time
  if {![string match $pattern [get_full_name $pin]]} continue
  if {!$unbalanced || ![balanced $pin]} {
    set latest $pin
    set latest_time $time
    break
  }
}
if {$latest eq ""} {
  error "no clock pin of clk found"
}
puts [format "segments: latest of %d sinks%s is %s at %.1f ps" [llength $sinks] \
  [expr {$unbalanced ? " without a balancing cell" : ""}] [get_full_name $latest] $latest_time]

# Half perimeter of a net's pins in um
# The routed length is not read here, since dbWire gives its length to Tcl only as a 64-bit pointer.
proc net_length {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [format "%.1f" [ord::dbu_to_microns $span]]
}

# Walk from the sink back to the port, one driving cell at a time
set stages {}
set pin [sta::sta_to_db_pin $latest]
while {1} {
  set net [$pin getNet]
  set loads [llength [$net getITerms]]
  set length [net_length $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set port [lindex [$net getBTerms] 0]
    set pin_time [late_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    set stages [linsert $stages 0 [list port [$port getName] - 0.0 0.0 $pin_time $loads $length]]
    break
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  set in_time [late_arrival [get_pins $name/[[$input getMTerm] getName]]]
  set out_time [late_arrival [get_pins $name/[[$driver getMTerm] getName]]]
  set pin_time [late_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
  set stages [linsert $stages 0 [list cell $name $master $in_time $out_time $pin_time $loads $length]]
  set pin $input
}

# Print each stage with its cell delay and the wire delay to the next stage
puts "segments: stage | cell | arrival in | cell delay | wire delay | loads | pins span um"
foreach stage $stages {
  lassign $stage kind name master in_time out_time pin_time loads length
  if {$kind eq "port"} {
    puts [format "segments: %s | port | 0.0 | 0.0 | %.1f | %d | %s" $name $pin_time $loads $length]
  } else {
    puts [format "segments: %s | %s | %.1f | %.1f | %.1f | %d | %s" $name $master $in_time \
      [expr {$out_time - $in_time}] [expr {$pin_time - $out_time}] $loads $length]
  }
}
puts [format "segments: latest sink %.1f ps" $latest_time]
