// Buffer bank SRAM

module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic bank_clk;

  // Clock the macro only in enabled cycles
  // The macro draws its clock power on every edge, enabled or not, and an idle cycle changes nothing in it.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(bank_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
