# Chalk-CSU clock tree

source flow/corners.tcl
source flow/report.tcl
source flow/clock_cells.tcl
source flow/clock_balance.tcl
set pnr $::env(BUILD)/pnr
open_block $pnr/3_place.odb
set_repair_cells
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_buffer BUFx24_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer BUFx16f_ASAP7_75t_SL
set sram_gate_cell ICGx8DC_ASAP7_75t_SL

# Microns to database units
proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Place a clock buffer and drive a new net from it
proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Horizontal centre of an instance in microns
proc instance_x {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Box around a net's pins, taken before any SRAM hangs on it
proc net_box {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} continue
    lappend xs [ord::dbu_to_microns $pin_x]
    lappend ys [ord::dbu_to_microns $pin_y]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Measure the arrival at the driver of every candidate net once
proc measure_feeds {} {
  set ::feed_arrivals {}
  foreach candidate $::candidates {
    lassign $candidate net driver
    dict set ::feed_arrivals [$net getName] [slow_arrival [get_pins [$driver getName]/Y]]
  }
}

# Pick the tree net whose arrival plus the SRAM gate lands nearest the target, not after it
# Where no net within reach is early enough, the earliest one is taken and the SRAM trails its lead. The SRAM inputs'
# hold repair then covers the difference.
proc pick_feed {pin_x pin_y target delay} {
  set best ""
  set best_cost 1.0
  set earliest ""
  set earliest_arrival 1.0
  foreach candidate $::candidates {
    lassign $candidate net driver box
    lassign $box left bottom right top
    set dx [expr {max(0.0, $left - $pin_x, $pin_x - $right)}]
    set dy [expr {max(0.0, $bottom - $pin_y, $pin_y - $top)}]
    if {$dx + $dy > 80.0} continue
    set arrival [expr {[dict get $::feed_arrivals [$net getName]] + $delay}]
    if {$arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
    if {$arrival > $target + 5e-12} continue
    set cost [expr {$target - $arrival}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "" && $earliest ne ""} {
    puts [format "cts: no tree net within reach lands by the target, the earliest is %.1f ps late" \
      [expr {($earliest_arrival - $target) * 1e12}]]
    return $earliest
  }
  return $best
}

# Clone inverters next to their registers
repair_clock_inverters

# Take the SRAM clock gates off the tree
# The tree builder would put them on a macro tree of their own, clocked far ahead of the bank registers. Each SRAM
# has a clock gate of its own, which stays on the SRAM's clock pin and is hung on the tree below.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      puts "cts: [$inst getName] has no clock gate of its own"
      exit 1
    }
    lappend srams $inst
    dict set sram_gates [$inst getName] $gate
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $srams] SRAM clock gates held back"

# Measure the core and the middle band
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set south_edge $core_bottom
set north_edge $core_top
foreach sram $srams {
  set box [$sram getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$high < $core_middle} {
    set south_edge [expr {max($south_edge, $high)}]
  } elseif {$low > $core_middle} {
    set north_edge [expr {min($north_edge, $low)}]
  }
}
set band [expr {($south_edge + $north_edge) / 2.0}]
set width [expr {$core_right - $core_left}]
puts [format "cts: middle band %.1f to %.1f um, trunk at y %.1f um" $south_edge $north_edge $band]

# Find the root and sort its sinks into registers and clock gates
set clock_port [$block findBTerm clk]
set root [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set registers {}
set gates {}
foreach pin [$root getITerms] {
  if {[$pin getIoType] ne "INPUT"} continue
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend gates $pin
  } else {
    lappend registers $pin
  }
}
puts "cts: clock port at [format {%.1f %.1f} $port_x $port_y] um, [llength $registers] registers and [llength $gates] clock gates on the root net"

# Move the clock gates to SLVT
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {^(ICG.*_ASAP7_75t_)[LR]$} $master {\1SL} faster]} {
    $inst swapMaster [$db findMaster $faster]
  }
}

