# Chalk-CSU detailed placement: port buffers, the scan enable tree, repair and legalization

# run the stage on one thread
# The legalized database repeats on equal input. The flop mirroring runs after it in a session of its own
# (flow/mirror_place.tcl), because in this session it flipped other flops now and then, on eight threads and on one.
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
check_placement -verbose
write_db $::env(BUILD)/pnr/3_6_legal.odb
