// Charge products

module charge_products
  import chalk_csu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [ROWS-1:0]     issue_valid,
  input  logic [3*ROWS-1:0]   issue_unit,
  input  logic [5*ROWS-1:0]   issue_y,
  input  logic [4:0]          issue_x,
  input  logic [15:0]         issue_q,
  input  logic [12*ROWS-1:0]  issue_wz,
  input  logic [12*ROWS-1:0]  issue_wy,
  input  logic [47:0]         issue_wx,
  input  logic                cmd_valid,
  input  logic [2:0]          cmd_unit,
  input  logic [5:0]          cmd_addr,
  input  logic [7:0]          cmd_plane,
  input  logic                cmd_frame_last,
  output logic [ROWS-1:0]     row_valid,
  output logic [3*ROWS-1:0]   row_unit,
  output logic [5*ROWS-1:0]   row_y,
  output logic [4:0]          row_x,
  output logic [96*ROWS-1:0]  row_product,
  output logic                bcmd_valid,
  output logic [2:0]          bcmd_unit,
  output logic [5:0]          bcmd_addr,
  output logic [7:0]          bcmd_plane,
  output logic                bcmd_frame_last
);

  typedef struct packed {
    logic [2:0] unit;
    logic [5:0] addr;
    logic [7:0] plane;
    logic       frame_last;
  } command_t;

  command_t                   command_in;
  command_t                   command_stage [PRODUCT_LATENCY];
  command_t                   command_out;
  logic [PRODUCT_LATENCY-1:0] command_valid;

  logic [ROWS-1:0] charge_partial_valid;
  logic [ROWS-1:0] charge_valid;
  logic [ROWS-1:0] row_partial_valid;
  logic [ROWS-1:0] row_charge_valid;
  logic [ROWS-1:0] point_partial_valid;

  // Command sideband, same depth as the rows
  assign command_in.unit = cmd_unit;
  assign command_in.addr = cmd_addr;
  assign command_in.plane = cmd_plane;
  assign command_in.frame_last = cmd_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
    end else begin
      command_valid <= {command_valid[PRODUCT_LATENCY-2:0], cmd_valid};
    end
  end

  always_ff @(posedge clk) begin
    command_stage[0] <= command_in;
    for (int stage = 1; stage < PRODUCT_LATENCY; stage++) begin
      command_stage[stage] <= command_stage[stage - 1];
    end
  end

  assign command_out = command_stage[PRODUCT_LATENCY - 1];
  assign bcmd_valid = command_valid[PRODUCT_LATENCY - 1];
  assign bcmd_unit = command_out.unit;
  assign bcmd_addr = command_out.addr;
  assign bcmd_plane = command_out.plane;
  assign bcmd_frame_last = command_out.frame_last;

  // Row valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_partial_valid <= '0;
      charge_valid <= '0;
      row_partial_valid <= '0;
      row_charge_valid <= '0;
      point_partial_valid <= '0;
      row_valid <= '0;
    end else begin
      charge_partial_valid <= issue_valid;
      charge_valid <= charge_partial_valid;
      row_partial_valid <= charge_valid;
      row_charge_valid <= row_partial_valid;
      point_partial_valid <= row_charge_valid;
      row_valid <= point_partial_valid;
    end
  end

  // Shared x and wx, gated on any lane
  logic        shared_clock_1;
  logic        shared_clock_2;
  logic        shared_clock_3;
  logic        shared_clock_4;
  logic        shared_clock_5;
  logic        shared_clock_6;
  logic [4:0]  x_1;
  logic [4:0]  x_2;
  logic [4:0]  x_3;
  logic [4:0]  x_4;
  logic [4:0]  x_5;
  logic [47:0] wx_1;
  logic [47:0] wx_2;
  logic [47:0] wx_3;
  logic [47:0] wx_4;

  clock_gate u_gate_shared_1 (.clk(clk), .enable(|issue_valid), .test_enable(scan_en), .gated_clk(shared_clock_1));
  clock_gate u_gate_shared_2 (.clk(clk), .enable(|charge_partial_valid), .test_enable(scan_en), .gated_clk(shared_clock_2));
  clock_gate u_gate_shared_3 (.clk(clk), .enable(|charge_valid), .test_enable(scan_en), .gated_clk(shared_clock_3));
  clock_gate u_gate_shared_4 (.clk(clk), .enable(|row_partial_valid), .test_enable(scan_en), .gated_clk(shared_clock_4));
  clock_gate u_gate_shared_5 (.clk(clk), .enable(|row_charge_valid), .test_enable(scan_en), .gated_clk(shared_clock_5));
  clock_gate u_gate_shared_6 (.clk(clk), .enable(|point_partial_valid), .test_enable(scan_en), .gated_clk(shared_clock_6));

  always_ff @(posedge shared_clock_1) begin
    x_1 <= issue_x;
    wx_1 <= issue_wx;
  end

  always_ff @(posedge shared_clock_2) begin
    x_2 <= x_1;
    wx_2 <= wx_1;
  end

  always_ff @(posedge shared_clock_3) begin
    x_3 <= x_2;
    wx_3 <= wx_2;
  end

  always_ff @(posedge shared_clock_4) begin
    x_4 <= x_3;
    wx_4 <= wx_3;
  end

  always_ff @(posedge shared_clock_5) begin
    x_5 <= x_4;
  end

  always_ff @(posedge shared_clock_6) begin
    row_x <= x_5;
  end

  // Product lanes
  for (genvar lane = 0; lane < ROWS; lane++) begin : gen_lane
    logic               clock_1;
    logic               clock_2;
    logic               clock_3;
    logic               clock_4;
    logic               clock_5;
    logic               clock_6;
    logic [2:0]         unit_1;
    logic [2:0]         unit_2;
    logic [2:0]         unit_3;
    logic [2:0]         unit_4;
    logic [2:0]         unit_5;
    logic [2:0]         unit_6;
    logic [4:0]         y_1;
    logic [4:0]         y_2;
    logic [4:0]         y_3;
    logic [4:0]         y_4;
    logic [4:0]         y_5;
    logic [4:0]         y_6;
    logic [11:0]        wz;
    logic [11:0]        wy_1;
    logic [11:0]        wy_2;
    logic signed [15:0] q;
    logic signed [19:0] charge_low;
    logic signed [19:0] charge_middle;
    logic signed [19:0] charge_high;
    logic signed [23:0] charge;
    logic signed [27:0] row_low;
    logic signed [27:0] row_middle;
    logic signed [27:0] row_high;
    logic signed [23:0] row_charge;
    logic signed [27:0] point_low [4];
    logic signed [27:0] point_middle [4];
    logic signed [27:0] point_high [4];
    logic [95:0]        product;

    clock_gate u_gate_1 (.clk(clk), .enable(issue_valid[lane]), .test_enable(scan_en), .gated_clk(clock_1));
    clock_gate u_gate_2 (.clk(clk), .enable(charge_partial_valid[lane]), .test_enable(scan_en), .gated_clk(clock_2));
    clock_gate u_gate_3 (.clk(clk), .enable(charge_valid[lane]), .test_enable(scan_en), .gated_clk(clock_3));
    clock_gate u_gate_4 (.clk(clk), .enable(row_partial_valid[lane]), .test_enable(scan_en), .gated_clk(clock_4));
    clock_gate u_gate_5 (.clk(clk), .enable(row_charge_valid[lane]), .test_enable(scan_en), .gated_clk(clock_5));
    clock_gate u_gate_6 (.clk(clk), .enable(point_partial_valid[lane]), .test_enable(scan_en), .gated_clk(clock_6));

    assign q = issue_q;
    assign wz = issue_wz[12*lane +: 12];

    // Charge times wz, partial products
    always_ff @(posedge clock_1) begin
      unit_1 <= issue_unit[3*lane +: 3];
      y_1 <= issue_y[5*lane +: 5];
      wy_1 <= issue_wy[12*lane +: 12];
      charge_low <= q * $signed({1'b0, wz[3:0]});
      charge_middle <= q * $signed({1'b0, wz[7:4]});
      charge_high <= q * $signed({1'b0, wz[11:8]});
    end

    // Charge times wz, sum and truncate
    always_ff @(posedge clock_2) begin
      unit_2 <= unit_1;
      y_2 <= y_1;
      wy_2 <= wy_1;
      charge <= 24'((28'(charge_low) + (28'(charge_middle) <<< 4) + (28'(charge_high) <<< 8)) >>> 4);
    end

    // Times wy, partial products
    always_ff @(posedge clock_3) begin
      unit_3 <= unit_2;
      y_3 <= y_2;
      row_low <= charge * $signed({1'b0, wy_2[3:0]});
      row_middle <= charge * $signed({1'b0, wy_2[7:4]});
      row_high <= charge * $signed({1'b0, wy_2[11:8]});
    end

    // Times wy, sum and truncate
    always_ff @(posedge clock_4) begin
      unit_4 <= unit_3;
      y_4 <= y_3;
      row_charge <= 24'((36'(row_low) + (36'(row_middle) <<< 4) + (36'(row_high) <<< 8)) >>> 12);
    end

    // Times wx, partial products
    always_ff @(posedge clock_5) begin
      unit_5 <= unit_4;
      y_5 <= y_4;
      for (int k = 0; k < 4; k++) begin
        point_low[k] <= row_charge * $signed({1'b0, wx_4[12*k +: 4]});
        point_middle[k] <= row_charge * $signed({1'b0, wx_4[12*k+4 +: 4]});
        point_high[k] <= row_charge * $signed({1'b0, wx_4[12*k+8 +: 4]});
      end
    end

    // Times wx, sum and truncate
    always_ff @(posedge clock_6) begin
      unit_6 <= unit_5;
      y_6 <= y_5;
      for (int k = 0; k < 4; k++) begin
        product[24*k +: 24] <= 24'((36'(point_low[k]) + (36'(point_middle[k]) <<< 4) + (36'(point_high[k]) <<< 8)) >>> 12);
      end
    end

    assign row_unit[3*lane +: 3] = unit_6;
    assign row_y[5*lane +: 5] = y_6;
    assign row_product[96*lane +: 96] = product;
  end

endmodule
