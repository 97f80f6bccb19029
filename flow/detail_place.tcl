# Chalk-CSU detailed placement

# run the stage on one thread
# optimize_mirroring flips another flop now and then on equal input when the repair before it ran on eight threads,
# though the legalized database is the same; on one thread the stage repeats (about 10 s longer).
set_thread_count 1

read_db $::env(BUILD)/pnr/3_5_stitched.odb
source flow/liberty.tcl
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

# buffer the ports, build the scan enable's tree and repair slew, load and fanout
# buffer_ports skips scan_en, which the functional constraints hold at 0. Its 16,900 loads get a tree of their own by
# location (scan_enable_tree.tcl): up to 24 loads within 30 um a leaf, four children a buffer above. The case is
# lifted for the repair only, which mends what the tree leaves.
buffer_ports
source flow/scan_enable_tree.tcl
scan_tree::build scan_en 24 30.0 BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# repair the scan enable's tree in the shift mode
# scan_en is timed only in the shift mode, at 5 ns from a 2 ns budget. The margin covers the routed wires, since no
# later stage repairs the shift mode's setup.
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC)
repair_timing -setup -setup_margin 300 -skip_pin_swap -skip_gate_cloning
report_checks -from [get_ports scan_en] -path_delay max -format end

# repair setup at SS
read_sdc $::env(FUNC_SDC)
repair_timing -setup -skip_pin_swap -skip_gate_cloning
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && ![string match TAPCELL* [$master getName]]} {
    incr placed
  }
}
puts "placed cells: $placed, without taps and SRAMs"
report_design_area
report_worst_slack -max
report_tns
set report $::env(BUILD)/pnr/3_place.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
puts "worst paths in $report"

write_db $::env(BUILD)/pnr/3_place.odb