# Lay the trunk from the port to the band centre
# Repeaters stand at even steps of at most 125 um, first up the west strip and then east along the band.
foreach pin [concat $registers $gates] {
  $pin disconnect
}
set start_x [expr {max($port_x, $core_left + 1.0)}]
set start_y [expr {max($port_y, $core_bottom + 1.0)}]
set centre_x [expr {$core_left + $width / 2.0}]
set net [add_clock_buffer clock_trunk_root $trunk_buffer $start_x $start_y $root]
set rise [expr {$band - $start_y}]
set run [expr {$centre_x - $start_x}]
set hops [expr {int(ceil(($rise + $run) / 125.0))}]
set step [expr {($rise + $run) / $hops}]
set band_feeds {}
for {set count 1} {$count < $hops} {incr count} {
  set distance [expr {$count * $step}]
  if {$distance < $rise} {
    set x $start_x
    set y [expr {$start_y + $distance}]
  } else {
    set x [expr {$start_x + $distance - $rise}]
    set y $band
  }
  set net [add_clock_buffer clock_trunk_repeater$count $trunk_buffer $x $y $net]
  if {$y == $band} {
    lappend band_feeds [list $x [add_clock_buffer clock_trunk_branch$count $tree_root_buffer $x $band $net]]
  }
}
set trunk_end $net
set centre [add_clock_buffer clock_trunk_centre $trunk_buffer $centre_x $band $net]
lappend band_feeds [list $centre_x [add_clock_buffer clock_trunk_branch_centre $tree_root_buffer $centre_x $band $centre]]

# Trunk net that feeds a tap or a driver at x
# East of the centre they hang on the centre buffer itself. West of it they hang on the nearest branch buffer, one
# beside the repeater and one beside the centre, which keeps the trunk buffers' loads small.
proc nearest_feed {x} {
  if {$x > $::centre_x} {
    return $::centre
  }
  set best ""
  set best_distance 1e9
  foreach feed $::band_feeds {
    lassign $feed feed_x net
    if {abs($feed_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($feed_x - $x)}]
    }
  }
  return $best
}

# Drive a tap at the middle of each quarter of the band from its trunk feed
# A level of half-band buffers cost more delay than the longer wires to the outer taps, and the balancing below
# delays the inner taps to match.
set taps {}
foreach quarter {0 1 2 3} {
  set x [expr {$core_left + (2 * $quarter + 1) * $width / 8.0}]
  lappend taps [add_clock_buffer clock_tap$quarter $tree_root_buffer $x $band [nearest_feed $x]]
}

# Hang each register on the tap of its quarter
foreach pin $registers {
  set quarter [expr {min(3, max(0, int(4.0 * ([instance_x [$pin getInst]] - $core_left) / $width)))}]
  $pin connect [lindex $taps $quarter]
}
foreach tap $taps {
  puts "cts: [$tap getName] drives [llength [$tap getITerms]] pins"
}

# Hang the clock gates on a holding buffer until the tree is built
# Hung on the centre itself, they made the tree builder's wire repair put repeaters ahead of the taps.
set holder [add_clock_buffer clock_gate_holder $tree_root_buffer $centre_x $band $centre]
set gated {}
foreach pin $gates {
  $pin connect $holder
  lappend gated [[[$pin getInst] findITerm GCLK] getNet]
}
puts "cts: [llength $gated] gated clock nets"

# Build the tree below the taps and the gates
# The names go as one plain string, since the tree builder splits on spaces and Tcl list quoting would add braces
# around escaped names. The router keeps only non-leaf clock nets on M5 to M7 and routes every leaf net as a signal,
# mostly on M2 to M4, where the wire has over twice the resistance that the clock estimate assumes. Leaf clusters
# are therefore kept to 16 sinks within 30 um, because one of 50 um took 102 um of wire and broke the 60 ps clock
# slew limit at TT.
set clock_nets [join [lmap net [concat $taps $gated] {$net getName}] " "]
clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list $tree_buffers \
  -root_buf $tree_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -repair_clock_nets

# Take out the root buffer that the tree builder puts right behind each tap and each gate
# The driver ahead of it already stands at the root, so the buffer only adds a stage. The gates are upsized to
# drive the first level themselves.
set removed 0
foreach net [concat $taps $gated] {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      lappend loads [$pin getInst]
    }
  }
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match clkbuf_0_* [$buffer getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      $pin disconnect
      $pin connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
foreach net $gated {
  [[$net getFirstOutput] getInst] swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
}
puts "cts: $removed root buffers taken out"

# Buffers driven by a net, or an empty list where anything else hangs on it
proc buffer_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      return {}
    }
    lappend loads $inst
  }
  return $loads
}

