# Chalk-CSU timing views

# One corner is loaded per session, since with several the fast view takes the slow clock-to-output.
source flow/corners.tcl
set pnr $::env(BUILD)/pnr
set views $pnr/views
set corner [lindex $corners 0]
read_db $pnr/6_final.odb
read_spef $views/chalk_csu_$corner.spef
set ::clock_tree_built 1

# Write the shift constraints as placed
if {$::env(MODE) eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
  write_sdc -no_timestamp $views/chalk_csu_shift.sdc
  exit
}

# Report the functional timing and the tree at this corner alone, as sign-off times them
# With both corners in one session the divided clock takes the slow corner's latency at the fast corner too.
if {$::env(MODE) eq "report"} {
  source flow/report.tcl
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  report_stage 6_final_$corner
  report_clock_tree_stage 6_final_$corner
  exit
}

# Drop the port drivers from the functional constraints
# A model built with them counts the clock port's driver into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Write the model with the insertion delay inside it
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name chalk_csu_$corner -cell_name chalk_csu $views/chalk_csu_$corner.lib
