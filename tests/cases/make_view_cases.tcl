# A tiny block for the views check, built the way flow/finish.tcl leaves the final one
#
#   BUILD=DIR CORNERS="ss ff" FUNC_SDC=... SHIFT_SDC=... openroad -exit tests/cases/make_view_cases.tcl
#
# It writes DIR/pnr/6_final.odb, DIR/pnr/6_final_abstract.lef, and in DIR/pnr/views the SPEF of each corner (from a
# placement estimate) and the functional hand-off SDC, so that flow/lef_abstract.py and flow/views.tcl make the rest
# of the views from it as from the real block. The block has a port of every interface group, a divided
# configuration clock behind an ICG named like the real divider's, one scan chain, and M8 and M9 straps, so the
# project's own SDCs read on it.

source flow/corners.tcl
set pnr $::env(BUILD)/pnr
set views $pnr/views
file mkdir $views
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

# The netlist
set netlist $pnr/chalk_csu_case.v
set handle [open $netlist w]
puts $handle {module chalk_csu (clk, rst_n, cfg_rst_n, scan_en, scan_in, scan_out, s_part_tvalid, s_part_tdata,
  s_part_tready, m_grid_tready, m_grid_tvalid, m_grid_tdata, s_axil_awvalid, s_axil_awready, cfg_phase);
  input clk, rst_n, cfg_rst_n, scan_en, s_part_tvalid, m_grid_tready, s_axil_awvalid;
  input [0:0] scan_in;
  input [1:0] s_part_tdata;
  output s_part_tready, m_grid_tvalid, s_axil_awready, cfg_phase;
  output [0:0] scan_out;
  output [1:0] m_grid_tdata;
  wire cfg_clk, phase_n, valid_d, data0_d, data1_d, ready_n, valid_n, data0_n, data1_n, strobe_d, strobe_n;
  wire chain0, chain1, chain2, chain3, chain4;
  SDFHx1_ASAP7_75t_L phase_reg (.CLK(clk), .D(phase_n), .SE(scan_en), .SI(scan_in[0]), .QN(phase_n));
  ICGx1_ASAP7_75t_L \u_divider.u_gate.u_cell  (.CLK(clk), .ENA(phase_n), .SE(scan_en), .GCLK(cfg_clk));
  AND2x2_ASAP7_75t_L valid_and (.A(s_part_tvalid), .B(rst_n), .Y(valid_d));
  AND2x2_ASAP7_75t_L data0_and (.A(s_part_tdata[0]), .B(m_grid_tready), .Y(data0_d));
  AND2x2_ASAP7_75t_L data1_and (.A(s_part_tdata[1]), .B(rst_n), .Y(data1_d));
  SDFHx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid_d), .SE(scan_en), .SI(phase_n), .QN(valid_n));
  SDFHx1_ASAP7_75t_L data0_reg (.CLK(clk), .D(data0_d), .SE(scan_en), .SI(valid_n), .QN(data0_n));
  SDFHx1_ASAP7_75t_L data1_reg (.CLK(clk), .D(data1_d), .SE(scan_en), .SI(data0_n), .QN(data1_n));
  SDFHx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(m_grid_tready), .SE(scan_en), .SI(data1_n), .QN(ready_n));
  AND2x2_ASAP7_75t_L strobe_and (.A(s_axil_awvalid), .B(cfg_rst_n), .Y(strobe_d));
  SDFHx1_ASAP7_75t_L strobe_reg (.CLK(cfg_clk), .D(strobe_d), .SE(scan_en), .SI(ready_n), .QN(strobe_n));
  INVx2_ASAP7_75t_L ready_out (.A(ready_n), .Y(s_part_tready));
  INVx2_ASAP7_75t_L valid_out (.A(valid_n), .Y(m_grid_tvalid));
  INVx2_ASAP7_75t_L data0_out (.A(data0_n), .Y(m_grid_tdata[0]));
  INVx2_ASAP7_75t_L data1_out (.A(data1_n), .Y(m_grid_tdata[1]));
  INVx2_ASAP7_75t_L strobe_out (.A(strobe_n), .Y(s_axil_awready));
  INVx2_ASAP7_75t_L phase_out (.A(phase_n), .Y(cfg_phase));
  INVx2_ASAP7_75t_L scan_out_inv (.A(strobe_n), .Y(scan_out[0]));
endmodule}
close $handle
read_verilog $netlist
link_design chalk_csu

# Floorplan, pins and cells
initialize_floorplan -site asap7sc7p5t -die_area {0 0 43.2 43.2} -core_area {2.16 2.16 41.04 41.04}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setLocation [ord::microns_to_dbu 20.0] [ord::microns_to_dbu 20.0]
  $inst setPlacementStatus PLACED
}
detailed_placement

# Supplies, with the block's M8 and M9 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 5.4
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9}
pdngen
write_db $pnr/6_final.odb

# Parasitics of each corner, and the functional constraints as finish.tcl writes them
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $views/chalk_csu.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_abstract_lef -bloat_occupied_layers $pnr/6_final_abstract.lef
write_sdc -no_timestamp $views/chalk_csu_func.sdc
puts "make_view_cases: wrote $pnr/6_final.odb, its raw abstract, SPEF and functional constraints"
