# Chalk-CSU timing views

# One corner is loaded per session, since with several the fast view takes the slow clock-to-output.
source flow/corners.tcl
source flow/port_slacks.tcl
set pnr $::env(BUILD)/pnr
set views $pnr/views
set mode $::env(MODE)
if {$mode ni {func shift report shift_report sdc}} {
  error "views: unknown MODE $mode"
}
if {$mode ne "sdc" && [llength $corners] != 1} {
  error "views: MODE=$mode takes one corner, not $corners"
}
set corner [lindex $corners 0]
read_db $pnr/6_final.odb
foreach each $corners {
  read_spef -corner $each $views/chalk_csu_$each.spef
}
set ::clock_tree_built 1

# Write the shift constraints as placed, over both corners as the functional ones
if {$mode eq "sdc"} {
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/chalk_csu_shift.sdc
  exit
}

# Report the functional timing and the tree at this corner alone, as sign-off times them
# With both corners in one session the divided clock takes the slow corner's latency at the fast corner too.
if {$mode eq "report"} {
  source flow/report.tcl
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  report_stage 6_final_$corner
  report_clock_tree_stage 6_final_$corner
  write_port_slacks [reports_folder]/6_final_${corner}_ports.txt func $views/chalk_csu_func.sdc
  exit
}

# Report the boundary slacks of the shift mode at this corner
if {$mode eq "shift_report"} {
  source flow/report.tcl
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_port_slacks [reports_folder]/6_final_shift_${corner}_ports.txt shift $views/chalk_csu_shift.sdc
  exit
}

# Keep the port drivers, port delays and loads of the constraints aside
# A model built with drivers counts the clock port's driver into every arc, and its arcs time every port from the
# clock port itself, so the budgets play no part in it. The drivers and loads come back when the arcs are derated.
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
set drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::drivers $args
}
set loads {}
rename set_load sdc_set_load
proc set_load {args} {
  lappend ::loads $args
  sdc_set_load {*}$args
}
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]

# Time the divided clock's registers from the clock port
# write_timing_model makes arcs only for clocks defined on ports, and leaves out every port that only a generated
# clock on an inner pin reaches (the whole AXI4-Lite port). Without the generated clock, clk reaches those registers
# through the divider's gate with the same insertion, and the arcs count from its edges as they count from the divided
# clock's. The top's constraints say which edge captures.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    delete_generated_clock $clock
  }
}

set_propagated_clock [all_clocks]

# Write the model with the insertion delay inside it
set_clock_latency -source 0 [all_clocks]
set name [expr {$mode eq "func" ? "chalk_csu_$corner" : "chalk_csu_shift_$corner"}]
set raw $pnr/6_views_${name}_raw.lib
write_timing_model -library_name $name -cell_name chalk_csu $raw

# Put the block's derated boundary timing into the model's arcs
# write_timing_model leaves out the derates, so its arcs are nominal. Each port is timed here from or to the clock
# port with a zero budget, no uncertainty and the constraints' drivers, whose own delay to the port's loads comes off
# (the chip's drivers take their place): a setup or hold arc becomes the margin that the derated paths leave at the
# pins, and a clock-to-output table moves by the difference between the derated delay and the table at the load.
# The late arrival goes into the model and the early one into its min library (_min.lib, for read_liberty -min),
# since a Liberty arc has one delay. Both keep the same setup and hold arcs.
source flow/model_arcs.tcl
set margins [model_port_margins]
write_derated_model $raw $margins late $name $views/$name.lib
write_derated_model $raw $margins early ${name}_min $views/${name}_min.lib
