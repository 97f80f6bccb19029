// Chalk-CSU charge spreading unit

module chalk_csu
  import chalk_csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_part_tvalid,
  output logic         s_part_tready,
  input  logic [127:0] s_part_tdata,
  input  logic         s_part_tlast,
  output logic         m_grid_tvalid,
  input  logic         m_grid_tready,
  output logic [255:0] m_grid_tdata,
  output logic         m_grid_tlast,
  output logic [8:0]   m_grid_tuser,
  input  logic         cfg_rst_n,
  output logic         cfg_phase,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic cfg_clk;
  logic core_rst_n;
  logic config_rst_n;

  // Particle path
  logic        config_ready;
  logic [16:0] origin_x;
  logic [16:0] origin_y;
  logic [19:0] origin_z;
  logic        part_valid;
  logic        part_ready;
  logic [4:0]  part_ix;
  logic [11:0] part_tx;
  logic [4:0]  part_iy;
  logic [11:0] part_ty;
  logic [7:0]  part_iz;
  logic [11:0] part_tz;
  logic [15:0] part_q;
  logic        part_last;
  logic        wt_valid;
  logic        wt_ready;
  logic [4:0]  wt_ix;
  logic [4:0]  wt_iy;
  logic [7:0]  wt_iz;
  logic [15:0] wt_q;
  logic        wt_last;
  logic [47:0] wt_wx;
  logic [47:0] wt_wy;
  logic [47:0] wt_wz;

  // Issue and broadcast
  logic [ROWS-1:0]    issue_valid;
  logic [3*ROWS-1:0]  issue_unit;
  logic [5*ROWS-1:0]  issue_y;
  logic [4:0]         issue_x;
  logic [15:0]        issue_q;
  logic [12*ROWS-1:0] issue_wz;
  logic [12*ROWS-1:0] issue_wy;
  logic [47:0]        issue_wx;
  logic               cmd_valid;
  logic [2:0]         cmd_unit;
  logic [5:0]         cmd_addr;
  logic [7:0]         cmd_plane;
  logic               cmd_frame_last;
  logic [ROWS-1:0]    row_valid;
  logic [3*ROWS-1:0]  row_unit;
  logic [5*ROWS-1:0]  row_y;
  logic [4:0]         row_x;
  logic [96*ROWS-1:0] row_product;
  logic               bcmd_valid;
  logic [2:0]         bcmd_unit;
  logic [5:0]         bcmd_addr;
  logic [7:0]         bcmd_plane;
  logic               bcmd_frame_last;

  // Retire gather
  logic [UNITS-1:0]     retire_valid;
  logic [512*UNITS-1:0] retire_data;
  logic [8*UNITS-1:0]   retire_plane;
  logic [UNITS-1:0]     retire_last;
  logic [UNITS-1:0]     retire_frame_last;
  logic                 pair_credit;

  // Status and events
  logic drop_pulse;
  logic auto_drop;
  logic hold;
  logic frame_open;
  logic flushing;
  logic particle_event;
  logic out_of_order_event;
  logic plane_event;
  logic frame_event;

  // Chains are stitched after placement
  assign scan_out = '0;

  reset_stage u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  clock_divider u_divider (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_phase(cfg_phase)
  );

  reset_stage u_config_reset (
    .clk(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .reset_out_n(config_rst_n)
  );

  particle_in u_particle_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_part_tvalid(s_part_tvalid),
    .s_part_tready(s_part_tready),
    .s_part_tdata(s_part_tdata),
    .s_part_tlast(s_part_tlast),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .origin_z(origin_z),
    .config_ready(config_ready),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_ix(part_ix),
    .part_tx(part_tx),
    .part_iy(part_iy),
    .part_ty(part_ty),
    .part_iz(part_iz),
    .part_tz(part_tz),
    .part_q(part_q),
    .part_last(part_last)
  );

  bspline_weights u_weights (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_ix(part_ix),
    .part_tx(part_tx),
    .part_iy(part_iy),
    .part_ty(part_ty),
    .part_iz(part_iz),
    .part_tz(part_tz),
    .part_q(part_q),
    .part_last(part_last),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_ix(wt_ix),
    .wt_iy(wt_iy),
    .wt_iz(wt_iz),
    .wt_q(wt_q),
    .wt_last(wt_last),
    .wt_wx(wt_wx),
    .wt_wy(wt_wy),
    .wt_wz(wt_wz)
  );

  plane_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_ix(wt_ix),
    .wt_iy(wt_iy),
    .wt_iz(wt_iz),
    .wt_q(wt_q),
    .wt_last(wt_last),
    .wt_wx(wt_wx),
    .wt_wy(wt_wy),
    .wt_wz(wt_wz),
    .issue_valid(issue_valid),
    .issue_unit(issue_unit),
    .issue_y(issue_y),
    .issue_x(issue_x),
    .issue_q(issue_q),
    .issue_wz(issue_wz),
    .issue_wy(issue_wy),
    .issue_wx(issue_wx),
    .cmd_valid(cmd_valid),
    .cmd_unit(cmd_unit),
    .cmd_addr(cmd_addr),
    .cmd_plane(cmd_plane),
    .cmd_frame_last(cmd_frame_last),
    .pair_credit(pair_credit),
    .drop_pulse(drop_pulse),
    .auto_drop(auto_drop),
    .hold(hold),
    .frame_open(frame_open),
    .flushing(flushing),
    .particle_event(particle_event),
    .out_of_order_event(out_of_order_event)
  );

  charge_products u_products (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_unit(issue_unit),
    .issue_y(issue_y),
    .issue_x(issue_x),
    .issue_q(issue_q),
    .issue_wz(issue_wz),
    .issue_wy(issue_wy),
    .issue_wx(issue_wx),
    .cmd_valid(cmd_valid),
    .cmd_unit(cmd_unit),
    .cmd_addr(cmd_addr),
    .cmd_plane(cmd_plane),
    .cmd_frame_last(cmd_frame_last),
    .row_valid(row_valid),
    .row_unit(row_unit),
    .row_y(row_y),
    .row_x(row_x),
    .row_product(row_product),
    .bcmd_valid(bcmd_valid),
    .bcmd_unit(bcmd_unit),
    .bcmd_addr(bcmd_addr),
    .bcmd_plane(bcmd_plane),
    .bcmd_frame_last(bcmd_frame_last)
  );

  plane_unit #(.ID(0)) u_unit0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_unit(row_unit),
    .row_y(row_y),
    .row_x(row_x),
    .row_product(row_product),
    .bcmd_valid(bcmd_valid),
    .bcmd_unit(bcmd_unit),
    .bcmd_addr(bcmd_addr),
    .bcmd_plane(bcmd_plane),
    .bcmd_frame_last(bcmd_frame_last),
    .retire_valid(retire_valid[0]),
    .retire_data(retire_data[0 +: 512]),
    .retire_plane(retire_plane[0 +: 8]),
    .retire_last(retire_last[0]),
    .retire_frame_last(retire_frame_last[0])
  );

  plane_unit #(.ID(1)) u_unit1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_unit(row_unit),
    .row_y(row_y),
    .row_x(row_x),
    .row_product(row_product),
    .bcmd_valid(bcmd_valid),
    .bcmd_unit(bcmd_unit),
    .bcmd_addr(bcmd_addr),
    .bcmd_plane(bcmd_plane),
    .bcmd_frame_last(bcmd_frame_last),
    .retire_valid(retire_valid[1]),
    .retire_data(retire_data[512 +: 512]),
    .retire_plane(retire_plane[8 +: 8]),
    .retire_last(retire_last[1]),
    .retire_frame_last(retire_frame_last[1])
  );

  plane_unit #(.ID(2)) u_unit2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_unit(row_unit),
    .row_y(row_y),
    .row_x(row_x),
    .row_product(row_product),
    .bcmd_valid(bcmd_valid),
    .bcmd_unit(bcmd_unit),
    .bcmd_addr(bcmd_addr),
    .bcmd_plane(bcmd_plane),
    .bcmd_frame_last(bcmd_frame_last),
    .retire_valid(retire_valid[2]),
    .retire_data(retire_data[1024 +: 512]),
    .retire_plane(retire_plane[16 +: 8]),
    .retire_last(retire_last[2]),
    .retire_frame_last(retire_frame_last[2])
  );

  plane_unit #(.ID(3)) u_unit3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_unit(row_unit),
    .row_y(row_y),
    .row_x(row_x),
    .row_product(row_product),
    .bcmd_valid(bcmd_valid),
    .bcmd_unit(bcmd_unit),
    .bcmd_addr(bcmd_addr),
    .bcmd_plane(bcmd_plane),
    .bcmd_frame_last(bcmd_frame_last),
    .retire_valid(retire_valid[3]),
    .retire_data(retire_data[1536 +: 512]),
    .retire_plane(retire_plane[24 +: 8]),
    .retire_last(retire_last[3]),
    .retire_frame_last(retire_frame_last[3])
  );

  plane_unit #(.ID(4)) u_unit4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_unit(row_unit),
    .row_y(row_y),
    .row_x(row_x),
    .row_product(row_product),
    .bcmd_valid(bcmd_valid),
    .bcmd_unit(bcmd_unit),
    .bcmd_addr(bcmd_addr),
    .bcmd_plane(bcmd_plane),
    .bcmd_frame_last(bcmd_frame_last),
    .retire_valid(retire_valid[4]),
    .retire_data(retire_data[2048 +: 512]),
    .retire_plane(retire_plane[32 +: 8]),
    .retire_last(retire_last[4]),
    .retire_frame_last(retire_frame_last[4])
  );

  grid_out u_grid_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .retire_valid(retire_valid),
    .retire_data(retire_data),
    .retire_plane(retire_plane),
    .retire_last(retire_last),
    .retire_frame_last(retire_frame_last),
    .m_grid_tvalid(m_grid_tvalid),
    .m_grid_tready(m_grid_tready),
    .m_grid_tdata(m_grid_tdata),
    .m_grid_tlast(m_grid_tlast),
    .m_grid_tuser(m_grid_tuser),
    .pair_credit(pair_credit),
    .plane_event(plane_event),
    .frame_event(frame_event)
  );

  csr_axil u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(config_rst_n),
    .cfg_rst_in_n(cfg_rst_n),
    .cfg_edge(cfg_phase),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .origin_z(origin_z),
    .drop_pulse(drop_pulse),
    .auto_drop(auto_drop),
    .config_ready(config_ready),
    .hold(hold),
    .frame_open(frame_open),
    .flushing(flushing),
    .particle_event(particle_event),
    .out_of_order_event(out_of_order_event),
    .plane_event(plane_event),
    .frame_event(frame_event)
  );

endmodule
