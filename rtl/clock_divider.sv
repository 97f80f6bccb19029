// Configuration clock divider

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_phase
);

  logic phase;
  logic running;

  // Toggle the gate enable every core cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Close the gate from the first cycle of the registered reset
  assign running = phase & rst_n;

  clock_gate u_gate (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  assign cfg_phase = running;

endmodule
