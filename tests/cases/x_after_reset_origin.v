// Reset model that latches an unreset origin

module chalk_csu (clk, rst_n, s_part_tvalid, s_part_tready, s_part_tdata, s_part_tlast, m_grid_tvalid, m_grid_tready,
  m_grid_tdata, m_grid_tlast, m_grid_tuser, cfg_rst_n, cfg_phase, s_axil_awvalid, s_axil_awready, s_axil_awaddr,
  s_axil_wvalid, s_axil_wready, s_axil_wdata, s_axil_wstrb, s_axil_bvalid, s_axil_bready, s_axil_bresp,
  s_axil_arvalid, s_axil_arready, s_axil_araddr, s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp,
  scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input s_part_tvalid;
  output s_part_tready;
  input [127:0] s_part_tdata;
  input s_part_tlast;
  output m_grid_tvalid;
  input m_grid_tready;
  output [255:0] m_grid_tdata;
  output m_grid_tlast;
  output [8:0] m_grid_tuser;
  input cfg_rst_n;
  output cfg_phase;
  input s_axil_awvalid;
  output s_axil_awready;
  input [7:0] s_axil_awaddr;
  input s_axil_wvalid;
  output s_axil_wready;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  output s_axil_bvalid;
  input s_axil_bready;
  output [1:0] s_axil_bresp;
  input s_axil_arvalid;
  output s_axil_arready;
  input [7:0] s_axil_araddr;
  output s_axil_rvalid;
  input s_axil_rready;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  reg core_reset_n;
  reg config_reset_n;
  reg phase;
  reg streaming;
  reg [6:0] beat;
  reg [1:0] plane;
  reg grid_valid;
  reg grid_last;
  reg [5:0] origin;
  reg [5:0] frame_origin;
  reg bvalid;
  reg [1:0] bresp;
  reg rvalid;
  reg [31:0] rdata;

  // Core reset, divider phase and config reset
  always @(posedge clk) begin
    core_reset_n <= rst_n;
    phase <= core_reset_n ? ~phase : 1'b0;
    if (phase) begin
      config_reset_n <= cfg_rst_n;
    end
  end

  // Stream four planes after the last particle
  always @(posedge clk) begin
    if (!core_reset_n) begin
      streaming <= 1'b0;
      beat <= 7'd0;
      plane <= 2'd0;
      grid_valid <= 1'b0;
      grid_last <= 1'b0;
    end else begin
      grid_valid <= streaming;
      grid_last <= streaming && beat == 7'd127;
      if (s_part_tvalid && s_part_tready && s_part_tlast) begin
        streaming <= 1'b1;
        frame_origin <= origin;
      end
      if (streaming) begin
        beat <= beat + 7'd1;
        if (beat == 7'd127) begin
          plane <= plane + 2'd1;
          if (plane == 2'd3) begin
            streaming <= 1'b0;
          end
        end
      end
    end
  end

  // Answer register accesses on config clock edges
  always @(posedge clk) begin
    if (phase) begin
      if (!config_reset_n) begin
        origin <= 6'd0;
        bvalid <= 1'b0;
        bresp <= 2'b00;
        rvalid <= 1'b0;
        rdata <= 32'd0;
      end else begin
        if (s_axil_awvalid && s_axil_wvalid && !bvalid) begin
          origin <= s_axil_wdata[5:0];
          bvalid <= 1'b1;
          bresp <= 2'b00;
        end else if (s_axil_bready) begin
          bvalid <= 1'b0;
        end
        if (s_axil_arvalid && !rvalid) begin
          rvalid <= 1'b1;
          rdata <= {24'd0, s_axil_araddr};
        end else if (s_axil_rready) begin
          rvalid <= 1'b0;
          rdata <= 32'd0;
        end
      end
    end
  end

  assign s_part_tready = core_reset_n && !streaming;
  assign m_grid_tvalid = grid_valid;
  assign m_grid_tdata = 256'd0;
  assign m_grid_tlast = grid_last;
  assign m_grid_tuser = grid_valid ? {1'b0, frame_origin, plane} : 9'd0;
  assign cfg_phase = phase;
  assign s_axil_awready = config_reset_n && !bvalid;
  assign s_axil_wready = config_reset_n && !bvalid;
  assign s_axil_bvalid = bvalid;
  assign s_axil_bresp = bresp;
  assign s_axil_arready = config_reset_n && !rvalid;
  assign s_axil_rvalid = rvalid;
  assign s_axil_rdata = rdata;
  assign s_axil_rresp = 2'b00;
  assign scan_out = 16'd0;

endmodule
