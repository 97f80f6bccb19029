// Plane buffer unit

module plane_unit
  import chalk_csu_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [ROWS-1:0]    row_valid,
  input  logic [3*ROWS-1:0]  row_unit,
  input  logic [5*ROWS-1:0]  row_y,
  input  logic [4:0]         row_x,
  input  logic [96*ROWS-1:0] row_product,
  input  logic               bcmd_valid,
  input  logic [2:0]         bcmd_unit,
  input  logic [5:0]         bcmd_addr,
  input  logic [7:0]         bcmd_plane,
  input  logic               bcmd_frame_last,
  output logic               retire_valid,
  output logic [511:0]       retire_data,
  output logic [7:0]         retire_plane,
  output logic               retire_last,
  output logic               retire_frame_last
);

  // Bank 0 holds the even words of the plane, bank 1 the odd words. Arrays
  // of two are indexed by bank. Per-point fields are packed flat, point k of
  // a word at 2k +: 2 for a lane pick and at bit k for a take.

  // Row and command for this unit
  logic        row_hit;
  logic [4:0]  row_pick_y;
  logic [95:0] row_pick_product;
  logic        command_hit;

  // Input stage
  logic        in_row;
  logic        in_command;
  logic [4:0]  in_y;
  logic [4:0]  in_x;
  logic [5:0]  in_address;
  logic [7:0]  in_plane;
  logic        in_frame_last;
  logic        in_slot;
  logic        slot_select;

  // Products of the rows in flight, two slots used in turn
  logic [95:0] product_first;
  logic [95:0] product_second;
  logic [1:0]  product_clock;

  // Word selection
  logic [1:0]  word_first;
  logic [1:0]  word_second;
  logic        word_span;
  logic [1:0]  word [2];
  logic [1:0]  touch;
  logic [5:0]  read_address [2];
  logic [4:0]  point_offset [2];
  logic [7:0]  take [2];
  logic [15:0] pick [2];

  // SRAM ports
  logic [1:0]   port_ce;
  logic [1:0]   port_we;
  logic [5:0]   port_address [2];
  logic [255:0] sram_rdata [2];

  // Read cycle
  logic [1:0]  read_rmw;
  logic        read_retire;
  logic [7:0]  read_take [2];
  logic [15:0] read_pick [2];
  logic        read_slot;
  logic [7:0]  read_plane;
  logic        read_last;
  logic        read_frame_last;

  // Data cycle, SRAM data valid
  logic [1:0]  data_rmw;
  logic [1:0]  data_read;
  logic [1:0]  data_zero;
  logic [1:0]  data_forward;
  logic [5:0]  data_address [2];
  logic        data_retire;
  logic [7:0]  data_take [2];
  logic [15:0] data_pick [2];
  logic        data_slot;
  logic        data_sum;
  logic [31:0] data_select [2];
  logic [7:0]  data_plane;
  logic        data_last;
  logic        data_frame_last;

  // Sum cycle, read-staging registers valid
  logic [1:0]  sum_rmw;
  logic [5:0]  sum_address [2];
  logic        sum_retire;
  logic [31:0] sum_select [2];
  logic [95:0] sum_product;
  logic        sum_clock;
  logic [7:0]  sum_plane;
  logic        sum_last;
  logic        sum_frame_last;

  // Read-staging and write-back registers, placed beside the SRAM pins
  logic [255:0] rd_stage_even;
  logic [255:0] rd_stage_odd;
  logic [255:0] wr_back_even;
  logic [255:0] wr_back_odd;
  logic [255:0] rd_stage [2];
  logic [255:0] wr_back [2];
  logic [255:0] rd_stage_d [2];
  logic [255:0] wr_back_d [2];
  logic [1:0]   rd_stage_clock;
  logic [1:0]   wr_back_clock;

  // Cleared flags, one per word
  logic [63:0] cleared [2];

  // Pick this unit's row
  // At most one lane can carry a row for this unit, because the lanes of a
  // slot serve different planes.
  always_comb begin
    row_hit = 1'b0;
    row_pick_y = '0;
    row_pick_product = '0;
    for (int lane = 0; lane < ROWS; lane++) begin
      if (row_valid[lane] && row_unit[3*lane +: 3] == 3'(ID)) begin
        row_hit = 1'b1;
        row_pick_y = row_pick_y | row_y[5*lane +: 5];
        row_pick_product = row_pick_product | row_product[96*lane +: 96];
      end
    end
  end

  assign command_hit = bcmd_valid && bcmd_unit == 3'(ID);

  // Register the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row <= 1'b0;
      in_command <= 1'b0;
      slot_select <= 1'b0;
    end else begin
      in_row <= row_hit;
      in_command <= command_hit;
      if (row_hit) begin
        slot_select <= !slot_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_y <= row_pick_y;
    in_x <= row_x;
    in_address <= bcmd_addr;
    in_plane <= bcmd_plane;
    in_frame_last <= bcmd_frame_last;
    in_slot <= slot_select;
  end

  // Hold the products until the sum cycle
  // A unit gets a row at most every second cycle, so a slot is rewritten four
  // cycles after its last write, just after the sum that uses it.
  clock_gate u_product_first_gate (
    .clk         (clk),
    .enable      (row_hit && !slot_select),
    .test_enable (scan_en),
    .gated_clk   (product_clock[0])
  );

  clock_gate u_product_second_gate (
    .clk         (clk),
    .enable      (row_hit && slot_select),
    .test_enable (scan_en),
    .gated_clk   (product_clock[1])
  );

  always_ff @(posedge product_clock[0]) begin
    product_first <= row_pick_product;
  end

  always_ff @(posedge product_clock[1]) begin
    product_second <= row_pick_product;
  end

  // Find the words of the row
  // A row of four points starting at x touches word x/8 and, when it crosses
  // a word boundary, the next word modulo 4, which is always in the other bank.
  assign word_first = in_x[4:3];
  assign word_second = word_first + 2'd1;
  assign word_span = in_x[2:0] > 3'd4;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      word[bank] = (word_first[0] == bank[0]) ? word_first : word_second;
      touch[bank] = in_row && ((word_first[0] == bank[0]) || word_span);
      read_address[bank] = in_command ? in_address : {in_y, word[bank][1]};
      point_offset[bank] = {word[bank], 3'b000} - in_x;
    end
  end

  // Place the row products on the points of each word
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int point = 0; point < 8; point++) begin
        logic [4:0] distance;
        distance = point_offset[bank] + 5'(point);
        take[bank][point] = distance < 5'd4;
        pick[bank][2*point +: 2] = distance[1:0];
      end
    end
  end

  // Drive the SRAM ports
  // The write of a row lands three cycles after its read, in the other
  // phase, so it never meets a read of the same bank.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        port_ce[bank] <= 1'b0;
        port_we[bank] <= 1'b0;
        port_address[bank] <= 6'd0;
      end else if (sum_rmw[bank]) begin
        port_ce[bank] <= 1'b1;
        port_we[bank] <= 1'b1;
        port_address[bank] <= sum_address[bank];
      end else if (touch[bank] || in_command) begin
        port_ce[bank] <= 1'b1;
        port_we[bank] <= 1'b0;
        port_address[bank] <= read_address[bank];
      end else begin
        port_ce[bank] <= 1'b0;
        port_we[bank] <= 1'b0;
      end
    end
  end

  sram_64x256 u_sram_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[0]),
    .we      (port_we[0]),
    .addr    (port_address[0]),
    .wdata   (wr_back_even),
    .rdata   (sram_rdata[0])
  );

  sram_64x256 u_sram_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[1]),
    .we      (port_we[1]),
    .addr    (port_address[1]),
    .wdata   (wr_back_odd),
    .rdata   (sram_rdata[1])
  );

  // Advance the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rmw <= '0;
      read_retire <= 1'b0;
      data_rmw <= '0;
      data_read <= '0;
      data_retire <= 1'b0;
      sum_rmw <= '0;
      sum_retire <= 1'b0;
    end else begin
      read_rmw <= touch;
      read_retire <= in_command;
      data_rmw <= read_rmw;
      data_read <= read_rmw | {2{read_retire}};
      data_retire <= read_retire;
      sum_rmw <= data_rmw;
      sum_retire <= data_retire;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= in_slot;
    read_plane <= in_plane;
    read_last <= in_address == 6'd63;
    read_frame_last <= in_frame_last;
    data_slot <= read_slot;
    data_plane <= read_plane;
    data_last <= read_last;
    data_frame_last <= read_frame_last;
    sum_plane <= data_plane;
    sum_last <= data_last;
    sum_frame_last <= data_frame_last;
    for (int bank = 0; bank < 2; bank++) begin
      read_take[bank] <= take[bank];
      read_pick[bank] <= pick[bank];
      data_address[bank] <= port_address[bank];
      data_take[bank] <= read_take[bank];
      data_pick[bank] <= read_pick[bank];
      sum_address[bank] <= data_address[bank];
      sum_select[bank] <= data_select[bank];
    end
  end

  // Look up the flag and the forwarding hit of the read
  // A read two cycles after a read-modify-write of the same word misses that
  // write in the SRAM and takes the write-back register instead.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      data_zero[bank] <= cleared[bank][port_address[bank]];
      data_forward[bank] <= sum_rmw[bank] && sum_address[bank] == port_address[bank];
    end
  end

  // Set the flag on a retire read, clear it on a read-modify-write
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        cleared[bank] <= '1;
      end else if (read_retire || read_rmw[bank]) begin
        cleared[bank][port_address[bank]] <= read_retire;
      end
    end
  end

  // Stage the read data
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (data_zero[bank]) begin
        rd_stage_d[bank] = '0;
      end else if (data_forward[bank]) begin
        rd_stage_d[bank] = wr_back[bank];
      end else begin
        rd_stage_d[bank] = sram_rdata[bank];
      end
    end
  end

  // Add with the upper half carry-selected
  // A plain 32-bit add is a ripple chain after mapping and misses the cycle,
  // so the upper half is summed for both carries and picked by the lower half.
  function automatic logic [31:0] add_point(input logic [31:0] value, input logic [31:0] addend);
    logic [16:0] low;
    logic [15:0] high_plain;
    logic [15:0] high_carry;
    low = {1'b0, value[15:0]} + {1'b0, addend[15:0]};
    high_plain = value[31:16] + addend[31:16];
    high_carry = value[31:16] + addend[31:16] + 16'd1;
    return {low[16] ? high_carry : high_plain, low[15:0]};
  endfunction

  // Select the products one cycle ahead of the sum
  // The slot choice and the point-to-lane decode are registered with the
  // products, so the add path starts from a one-hot select and a stable
  // product register.
  assign data_sum = |data_rmw;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int point = 0; point < 8; point++) begin
        for (int lane = 0; lane < 4; lane++) begin
          data_select[bank][4*point + lane] = data_take[bank][point] && data_pick[bank][2*point +: 2] == 2'(lane);
        end
      end
    end
  end

  clock_gate u_sum_product_gate (
    .clk         (clk),
    .enable      (data_sum),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_product <= data_slot ? product_second : product_first;
  end

  // Add the products to the staged words
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int point = 0; point < 8; point++) begin
        logic [23:0] product;
        logic [31:0] addend;
        product = '0;
        for (int lane = 0; lane < 4; lane++) begin
          product = product | (sum_product[24*lane +: 24] & {24{sum_select[bank][4*point + lane]}});
        end
        addend = {{8{product[23]}}, product};
        wr_back_d[bank][32*point +: 32] = add_point(rd_stage[bank][32*point +: 32], addend);
      end
    end
  end

  clock_gate u_stage_even_gate (
    .clk         (clk),
    .enable      (data_read[0]),
    .test_enable (scan_en),
    .gated_clk   (rd_stage_clock[0])
  );

  clock_gate u_stage_odd_gate (
    .clk         (clk),
    .enable      (data_read[1]),
    .test_enable (scan_en),
    .gated_clk   (rd_stage_clock[1])
  );

  clock_gate u_back_even_gate (
    .clk         (clk),
    .enable      (sum_rmw[0]),
    .test_enable (scan_en),
    .gated_clk   (wr_back_clock[0])
  );

  clock_gate u_back_odd_gate (
    .clk         (clk),
    .enable      (sum_rmw[1]),
    .test_enable (scan_en),
    .gated_clk   (wr_back_clock[1])
  );

  always_ff @(posedge rd_stage_clock[0]) begin
    rd_stage_even <= rd_stage_d[0];
  end

  always_ff @(posedge rd_stage_clock[1]) begin
    rd_stage_odd <= rd_stage_d[1];
  end

  always_ff @(posedge wr_back_clock[0]) begin
    wr_back_even <= wr_back_d[0];
  end

  always_ff @(posedge wr_back_clock[1]) begin
    wr_back_odd <= wr_back_d[1];
  end

  assign rd_stage[0] = rd_stage_even;
  assign rd_stage[1] = rd_stage_odd;
  assign wr_back[0] = wr_back_even;
  assign wr_back[1] = wr_back_odd;

  // Send the retire pair
  // The outputs are zero outside a retire, so the units can be ORed together.
  assign retire_valid = sum_retire;
  assign retire_data = {rd_stage_odd, rd_stage_even} & {512{sum_retire}};
  assign retire_plane = sum_plane & {8{sum_retire}};
  assign retire_last = sum_last & sum_retire;
  assign retire_frame_last = sum_frame_last & sum_retire;

endmodule
