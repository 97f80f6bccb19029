# Chalk-CSU electrical rounds after the ECO

source flow/corners.tcl
source flow/report.tcl
source flow/electrical.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
set round $::env(ROUND)
set rounds $::env(ROUNDS)

# Hold floor in ps, and the setup slack in ps that an endpoint needs to take a delay cell (HB1xp67 at SS with its wire)
set hold_floor 3.0
set hold_setup_floor 60.0

# Stage names: the Release 1.1 ECO by default, or the functional ECO's
set routed 5_eco_routed
set output 5_eco
set tag 5_eco_round
if {[info exists ::env(ELECTRICAL_STAGE)]} {
  lassign $::env(ELECTRICAL_STAGE) routed output tag
}
set input [expr {$round == 1 ? "$pnr/$routed.odb" : "$pnr/$tag[expr {$round - 1}].odb"}]
set spef $pnr/$tag$round.spef
puts "electrical: round $round of $rounds on $input"
open_block $input
set_propagated_clock [all_clocks]

# Extract the routed parasitics and stop
# Extraction drops the router's patches, so the check and the repair run in a session of their own.
if {[info exists ::env(MODE)] && $::env(MODE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}

# Read the parasitics at each corner
foreach corner $corners {
  read_spef -corner $corner $spef
}

# List the pins over a limit in each mode
# The shift constraints are read over the functional ones. They set every clock, case, driver and load that the
# functional ones set, and the port delays and exceptions that stay behind change no slew or load. The parasitics
# are read again because a load set after them is timed wrongly until then.
set violators [electrical_violators ${tag}${round}_func]

# List the register-to-register hold endpoints under the floor in the functional mode
# Moves and repairs after the ECO stage's hold repair can take hold away, as the clock sink stage did once (-0.7 ps at
# FF on a scan input). The scan inputs' paths are timed here as in sign-off's functional mode, and the shift mode's
# register paths hold the same. This session mixes the corners in the divided clock's arrivals, so the crossings
# between clk and cfg_clk are left out, as in the ECO stage; the one-corner reports of the final database time them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set holds {}
foreach item [hold_endpoints $hold_floor] {
  lassign $item name slack setup
  if {$setup < $hold_setup_floor} {
    puts [format "electrical: hold at %s left at %.2f ps, setup slack %.1f ps under %.1f ps" $name $slack $setup \
      $hold_setup_floor]
    continue
  }
  lappend holds $item
}
puts "electrical: round $round, [llength $holds] register endpoints under $hold_floor ps of hold at $corners"
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
lappend violators {*}[electrical_violators ${tag}${round}_shift]
print_violators $violators
puts "electrical: round $round, [llength $violators] pins over a limit at $corners in both modes"

# Keep the database when nothing is left
if {![llength $violators] && ![llength $holds]} {
  write_db $pnr/$output.odb
  exit
}
if {$round >= $rounds} {
  error "electrical: [llength $violators] pins still over a limit and [llength $holds] hold endpoints under\
    $hold_floor ps after $rounds rounds"
}

# Keep the routing layers and derates of the route stage
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# Size or split the nets
remove_fillers
global_route -start_incremental
set_repair_cells
set_dont_use {HB*}
set changed [repair_electrical $violators 10 BUFx4_ASAP7_75t_L]
puts "electrical: round $round, [llength $changed] cells sized or added"
set delays [repair_hold_endpoints $holds hold_delay_${tag}$round]
lappend changed {*}$delays
puts "electrical: round $round, [llength $delays] delay cells for hold"

# Legalize the changed cells only
legalize_changed $changed $changed

# Destroy the wires of the changed cells' nets
set touched {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "electrical: round $round, [dict size $touched] nets rerouted"

# Route the touched nets and refill the rows
global_route -end_incremental -congestion_report_file [reports_folder]/${tag}${round}_congestion.rpt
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
detailed_route -output_drc [reports_folder]/${tag}${round}_drc.rpt \
  -output_maze $pnr/${tag}${round}_maze.log \
  -droute_end_iter 64 \
  -verbose 1
check_antennas

write_db $pnr/$tag$round.odb