# Hang the second level straight on the gate where the first level only splits the net
# Under the output buffer's 522-sink gates the tree builder put two or three buffers that each drive two buffers
# more. Taking that level out took 7 ps off the latest sink. A gate drives up to six buffers itself.
set lifted 0
foreach net [concat $taps $gated] {
  set first [buffer_loads $net]
  if {[llength $first] == 0} continue
  set second {}
  foreach inst $first {
    set children [buffer_loads [[$inst findITerm Y] getNet]]
    if {[llength $children] == 0} {
      set second {}
      break
    }
    lappend second {*}$children
  }
  if {[llength $second] == 0 || [llength $second] > 6} continue
  foreach inst $first {
    set output [[$inst findITerm Y] getNet]
    foreach pin [$output getITerms] {
      if {[$pin getIoType] eq "INPUT"} {
        $pin disconnect
        $pin connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr lifted
  }
}
puts "cts: $lifted first-level buffers taken out below the gates"

# Hang the clock gates on a driver for each column of gates
# A gate below a tap would add its own delay and its subtree to the registers behind it, and a tree built by the
# tree builder over all the gates took three levels and up to 95 ps to reach the far ones. The tree builder moves
# each gate towards its registers, so the columns are found only now. Gates in the band and gates beside the SRAMs
# form columns apart, and a new column starts 10 um or more away in x. Each column's driver sits on the band, fed
# from the nearest trunk buffer like the taps. Gates hung straight on the trunk slowed it by 20 ps.
set gate_columns {}
foreach inside {1 0} {
  set column_end -1e9
  foreach entry [lsort -real -index 0 [lmap pin $gates {list [instance_x [$pin getInst]] $pin}]] {
    lassign $entry x pin
    set y [ord::dbu_to_microns [lindex [[$pin getInst] getLocation] 1]]
    if {($y > $south_edge && $y < $north_edge) != $inside} continue
    if {$x - $column_end >= 10.0} {
      lappend gate_columns {}
    }
    lset gate_columns end [concat [lindex $gate_columns end] [list $pin]]
    set column_end $x
  }
}

# Run a second trunk line to the largest column of gates in the band east of the centre
# The output buffer's gates there set the insertion. A repeater beside the centre buffer and an east end at the
# column carry nothing else, and the gates hang on the east end without a driver of their own, so that they miss
# both the centre's star and a driver stage. They become ICGx5, whose enable setup at SS is about 31 ps shorter
# than the largest gate's: the beat gate's enable comes from m_grid_tready late in the cycle, and the largest gate
# took only 7 ps off the subtrees. The output buffer's other gates in the band between the centre and the east end hang straight on the
# line on its way, and those further out get a driver on the centre buffer.
set east_column {}
foreach pins $gate_columns {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {instance_x [$pin getInst]}]] / [llength $pins]}]
  set y [ord::dbu_to_microns [lindex [[[lindex $pins 0] getInst] getLocation] 1]]
  if {$x < $centre_x + $width / 8.0 || $y <= $south_edge || $y >= $north_edge} continue
  if {[llength $pins] > [llength $east_column]} {
    set east_column $pins
    set east_x $x
  }
}
if {[llength $east_column] == 0} {
  puts "cts: no column of gates in the band east of the centre"
  exit 1
}
set express [add_clock_buffer clock_trunk_express $trunk_buffer $centre_x $band $trunk_end]
set east [add_clock_buffer clock_trunk_east $trunk_buffer $east_x $band $express]
foreach pin $east_column {
  [$pin getInst] swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
}
puts [format "cts: trunk east end at x %.1f um drives %d gates" $east_x [llength $east_column]]

set gate_drivers {}
foreach pins $gate_columns {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {instance_x [$pin getInst]}]] / [llength $pins]}]
  set y [ord::dbu_to_microns [lindex [[[lindex $pins 0] getInst] getLocation] 1]]
  set kind [expr {$y > $south_edge && $y < $north_edge ? "band" : "column"}]
  set output [llength [lsearch -all -glob [lmap pin $pins {[$pin getInst] getName}] u_grid_out.*]]
  set line ""
  if {$pins eq $east_column} {
    set line $east
  } elseif {$output && $kind eq "band" && $x > $centre_x && $x < $east_x} {
    set line $express
  }
  if {$line ne ""} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $line
    }
    continue
  }
  set feed $centre
  if {!$output} {
    set feed [nearest_feed $x]
  }
  set buffer [expr {$kind eq "column" ? $trunk_buffer : $tree_root_buffer}]
  set driver [add_clock_buffer clock_${kind}_gates[llength $gate_drivers] $buffer $x $band $feed]
  lappend gate_drivers $driver
  foreach pin $pins {
    $pin disconnect
    $pin connect $driver
  }
}
puts "cts: [llength $gate_drivers] clock gate drivers"

