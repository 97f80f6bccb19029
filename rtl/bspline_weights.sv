// Cubic B-spline weights

module bspline_weights (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        part_valid,
  output logic        part_ready,
  input  logic [4:0]  part_ix,
  input  logic [11:0] part_tx,
  input  logic [4:0]  part_iy,
  input  logic [11:0] part_ty,
  input  logic [7:0]  part_iz,
  input  logic [11:0] part_tz,
  input  logic [15:0] part_q,
  input  logic        part_last,
  output logic        wt_valid,
  input  logic        wt_ready,
  output logic [4:0]  wt_ix,
  output logic [4:0]  wt_iy,
  output logic [7:0]  wt_iz,
  output logic [15:0] wt_q,
  output logic        wt_last,
  output logic [47:0] wt_wx,
  output logic [47:0] wt_wy,
  output logic [47:0] wt_wz
);

  // Offsets for the middle weights, floor(2^38 / 3) and floor(2^36 / 3).
  // With them the two middle numerators need no division by 3.
  localparam logic [39:0] MIDDLE_LOW_OFFSET = 40'd91625968981;
  localparam logic [39:0] MIDDLE_HIGH_OFFSET = 40'd22906492245;

  // Divide by 3 as (m * 2731) >> 13, exact for m below 8192
  localparam logic [11:0] THIRD = 12'd2731;

  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Y = 2'd1;
  localparam logic [1:0] AXIS_Z = 2'd2;

  typedef struct packed {
    logic [4:0]  ix;
    logic [4:0]  iy;
    logic [7:0]  iz;
    logic [15:0] q;
    logic        last;
  } side_t;

  logic        advance;
  logic        fraction_free;
  logic        issue_z;

  logic        fraction_valid;
  logic [1:0]  fraction_axis;
  logic [11:0] fraction;
  logic [11:0] hold_ty;
  logic [11:0] hold_tz;
  side_t       hold_side;

  side_t       side_queue [2];
  side_t       side_head;
  logic        side_write;
  logic        side_read;
  logic        side_write_index;
  logic        side_read_index;

  logic        square_valid;
  logic [1:0]  square_axis;
  logic [11:0] square_t;
  logic [15:0] square_low;
  logic [15:0] square_middle;
  logic [15:0] square_high;

  logic        cube_valid;
  logic [1:0]  cube_axis;
  logic [11:0] cube_t;
  logic [23:0] cube_t2;

  logic        product_valid;
  logic [1:0]  product_axis;
  logic [11:0] product_t;
  logic [23:0] product_t2;
  logic [27:0] product_low;
  logic [27:0] product_middle;
  logic [27:0] product_high;

  logic        power_valid;
  logic [1:0]  power_axis;
  logic [11:0] power_t;
  logic [13:0] power_t_triple;
  logic [23:0] power_t2;
  logic [25:0] power_t2_triple;
  logic [35:0] power_t3;

  logic        sum_valid;
  logic [1:0]  sum_axis;
  logic [11:0] sum_outer;
  logic [10:0] sum_cube;
  logic [11:0] sum_w1;
  logic [11:0] sum_w2;

  logic        weight_valid;
  logic [1:0]  weight_axis;
  logic [47:0] weight;

  // Stall every stage while the output is blocked
  assign advance = ~wt_valid | wt_ready;
  assign issue_z = fraction_valid & (fraction_axis == AXIS_Z);
  assign fraction_free = ~fraction_valid | issue_z;
  assign part_ready = advance & fraction_free;

  // Step through x, y and z of one particle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction_valid <= 1'b0;
      fraction_axis <= AXIS_X;
    end else if (advance) begin
      if (fraction_free) begin
        fraction_valid <= part_valid;
        fraction_axis <= AXIS_X;
      end else begin
        fraction_axis <= fraction_axis + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fraction_free && part_valid) begin
      fraction <= part_tx;
      hold_ty <= part_ty;
      hold_tz <= part_tz;
      hold_side.ix <= part_ix;
      hold_side.iy <= part_iy;
      hold_side.iz <= part_iz;
      hold_side.q <= part_q;
      hold_side.last <= part_last;
    end else if (advance && !fraction_free) begin
      fraction <= (fraction_axis == AXIS_X) ? hold_ty : hold_tz;
    end
  end

  // Queue the particle fields beside the pipeline
  assign side_write = advance & issue_z;
  assign side_read = advance & weight_valid & (weight_axis == AXIS_Z);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write_index <= 1'b0;
      side_read_index <= 1'b0;
    end else begin
      if (side_write) begin
        side_write_index <= ~side_write_index;
      end
      if (side_read) begin
        side_read_index <= ~side_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (side_write) begin
      side_queue[side_write_index] <= hold_side;
    end
  end

  assign side_head = side_queue[side_read_index];

  // Square, partial products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else if (advance) begin
      square_valid <= fraction_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fraction_valid) begin
      square_axis <= fraction_axis;
      square_t <= fraction;
      square_low <= fraction * fraction[3:0];
      square_middle <= fraction * fraction[7:4];
      square_high <= fraction * fraction[11:8];
    end
  end

  // Square, sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cube_valid <= 1'b0;
    end else if (advance) begin
      cube_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && square_valid) begin
      cube_axis <= square_axis;
      cube_t <= square_t;
      cube_t2 <= 24'(square_low) + (24'(square_middle) << 4) + (24'(square_high) << 8);
    end
  end

  // Cube, partial products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= cube_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && cube_valid) begin
      product_axis <= cube_axis;
      product_t <= cube_t;
      product_t2 <= cube_t2;
      product_low <= cube_t2 * cube_t[3:0];
      product_middle <= cube_t2 * cube_t[7:4];
      product_high <= cube_t2 * cube_t[11:8];
    end
  end

  // Cube sum and scaled terms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else if (advance) begin
      power_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && product_valid) begin
      power_axis <= product_axis;
      power_t <= product_t;
      power_t_triple <= 14'(product_t) + (14'(product_t) << 1);
      power_t2 <= product_t2;
      power_t2_triple <= 26'(product_t2) + (26'(product_t2) << 1);
      power_t3 <= 36'(product_low) + (36'(product_middle) << 4) + (36'(product_high) << 8);
    end
  end

  // Form the numerators
  // The sums wrap modulo 2^40. Every final value lies in 0 .. 2^38, so the
  // negative partial sums do no harm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && power_valid) begin
      sum_axis <= power_axis;
      sum_outer <= 12'(((40'd1 << 36) - (40'(power_t_triple) << 24) + (40'(power_t2_triple) << 12) - 40'(power_t3)) >> 25);
      sum_cube <= power_t3[35:25];
      sum_w1 <= 12'((MIDDLE_LOW_OFFSET + 40'(power_t3) - (40'(power_t2) << 13)) >> 25);
      sum_w2 <= 12'((MIDDLE_HIGH_OFFSET + (40'(power_t) << 24) + (40'(power_t2) << 12) - 40'(power_t3)) >> 25);
    end
  end

  // Divide the outer weights by 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else if (advance) begin
      weight_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_valid) begin
      weight_axis <= sum_axis;
      weight[11:0] <= 12'((24'(sum_outer) * 24'(THIRD)) >> 13);
      weight[23:12] <= sum_w1;
      weight[35:24] <= sum_w2;
      weight[47:36] <= 12'((24'(sum_cube) * 24'(THIRD)) >> 13);
    end
  end

  // Collect the three axes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
    end else if (advance) begin
      wt_valid <= side_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && weight_valid) begin
      case (weight_axis)
        AXIS_X: wt_wx <= weight;
        AXIS_Y: wt_wy <= weight;
        default: wt_wz <= weight;
      endcase
    end
    if (side_read) begin
      wt_ix <= side_head.ix;
      wt_iy <= side_head.iy;
      wt_iz <= side_head.iz;
      wt_q <= side_head.q;
      wt_last <= side_head.last;
    end
  end

endmodule
