// Unknown outputs after reset

`timescale 1ns/1ps

module x_after_reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int PHASE_TIMEOUT = 40;
  localparam int RESPONSE_TIMEOUT = 40;
  localparam int PARTICLES = 4;
  localparam int PLANE_BEATS = 128;
  localparam int FLUSH_PLANES = 4;
  localparam int STREAM_TIMEOUT = 6000;
  localparam int IDLE_CYCLES = 32;
  localparam int OUTPUTS = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'bx;
  logic s_part_tvalid = 1'b0;
  logic s_part_tready;
  logic [127:0] s_part_tdata = '0;
  logic s_part_tlast = 1'b0;
  logic m_grid_tvalid;
  logic m_grid_tready = 1'b1;
  logic [255:0] m_grid_tdata;
  logic m_grid_tlast;
  logic [8:0] m_grid_tuser;
  logic cfg_phase;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  chalk_csu dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_part_tvalid(s_part_tvalid),
    .s_part_tready(s_part_tready),
    .s_part_tdata(s_part_tdata),
    .s_part_tlast(s_part_tlast),
    .m_grid_tvalid(m_grid_tvalid),
    .m_grid_tready(m_grid_tready),
    .m_grid_tdata(m_grid_tdata),
    .m_grid_tlast(m_grid_tlast),
    .m_grid_tuser(m_grid_tuser),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // Outputs are sampled and inputs driven on the falling edge, away from every register edge.
  int cycle = 0;
  bit core_checked = 1'b0;
  bit config_checked = 1'b0;
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  string output_names [OUTPUTS] = '{"s_part_tready", "m_grid_tvalid", "m_grid_tlast", "m_grid_tuser", "cfg_phase",
                               "m_grid_tdata", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                               "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "s_axil_rdata"};
  bit watched [OUTPUTS];
  int errors = 0;
  int beats = 0;
  int planes = 0;
  int early_unknown = 0;
  bit early_taken = 1'b0;

  task automatic note_unknown(int index, bit unknown);
    watched[index] = 1'b1;
    if (unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
        $display("x_after_reset: cycle %0d: %s is unknown", cycle, output_names[index]);
      end
      unknown_cycles[index]++;
      errors++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (core_checked) begin
      note_unknown(0, $isunknown(s_part_tready));
      note_unknown(1, $isunknown(m_grid_tvalid));
      note_unknown(2, $isunknown(m_grid_tlast));
      note_unknown(3, $isunknown(m_grid_tuser));
      note_unknown(4, $isunknown(cfg_phase));
      note_unknown(5, $isunknown(m_grid_tdata));
    end
    if (config_checked) begin
      note_unknown(6, $isunknown(s_axil_awready));
      note_unknown(7, $isunknown(s_axil_wready));
      note_unknown(8, $isunknown(s_axil_bvalid));
      note_unknown(9, $isunknown(s_axil_bresp));
      note_unknown(10, $isunknown(s_axil_arready));
      note_unknown(11, $isunknown(s_axil_rvalid));
      note_unknown(12, $isunknown(s_axil_rresp));
      note_unknown(13, $isunknown(s_axil_rdata));
    end
    if (core_checked && planes < FLUSH_PLANES && m_grid_tvalid !== 1'b0 &&
        ($isunknown(m_grid_tvalid) || $isunknown(m_grid_tdata) || $isunknown(m_grid_tuser))) begin
      early_unknown++;
    end
    if (m_grid_tvalid === 1'b1 && m_grid_tready) begin
      beats++;
      if (m_grid_tlast === 1'b1) begin
        planes++;
      end
    end
  end

  // Wait for a config clock edge, the clk edge after a cycle with cfg_phase high
  task automatic wait_config_edge();
    int waited = 0;
    @(negedge clk);
    while (cfg_phase !== 1'b1) begin
      waited++;
      if (waited > PHASE_TIMEOUT) begin
        $display("x_after_reset: error: cfg_phase did not rise within %0d cycles", PHASE_TIMEOUT);
        finish_run(0);
      end
      @(negedge clk);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      wait_config_edge();
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < RESPONSE_TIMEOUT);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && waited < RESPONSE_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (waited >= RESPONSE_TIMEOUT) begin
      $display("x_after_reset: error: no write response at 0x%02h", address);
      finish_run(0);
    end
    $display("x_after_reset: cycle %0d: wrote 0x%08h at 0x%02h, bresp %b", cycle, data, address, s_axil_bresp);
  endtask

  task automatic read_register(input logic [7:0] address);
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      wait_config_edge();
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < RESPONSE_TIMEOUT);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < RESPONSE_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (waited >= RESPONSE_TIMEOUT) begin
      $display("x_after_reset: error: no read response at 0x%02h", address);
      finish_run(0);
    end
    $display("x_after_reset: cycle %0d: read 0x%08h at 0x%02h, rresp %b", cycle, s_axil_rdata, address, s_axil_rresp);
  endtask

  task automatic send_particle(input int index, input bit last);
    int waited = 0;
    s_part_tdata = '0;
    s_part_tdata[16:0] = 17'(20'h1800 + index * 20'h0345);
    s_part_tdata[48:32] = 17'(20'h2a00 + index * 20'h0211);
    s_part_tdata[83:64] = 20'h0a800;
    s_part_tdata[111:96] = 16'(16'sd1200 - index * 16'sd700);
    s_part_tlast = last;
    s_part_tvalid = 1'b1;
    while (s_part_tready !== 1'b1 && waited < STREAM_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    s_part_tvalid = 1'b0;
    s_part_tlast = 1'b0;
    if (waited >= STREAM_TIMEOUT) begin
      $display("x_after_reset: error: particle %0d not accepted", index);
      finish_run(0);
    end
  endtask

  task automatic finish_run(input bit complete);
    $display("");
    $display("x_after_reset: %-16s %14s %14s", "output", "unknown cycles", "first unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!watched[index]) begin
        $display("x_after_reset: %-16s %14s %14s", output_names[index], "not reached", "-");
      end else if (unknown_cycles[index] == 0) begin
        $display("x_after_reset: %-16s %14d %14s", output_names[index], 0, "-");
      end else begin
        $display("x_after_reset: %-16s %14d %14d", output_names[index], unknown_cycles[index], first_unknown[index]);
      end
    end
    $display("");
    $display("x_after_reset: %0d grid beats, %0d planes, %0d cycles", beats, planes, cycle);
    if (early_unknown > 0) begin
      $display("x_after_reset: error: %0d cycles of the early frame with unknown tvalid, tdata or tuser",
               early_unknown);
    end
    if (complete && errors == 0) begin
      $display("x_after_reset: RESULT PASS");
    end else if (complete) begin
      $display("x_after_reset: RESULT FAIL (%0d unknown samples)", errors);
    end else begin
      $display("x_after_reset: RESULT FAIL (%0d unknown samples, traffic incomplete)", errors);
    end
    $finish;
  endtask

  initial begin
    int waited;

    // Hold both resets
    // cfg_rst_n settles only after the first clk edge. The unknown divider at time zero lets one unknown edge
    // through on cfg_clk, and a known reset level there would clear the config registers, which real power-up
    // does not do.
    @(negedge clk);
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    core_checked = 1'b1;
    rst_n = 1'b1;
    $display("x_after_reset: cycle %0d: rst_n released", cycle);

    // Offer a one-particle frame from the first cycle, before the origin registers were ever written
    fork
      begin
        send_particle(PARTICLES, 1'b1);
        early_taken = 1'b1;
        $display("x_after_reset: cycle %0d: early particle accepted", cycle);
      end
    join_none

    // Keep cfg_rst_n low for two config clock edges
    wait_config_edge();
    wait_config_edge();
    @(negedge clk);
    config_checked = 1'b1;
    cfg_rst_n = 1'b1;
    $display("x_after_reset: cycle %0d: cfg_rst_n released", cycle);

    // Stream the early frame
    waited = 0;
    while (!(early_taken && planes >= FLUSH_PLANES) && waited < STREAM_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    $display("x_after_reset: cycle %0d: %0d planes of the early frame streamed, %0d cycles with unknown grid outputs",
             cycle, planes, early_unknown);

    // Touch the registers
    write_register(8'h10, 32'h0000_0000);
    read_register(8'h04);
    read_register(8'h24);

    // Send one short frame
    for (int index = 0; index < PARTICLES; index++) begin
      send_particle(index, index == PARTICLES - 1);
    end
    $display("x_after_reset: cycle %0d: %0d particles accepted", cycle, PARTICLES);

    // Wait for the flush to stream out
    waited = 0;
    while (planes < 2 * FLUSH_PLANES && waited < STREAM_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    $display("x_after_reset: cycle %0d: %0d planes streamed", cycle, planes);
    read_register(8'h14);
    repeat (IDLE_CYCLES) @(negedge clk);
    finish_run(planes >= 2 * FLUSH_PLANES && beats == planes * PLANE_BEATS && early_taken);
  end

endmodule