# Take out the holding buffer with any repeater that the wire repair hung below it
set holding [list $holder]
set buffers [list [[$holder getFirstOutput] getInst]]
for {set index 0} {$index < [llength $holding]} {incr index} {
  foreach pin [[lindex $holding $index] getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    lappend buffers $inst
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend holding $output
    }
  }
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net $holding {
  odb::dbNet_destroy $net
}
puts "cts: [llength $buffers] holding buffers taken out"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_stage 4_cts_tree

# Move the registers on upper tree nets to the nearest leaf net before the balancing
# The tree builder leaves some registers on the nets of a subtree's upper levels, among its leaf buffers. Far out,
# such a register arrives late behind a slow clock pin and becomes its group's latest sink, so the balancing keeps
# delay from ahead of the group's gate; near the driver it arrives a stage early. Under the output buffer's beat
# gate both kinds spread its registers from 239 to 326 ps at SS, which left the gate's enable check from
# m_grid_tready short and a port register 80 ps ahead of the mean. Every register on such a net moves to the net of
# the nearest leaf buffer within 20 um of it, so that all sit one leaf stage down.
set far_sinks [far_clock_sinks $block 0.0 20.0]
foreach move $far_sinks {
  lassign $move pin old new distance gap
  puts [format "cts: %s/CLK %.1f um from the driver of %s, to %s %.1f um away" [[$pin getInst] getName] $distance \
    [$old getName] [$new getName] $gap]
  $pin disconnect
  $pin connect $new
}
puts "cts: [llength $far_sinks] registers moved from upper tree nets to leaf nets"
estimate_parasitics -placement
report_clock_tree_stage 4_cts_sinks

# Hang each SRAM on the tree about 20 ps ahead of its bank registers
# Each SRAM's clock gate moves beside its clock pin and is fed from the nearby ungated tree net whose arrival fits
# best, and delay buffers close what is left once the groups are balanced. The SRAMs are hung first, because their gates slow the
# gate drivers that they share by up to 30 ps, and the balancing must see that. The lead covers part of the SRAM inputs' 50 ps hold and gives the read path the
# same time back. After routing the registers spread over about 60 ps, so a lead of 20 ps keeps the earliest SRAM
# pin within the 80 ps skew window, and hold cells at the SRAM inputs cover the rest of their hold.
set lead 20e-12
set gate_delay 40e-12
set slow [lindex $corners 0]

# Collect the ungated tree nets that an SRAM may hang on
# Only nets driven by the taps, the tree buffers below them and the drivers of the gates beside the SRAMs qualify.
# A balancing cell is too weak to drive an SRAM gate's branch as well, and an SRAM on the trunk or on a driver of
# gates in the band slows the output gates, whose registers arrive last.
set tree_nets [list [list $root 0]]
set candidates {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  lassign [lindex $tree_nets $index] net inverted
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[$pin getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set flip [expr {$inverted ^ [string match *INV* $master]}]
    lappend tree_nets [list $output $flip]
    if {!$flip && [regexp {^(clkbuf_|clock_tap|clock_column_gates)} [$inst getName]]} {
      lappend candidates [list $output $inst [net_box $output]]
    }
  }
}
puts "cts: [llength $candidates] ungated tree nets can feed an SRAM"

