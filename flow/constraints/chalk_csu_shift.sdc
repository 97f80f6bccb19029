# Chalk-CSU scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Config clock follows the core clock, because scan_en holds the divider's gate open
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *divider*]
if {[llength $divider_gate] != 1} {
  error "found [llength $divider_gate] clock gates in the clock divider, expected one"
}
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 \
  [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan_en is left free, so that its paths to every scan enable and every clock gate's test enable are timed here.
# It changes only in shift-rate cycles, also before and after the at-speed capture pulses.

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

# Scan and core ports
set core_in [get_ports -filter "direction == input" {s_part_* m_grid_* rst_n scan_en scan_in*}]
set core_out [get_ports -filter "direction == output" {s_part_* m_grid_* cfg_phase scan_out*}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Config port and its reset
set config_in [get_ports -filter "direction == input" {s_axil_* cfg_rst_n}]
set config_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$config -max 2000 $config_in
set_input_delay {*}$config -min 0 $config_in
set_output_delay {*}$config -max 2000 $config_out
set_output_delay {*}$config -min 0 $config_out
