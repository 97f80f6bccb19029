# Chalk-CSU routed ECO

source flow/corners.tcl
source flow/report.tcl
source flow/clock_cells.tcl
source flow/electrical.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
open_block $pnr/5_route.odb
set_propagated_clock [all_clocks]

# Extract the routed parasitics and stop
# Extraction drops the router's patches, so the repair runs in a second session on the database as routed.
if {[info exists ::env(MODE)] && $::env(MODE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $pnr/5_route.spef
  exit
}

# Read the routed parasitics at each corner
foreach corner $corners {
  read_spef -corner $corner $pnr/5_route.spef
}

# Leave the config clock's crossings out of the hold repair
# With both corners loaded the divided clock's latency mixes the two corners, so these paths show hold misses of
# over 100 ps that no session with one corner shows, and the hold repair stalls on them. The exceptions live in
# this session only, and the one-corner reports of the final database still time these paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Report the routed timing
report_stage 5_eco_before

# Worst hold slack in ps of each port's paths at each corner
proc port_hold_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach corner $::corners {
      set worst ""
      foreach path [find_timing_paths -from [find_object ports $port] -path_delay min -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $port $corner $worst
    }
  }
  return $slacks
}

# Read the AXI4-Lite input hold without the clock reconvergence credit, and time the same inputs here with it
set axil_hold {}
foreach corner $corners {
  set handle [open $pnr/5_axil_hold_$corner.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line port slack
    dict set axil_hold $port $corner $slack
  }
  close $handle
}
set axil_before [port_hold_slacks [dict keys $axil_hold]]