# Hang each SRAM gate on the best net
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
measure_feeds
set sram_feeds {}
foreach sram $srams {
  set name [$sram getName]
  set banks [bank_register_latency $sram $latencies]
  if {![dict exists $banks $slow]} {
    puts "cts: no bank registers found beside $name"
    exit 1
  }
  set target [expr {[dict get $banks $slow] - $lead}]
  set box [[$sram findITerm clk] getBBox]
  set pin_x [ord::dbu_to_microns [$box xMin]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [pick_feed $pin_x $pin_y $target $gate_delay]
  if {$net eq ""} {
    puts "cts: no tree net reaches $name early enough"
    exit 1
  }
  set gate [dict get $sram_gates $name]
  $gate swapMaster [$db findMaster $sram_gate_cell]
  $gate setLocation [um [expr {$pin_x - 3.0}]] [um $pin_y]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $net
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  lappend sram_feeds [list $sram $target $pin_x $pin_y $net [$gate getName]]
}
estimate_parasitics -placement

# Pick again with the gate delay that each SRAM now shows, until none lands after its target
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  measure_feeds
  foreach entry $sram_feeds {
    lassign $entry sram target pin_x pin_y net buffer
    set input [clock_input [$block findInst $buffer]]
    set driver [[[$input getNet] getFirstOutput] getInst]
    set arrival [slow_arrival [get_pins [$sram getName]/clk]]
    if {$round > 0 && $arrival <= $target + 5e-12} continue
    set delay [expr {$arrival - [slow_arrival [get_pins [$driver getName]/Y]]}]
    set better [pick_feed $pin_x $pin_y $target $delay]
    if {$better eq ""} {
      puts "cts: no tree net reaches [$sram getName] early enough"
      exit 1
    }
    $input disconnect
    $input connect $better
    puts [format "cts: %s fed from %s, gate %.1f ps" [$sram getName] [$better getName] [expr {$delay * 1e12}]]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

# Balance the taps and gates
set balance_count 0
balance_groups
report_clock_tree_stage 4_cts_balanced

# Delay the SRAMs that arrive well ahead of their bank registers
set delay_count 0
adjust_srams
report_clock_tree_stage 4_cts_sram

# Copy late enable logic beside the clock gates that stand far from it (enable_clone.tcl)
# On the Release 1.4 placement the beat gate's enable from m_grid_tready went from -14.3 to +63.0 ps at SS, once
# the tree was repaired, by four cells copied beside the gate.
source flow/enable_clone.tcl
enable_clone::run {m_grid_tready s_part_tvalid} 4 30.0

# Legalize the tree and the copies
detailed_placement

# Re-read the SDC with port budgets at the mean clock arrival
set ::clock_tree_built 1
read_constraints

# Leave hold from the core clock into the config clock out of this session's repair
# With both corners loaded the divided clock takes the slow corner's latency at the fast corner too, so these
# paths show hold misses of 60 to 80 ps that no session with one corner shows. The repair then put delay cells on
# the counter reads into the register port and took their setup slack. Sign-off and the one-corner reports of the
# final database still time these paths. The other direction is read optimistically here and stays timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_before_repair

# Repair setup at SS and FF
# Setup is repaired with a margin of 15 ps, which covers the 6 ps by which two routes of the same scripts
# differed and leaves the rest for the hold cells and the tree's rebalancing below.
set setup_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Move every cell on a setup path within the margin to SLVT, worst first, up to 30% of the cells
# The repair swaps flavours a gate at a time and stops far below the SLVT share that the specification allows.
report_worst_slack -max
set failing {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    continue
  }
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
      set output [$pin getMTerm]
      break
    }
  }
  if {$output eq "" || ![string match *_ASAP7_75t_L $name]} continue
  set slack [get_property [get_pins [$inst getName]/[$output getName]] slack_max]
  if {$slack ne "INF" && $slack < $setup_margin} {
    lappend failing [list $slack $inst]
  }
}
set swapped 0
foreach entry [lsort -real -index 0 $failing] {
  set inst [lindex $entry 1]
  set faster [$db findMaster [string range [[$inst getMaster] getName] 0 end-1]SL]
  if {$slvt >= 0.30 * $cells || $faster eq "NULL"} continue
  $inst swapMaster $faster
  incr slvt
  incr swapped
}
puts "cts: $swapped cells on paths within the margin moved to SLVT"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Save the repaired tree; the balancing goes on in a session of its own (cts_balance.tcl)
# In the same session, the balancing after this repair stopped twice with EST-0104 (inconsistent parasitics state)
# in the estimate after its trim, on two placements of the same netlist, and ran through on a third. A session that
# starts from the saved database carries none of the repair's state.
write_db $pnr/4_cts_repaired.odb
