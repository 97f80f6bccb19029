// Plane sequencer

module plane_sequencer
  import chalk_csu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                wt_valid,
  output logic                wt_ready,
  input  logic [4:0]          wt_ix,
  input  logic [4:0]          wt_iy,
  input  logic [7:0]          wt_iz,
  input  logic [15:0]         wt_q,
  input  logic                wt_last,
  input  logic [47:0]         wt_wx,
  input  logic [47:0]         wt_wy,
  input  logic [47:0]         wt_wz,
  output logic [ROWS-1:0]     issue_valid,
  output logic [3*ROWS-1:0]   issue_unit,
  output logic [5*ROWS-1:0]   issue_y,
  output logic [4:0]          issue_x,
  output logic [15:0]         issue_q,
  output logic [12*ROWS-1:0]  issue_wz,
  output logic [12*ROWS-1:0]  issue_wy,
  output logic [47:0]         issue_wx,
  output logic                cmd_valid,
  output logic [2:0]          cmd_unit,
  output logic [5:0]          cmd_addr,
  output logic [7:0]          cmd_plane,
  output logic                cmd_frame_last,
  input  logic                pair_credit,
  input  logic                drop_pulse,
  input  logic                auto_drop,
  output logic                hold,
  output logic                frame_open,
  output logic                flushing,
  output logic                particle_event,
  output logic                out_of_order_event
);

  // Issue phases: planes share a phase when equal modulo PHASES
  localparam int PHASES = 4 / ROWS;
  localparam int PHASE_BITS = $clog2(PHASES);
  localparam int SLOTS = 4 * PHASES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int CREDIT_BITS = $clog2(PAIR_DEPTH + 1);

  // Step a unit number modulo 5
  function automatic logic [2:0] unit_after(input logic [2:0] unit, input logic [2:0] steps);
    logic [3:0] sum;
    sum = 4'(unit) + 4'(steps);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  // Next particle
  logic        next_valid;
  logic [4:0]  next_ix;
  logic [4:0]  next_iy;
  logic [7:0]  next_base;
  logic [15:0] next_q;
  logic        next_last;
  logic [47:0] next_wx;
  logic [47:0] next_wy;
  logic [47:0] next_wz;
  logic [7:0]  next_offset;
  logic [7:0]  next_offset_d;
  logic        next_in_place;
  logic        next_one_ahead;
  logic        next_late;
  logic        next_counted;
  logic        next_load;

  // Particle being issued
  logic                 current_active;
  logic                 current_final;
  logic [SLOT_BITS-1:0] current_slot;
  logic [4:0]           current_x;
  logic [4:0]           current_y;
  logic [15:0]          current_q;
  logic [47:0]          current_wx;
  logic [47:0]          current_wy;
  logic [47:0]          current_wz;

  // Window and frame
  logic [7:0]            base;
  logic [2:0]            pointer;
  logic                  flush_pending;
  logic [PHASE_BITS-1:0] phase;

  // Retire engine
  logic                   retire_active;
  logic                   retire_final;
  logic [5:0]             retire_address;
  logic [7:0]             retire_plane;
  logic [2:0]             retire_unit;
  logic                   retire_frame_last;
  logic                   retire_turn;
  logic [2:0]             retire_queue;
  logic [2:0]             retire_queue_total;
  logic                   retire_tail;
  logic [7:0]             retire_next_plane;
  logic [2:0]             retire_next_unit;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_available;
  logic                   credit_return;

  // Decisions
  logic issue_free;
  logic command_fire;
  logic engine_free;
  logic spare_free;
  logic in_frame;
  logic advance;
  logic start_in_frame;
  logic start_frame;
  logic start;
  logic hold_now;
  logic drop;
  logic flush_now;
  logic retire_load;

  // Judge the next particle
  assign issue_free = !current_active || current_final;
  assign command_fire = retire_active && retire_turn && (credit_available || credit_return);
  assign engine_free = !retire_active || (retire_final && command_fire);
  assign spare_free = engine_free && (retire_queue == 3'd0);
  assign in_frame = next_valid && frame_open && !flush_pending;
  assign advance = in_frame && issue_free && !next_in_place && !next_late && spare_free;
  assign start_in_frame = in_frame && issue_free && (next_in_place || (next_one_ahead && spare_free));
  assign start_frame = next_valid && !frame_open && !flush_pending && !flushing && issue_free;
  assign start = start_in_frame || start_frame;
  assign hold_now = in_frame && next_late;
  assign drop = (drop_pulse || auto_drop) && hold_now;
  assign flush_now = flush_pending && issue_free;

  // Queue planes for retire
  assign retire_queue_total = retire_queue + (advance ? 3'd1 : 3'd0) + (flush_now ? 3'd4 : 3'd0);
  assign retire_load = engine_free && (retire_queue != 3'd0 || advance || flush_now);

  // Accept the next particle
  assign wt_ready = !next_valid;
  assign next_load = wt_valid && !next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (start || drop) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_ix <= wt_ix;
      next_iy <= wt_iy;
      next_base <= wt_iz - 8'd1;
      next_q <= wt_q;
      next_last <= wt_last;
      next_wx <= wt_wx;
      next_wy <= wt_wy;
      next_wz <= wt_wz;
    end
  end

  // Track the offset from the window base
  // The flags are registered so that the issue decision starts from flops. A
  // particle loaded while no frame is open gets a meaningless offset, which is
  // never used because it opens the next frame.
  always_comb begin
    if (next_load) begin
      next_offset_d = wt_iz - 8'd1 - base;
    end else if (advance) begin
      next_offset_d = next_offset - 8'd1;
    end else begin
      next_offset_d = next_offset;
    end
  end

  always_ff @(posedge clk) begin
    next_offset <= next_offset_d;
    next_in_place <= next_offset_d == 8'd0;
    next_one_ahead <= next_offset_d == 8'd1;
    next_late <= next_offset_d[7];
  end

  // Count an out-of-order particle once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_counted <= 1'b0;
      hold <= 1'b0;
      out_of_order_event <= 1'b0;
      particle_event <= 1'b0;
    end else begin
      next_counted <= hold_now && !drop;
      hold <= hold_now && !drop;
      out_of_order_event <= hold_now && !next_counted;
      particle_event <= start;
    end
  end

  // Load the particle to issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_final <= 1'b0;
      current_slot <= '0;
    end else if (start) begin
      current_active <= 1'b1;
      current_final <= 1'b0;
      current_slot <= '0;
    end else if (current_active) begin
      current_active <= !current_final;
      current_final <= current_slot == SLOT_BITS'(SLOTS - 2);
      current_slot <= current_slot + 1'b1;
    end
  end

  // Copy the next particle whenever the slot sequence may restart
  // The copy does not wait for the start decision, so the wide register has a
  // short enable. Base and pointer stay fixed while a particle issues.
  always_ff @(posedge clk) begin
    if (issue_free) begin
      current_x <= next_ix - 5'd1;
      current_y <= next_iy - 5'd1;
      current_q <= next_q;
      current_wx <= next_wx;
      current_wy <= next_wy;
      current_wz <= next_wz;
    end
  end

  // Step the window and the frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= 8'd0;
      pointer <= 3'd0;
      frame_open <= 1'b0;
      flush_pending <= 1'b0;
      flushing <= 1'b0;
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (start_frame) begin
        base <= next_base;
        frame_open <= 1'b1;
      end
      if (advance) begin
        base <= base + 8'd1;
        pointer <= unit_after(pointer, 3'd1);
      end
      if ((start || drop) && next_last) begin
        flush_pending <= 1'b1;
      end
      if (flush_now) begin
        flush_pending <= 1'b0;
        frame_open <= 1'b0;
        flushing <= 1'b1;
      end else if (flushing && !retire_active && retire_queue == 3'd0) begin
        flushing <= 1'b0;
      end
    end
  end

  // Run the retire engine
  // A retire is loaded at the edge where its plane leaves the window, so the
  // first read command can follow the last row of that plane in the next cycle.
  // Its commands go out on the cycles of the plane's parity, which retire_turn
  // marks one cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_active <= 1'b0;
      retire_final <= 1'b0;
      retire_address <= 6'd0;
      retire_plane <= 8'd0;
      retire_unit <= 3'd0;
      retire_frame_last <= 1'b0;
      retire_turn <= 1'b0;
      retire_queue <= 3'd0;
      retire_tail <= 1'b0;
      retire_next_plane <= 8'd0;
      retire_next_unit <= 3'd0;
    end else begin
      if (start_frame) begin
        retire_next_plane <= next_base;
        retire_next_unit <= pointer;
      end
      if (flush_now) begin
        retire_tail <= 1'b1;
      end
      if (retire_load) begin
        retire_active <= 1'b1;
        retire_final <= 1'b0;
        retire_address <= 6'd0;
        retire_plane <= retire_next_plane;
        retire_unit <= retire_next_unit;
        retire_turn <= retire_next_plane[0] != phase[0];
        retire_frame_last <= retire_tail && retire_queue == 3'd1;
        retire_queue <= retire_queue_total - 3'd1;
        retire_next_plane <= retire_next_plane + 8'd1;
        retire_next_unit <= unit_after(retire_next_unit, 3'd1);
        if (retire_tail && retire_queue == 3'd1) begin
          retire_tail <= 1'b0;
        end
      end else begin
        retire_queue <= retire_queue_total;
        retire_turn <= !retire_turn;
        if (command_fire) begin
          retire_active <= !retire_final;
          retire_final <= retire_address == 6'd62;
          retire_address <= retire_address + 6'd1;
        end
      end
    end
  end

  // Keep pair credits for the output buffer
  // The returned credit is registered first because it comes from the far
  // side of the die and feeds the issue decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(PAIR_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credit_return <= pair_credit;
      credits <= credits - CREDIT_BITS'(command_fire) + CREDIT_BITS'(credit_return);
      credit_available <= (credits - CREDIT_BITS'(command_fire) + CREDIT_BITS'(credit_return)) != '0;
    end
  end

  // Issue the retire read command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= command_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (command_fire) begin
      cmd_unit <= retire_unit;
      cmd_addr <= retire_address;
      cmd_plane <= retire_plane;
      cmd_frame_last <= retire_frame_last;
    end
  end

  // Issue the rows of this slot
  // Each lane serves the plane whose number matches the issue phase, so a
  // plane keeps one bank-port phase in its unit for as long as it is open.
  logic [PHASE_BITS-1:0] lane_phase;
  logic [1:0]            row_dy;
  logic [1:0]            row_depth [ROWS];

  assign lane_phase = phase - base[PHASE_BITS-1:0];

  always_comb begin
    for (int lane = 0; lane < ROWS; lane++) begin
      row_depth[lane] = 2'(lane_phase) + 2'(lane * PHASES);
    end
  end
  assign row_dy = current_slot[SLOT_BITS-1 -: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {ROWS{current_active}};
    end
  end

  always_ff @(posedge clk) begin
    if (current_active) begin
      issue_x <= current_x;
      issue_q <= current_q;
      issue_wx <= current_wx;
      for (int lane = 0; lane < ROWS; lane++) begin
        issue_unit[3*lane +: 3] <= unit_after(pointer, {1'b0, row_depth[lane]});
        issue_y[5*lane +: 5] <= current_y + {3'd0, row_dy};
        issue_wz[12*lane +: 12] <= current_wz[12*row_depth[lane] +: 12];
        issue_wy[12*lane +: 12] <= current_wy[12*row_dy +: 12];
      end
    end
  end

endmodule