# Note each cell's master and place, and each net's pins
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Pins of a net as one sorted string
proc net_pins {net} {
  set pins [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [join [lsort $pins]]
}
set nets {}
foreach net [$block getNets] {
  dict set nets [$net getName] [net_pins $net]
}

# Keep the routing layers and derates of the route stage for the nets rerouted below
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# Open the routes for repair
remove_fillers
global_route -start_incremental

# Mend the pins over a limit on the routed parasitics
# The design repair finds these pins on the extracted wire but plans its buffers on its own Steiner estimate, which
# for a detoured route holds a third of the wire or less, so it leaves them as they are. The drivers are sized here
# on the extracted wire, before a parasitics source is set, since the estimate would replace it.
set_repair_cells
set violators [electrical_violators 5_eco_before]
print_violators $violators
puts "eco: [llength $violators] pins over a limit on the routed parasitics"
repair_electrical $violators 10 BUFx4_ASAP7_75t_L

# Estimate from placement only the nets that the repair changes
# Without a source the repair times a split net on its old wire, and a flop whose long output net had been buffered
# passed hold in this session but missed it by 28 ps once routed. estimate_parasitics would drop the SPEF instead.
est::set_parasitics_src placement

# Bring each SRAM clock back to its lead on the routed parasitics
# Routing slows the long register leaves more than an SRAM's own feed, so the leads set by the tree stage grow.
# A delay cell goes in front of the SRAM's clock gate, or comes out, where the lead is 10 ps or more off.
set lead 20e-12
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set sram_delays 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set name [$sram getName]
  set input [clock_input [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]]
  set banks [dict get [bank_register_latency $sram $latencies] [lindex $corners 0]]
  set arrival [slow_arrival [get_pins $name/clk]]
  set gap [expr {$banks - $lead - $arrival}]
  puts [format "eco: %s leads its bank registers by %.1f ps" $name [expr {($banks - $arrival) * 1e12}]]
  if {$gap < -10e-12} {
    remove_delay_ahead $input
  } elseif {$gap >= 10e-12} {
    set cell [expr {$gap > 25e-12 ? "HB1xp67_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
    set delay clock_sram_delay_eco[incr sram_delays]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $input] -buffer_name $delay -net_name ${delay}_net
  }
}

# Repair slew, load, fanout and setup without the delay cells
# The design repair otherwise takes HB1xp67 as a wire repeater, which put stages of 270 ps on setup paths.
# The margins cover the new and split nets, which are timed on placement estimates here.
set_repair_cells
set_dont_use {HB*}
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Setup is mended by Vt swaps alone. Buffers, removed buffers, pin swaps, clones and new footprints leave a routed
# net's guides short of its pins, and the incremental router then stops with GRT-0703. The 10 ps margin keeps the
# result clear of the 6 ps by which two routes of the same scripts differed.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -match_cell_footprint -verbose

# Repair hold at SS and FF with the delay cells
# A 5 ps margin ended at +1.2 ps at FF once routed and extracted, and two routes of the same scripts differ by 6 ps,
# so the repair aims at 12 ps. The setup margin keeps the delay cells off paths within 10 ps at SS.
set_repair_cells
repair_timing -hold -hold_margin 12 -setup_margin 10 -verbose

# Delay the AXI4-Lite inputs for the models' hold
# Sign-off credits hold on these inputs with the clock path that the budget's reference register shares with the
# capture registers, which the Liberty models cannot carry. Each input whose hold without that credit is under 6 ps
# gets delay cells between the port and its first cells, which sit beside the port. This session mixes the corners
# in the divided clock's arrivals, so the slacks without the credit come from one-corner sessions, and the cells
# are sized by how far they move the slack with the credit here. Setup on these inputs has about 470 ps to spare.
set axil_margin 6.0
set axil_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set axil_delays 0
proc axil_short {port} {
  set now [port_hold_slacks [list $port]]
  set short -1e30
  foreach corner $::corners {
    set bare [expr {[dict get $::axil_hold $port $corner] + [dict get $now $port $corner] \
      - [dict get $::axil_before $port $corner]}]
    set short [expr {max($short, $::axil_margin - $bare)}]
  }
  return $short
}
foreach port [dict keys $axil_hold] {
  set short [axil_short $port]
  if {$short <= 0} continue
  set net [find_object nets [[[$block findBTerm $port] getNet] getName]]
  set added {}
  while {$short > 0 && [llength $added] < 3} {
    set x 0.0
    set y 0.0
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set microns [expr {double([ord::microns_to_dbu 1])}]
    set location [list [expr {$x / [llength $loads] / $microns}] [expr {$y / [llength $loads] / $microns}]]
    set delay [insert_buffer -load_pins $loads -buffer_cell [lindex $axil_cells 0] -location $location \
      -buffer_name axil_delay -net_name axil_delay_net]
    if {[string match *dbInst* $delay]} {
      set delay [find_object cells [$delay getName]]
    }
    lappend added $delay
    incr axil_delays
    foreach cell $axil_cells {
      replace_cell $delay $cell
      set short [axil_short $port]
      if {$short <= 0} break
    }
    set net [get_nets -of_objects [get_pins -of_objects $delay -filter "direction == output"]]
  }
  puts [format "eco: %s delayed by %s, hold without the credit now %.1f ps" $port \
    [join [lmap delay $added {get_property $delay ref_name}] " and "] [expr {$axil_margin - $short}]]
}
puts "eco: $axil_delays delay cells on the AXI4-Lite inputs"
report_stage 5_eco_repair

# Pull the gate behind each long SRAM read net next to its staging register
# The placer leaves that gate up to 17 um from the SRAM pin, and a detour around the pin column can take the routed
# net past the 30 um that the specification allows. read_net_gates.py lists the gates of nets routed over 25 um. Each
# moves beside the fixed register that it feeds, and its nets are rerouted below.
set listing [open $pnr/5_read_net_gates.txt]
set pulled 0
foreach name [split [string trim [read $listing]] "\n"] {
  if {$name eq ""} continue
  set gate [$block findInst $name]
  foreach load [[[$gate getFirstOutput] getNet] getITerms] {
    set register [$load getInst]
    if {[$register getPlacementStatus] ne "FIRM"} continue
    lassign [$register getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    incr pulled
    break
  }
}
close $listing
puts "eco: $pulled read-net gates moved beside their registers"

# List the cells that the repair added, resized or moved, and those of them with a new width or place
set changed {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  lappend changed $inst
  if {[dict exists $cells $name]} {
    set before [dict get $cells $name]
    set width [[[ord::get_db] findMaster [lindex $before 0]] getWidth]
    if {$width == [[$inst getMaster] getWidth] && [lrange $before 1 3] eq [lrange $now 1 3]} continue
  }
  lappend padded $inst
}
puts "eco: [llength $changed] cells added or resized"

# Legalize the new and resized cells only
legalize_changed $changed $padded

# Destroy the wires of every net whose pins changed or moved
set touched {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

# Route the touched nets globally
global_route -end_incremental \
  -congestion_report_file [reports_folder]/5_eco_congestion.rpt

# Refill the rows
set fill_cells {}
foreach flavour {L SL R} {
  if {[[ord::get_db] findMaster FILLER_ASAP7_75t_$flavour] eq "NULL"} continue
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement
global_connect
write_db $pnr/5_eco_placed.odb
