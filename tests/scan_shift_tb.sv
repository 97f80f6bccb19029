// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int ALTERNATING = 48;
  localparam int WALKING = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic s_part_tready;
  logic m_grid_tvalid;
  logic [255:0] m_grid_tdata;
  logic m_grid_tlast;
  logic [8:0] m_grid_tuser;
  logic cfg_phase;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  chalk_csu dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_part_tvalid(1'b0),
    .s_part_tready(s_part_tready),
    .s_part_tdata(128'd0),
    .s_part_tlast(1'b0),
    .m_grid_tvalid(m_grid_tvalid),
    .m_grid_tready(1'b0),
    .m_grid_tdata(m_grid_tdata),
    .m_grid_tlast(m_grid_tlast),
    .m_grid_tuser(m_grid_tuser),
    .cfg_rst_n(1'b1),
    .cfg_phase(cfg_phase),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(8'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(8'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock at 200 MHz
  always #2.5 clk = ~clk;

  int lengths [CHAINS];
  int inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_known [CHAINS];
  logic [15:0] stimulus [];
  int cycles;

  initial begin
    int handle;
    int chain;
    int status;
    string path;
    logic [15:0] random;
    logic [15:0] word;
    logic [15:0] expected;
    bit failed;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: error: needs +chains=FILE and +cycles=N");
      $display("scan_shift: RESULT FAIL");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan_shift: error: cannot open %s", path);
      $display("scan_shift: RESULT FAIL");
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      status = $fscanf(handle, "%d %d %d\n", chain, lengths[index], inverted[index]);
      if (status != 3 || chain != index) begin
        $display("scan_shift: error: line %0d of %s cannot be read", index + 1, path);
        $display("scan_shift: RESULT FAIL");
        $finish;
      end
      first_mismatch[index] = -1;
      first_known[index] = -1;
    end
    $fclose(handle);

    // Build alternating, walking-one and pseudo-random patterns
    stimulus = new[cycles];
    random = 16'hace1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle < ALTERNATING) begin
          word[index] = (cycle + index) % 2;
        end else if (cycle < ALTERNATING + WALKING) begin
          word[index] = ((cycle - ALTERNATING) % CHAINS) == index;
        end else begin
          word[index] = random[index];
        end
      end
      stimulus[cycle] = word;
      random = {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]} ^ {cycle[3:0], 12'd0};
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift, comparing each output with the input one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (first_known[index] < 0 && !$isunknown(scan_out[index])) begin
          first_known[index] = cycle;
        end
        if (cycle >= lengths[index]) begin
          compared[index]++;
          expected = stimulus[cycle - lengths[index]];
          if (scan_out[index] !== (expected[index] ^ inverted[index][0])) begin
            mismatches[index]++;
            if (first_mismatch[index] < 0) begin
              first_mismatch[index] = cycle;
            end
          end
        end
      end
      scan_in = stimulus[cycle];
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    failed = 1'b0;
    $display("");
    $display("scan_shift: %5s %7s %9s %9s %10s %14s %11s", "chain", "length", "inverted", "compared", "mismatches",
             "first mismatch", "first known");
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan_shift: %5d %7d %9d %9d %10d %14d %11d", index, lengths[index], inverted[index],
               compared[index], mismatches[index], first_mismatch[index], first_known[index]);
      if (mismatches[index] != 0 || compared[index] == 0 || first_known[index] != lengths[index]) begin
        failed = 1'b1;
      end
    end
    $display("");
    $display("scan_shift: RESULT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
