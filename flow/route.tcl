# Chalk-CSU routing

source flow/corners.tcl
source flow/report.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
open_block $pnr/4_cts.odb
set_propagated_clock [all_clocks]

# Keep signals on M2 to M7 and the clock on M5 to M7
# M8 and M9 carry the power straps only.
set_routing_layers -signal M2-M7 -clock M5-M7

# Derate the lower layers, where pin access and the rails crowd the tracks
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# Route globally and map the congestion
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file [reports_folder]/5_congestion.rpt \
  -allow_congestion \
  -verbose
estimate_parasitics -global_routing
report_stage 5_global_route
report_clock_tree_stage 5_global_route

# Repair slew and load on the global routes
# Long nets from small drivers routed up to 50% above their placement estimate, so the design repair runs again
# on the global-route parasitics, with a margin. Timing is left to the tree stage and the ECO.
set_repair_cells
set_dont_use {HB*}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file [reports_folder]/5_global_repair_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_repair

# Repair antennas
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

# Fill the rows before detailed routing
# Decap cells carry M1 shapes of their own, so the router must see them rather than meet them in the GDS.
# Each flavour in the database needs fill of its own implant.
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

# Route in detail
detailed_route -output_drc [reports_folder]/5_route_drc.rpt \
  -output_maze $pnr/5_route_maze.log \
  -droute_end_iter 64 \
  -verbose 1
check_antennas

write_db $pnr/5_route.odb
