# Chalk-CSU finish

source flow/corners.tcl
source flow/report.tcl
set pnr $::env(BUILD)/pnr
set views $pnr/views
file mkdir $views
set ::clock_tree_built 1

# Finish the Release 1.1 ECO's database by default, or the one that FINISH_INPUT names
set input $pnr/5_eco.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set input $::env(FINISH_INPUT)
}
open_block $input
set_propagated_clock [all_clocks]

# Connect the supplies of every added cell
global_connect

# Write the database and the DEF before extraction, which drops the router's patches
write_db $pnr/6_final.odb
write_def $pnr/6_final.def

# Write the netlist without fill, decap and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match *WELLTAP [$master getType]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $pnr/6_final.v
file copy -force $pnr/6_final.v $views/chalk_csu.v

# Extract parasitics
# The platform has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $pnr/6_final.spef
foreach corner $corners {
  file copy -force $pnr/6_final.spef $views/chalk_csu_$corner.spef
  read_spef -corner $corner $pnr/6_final.spef
}
report_stage 6_final
report_clock_tree_stage 6_final

# Check slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > [reports_folder]/6_final_electrical.txt

# Write the abstract and the functional constraints
# flow/lef_abstract.py turns the raw abstract into views/chalk_csu.lef, with the M8 and M9 straps as supply pins and
# obstructions on M1 to M7 only. The constraints are written as read, with the reference pins resolved, so that
# they stand without the sign-off helper.
write_abstract_lef -bloat_occupied_layers $pnr/6_final_abstract.lef
write_sdc -no_timestamp $views/chalk_csu_func.sdc

# Write the netlist with supply pins for the chip's LVS, without fill, decap and taps as above
write_verilog -include_pwr_gnd -remove_cells $physical $views/chalk_csu_pwr.v
