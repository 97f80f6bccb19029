# Chalk-CSU functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Config clock from the divider's gate, rising on every other core edge
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *divider*]
if {[llength $divider_gate] != 1} {
  error "found [llength $divider_gate] clock gates in the clock divider, expected one"
}
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Leave scan_en free when SCAN_EN_FREE is set, so that the flow repairs hold on the shift paths too
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Hold scan shift off, so that capture runs on the functional paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_grid_*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10% because its Liberty has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Particle stream
set particle_in [get_ports -filter "direction == input" s_part_*]
set_input_delay {*}$core -max 400 $particle_in
set_input_delay {*}$core -min 0 $particle_in
set_output_delay {*}$core -max 400 [get_ports s_part_tready]
set_output_delay {*}$core -min 0 [get_ports s_part_tready]

# Grid stream
set grid_out [get_ports -filter "direction == output" m_grid_*]
set_output_delay {*}$core -max 520 $grid_out
set_output_delay {*}$core -min 0 $grid_out
set_input_delay {*}$core -max 520 [get_ports m_grid_tready]
set_input_delay {*}$core -min 0 [get_ports m_grid_tready]

# Config port and its reset
set config_in [get_ports -filter "direction == input" {s_axil_* cfg_rst_n}]
set config_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$config -max 900 $config_in
set_input_delay {*}$config -min 0 $config_in
set_output_delay {*}$config -max 900 $config_out
set_output_delay {*}$config -min 0 $config_out

# Config phase and core reset
set_output_delay {*}$core -max 500 [get_ports cfg_phase]
set_output_delay {*}$core -min 0 [get_ports cfg_phase]
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
