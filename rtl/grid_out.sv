// Grid stream output

module grid_out
  import chalk_csu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [UNITS-1:0]     retire_valid,
  input  logic [512*UNITS-1:0] retire_data,
  input  logic [8*UNITS-1:0]   retire_plane,
  input  logic [UNITS-1:0]     retire_last,
  input  logic [UNITS-1:0]     retire_frame_last,
  output logic                 m_grid_tvalid,
  input  logic                 m_grid_tready,
  output logic [255:0]         m_grid_tdata,
  output logic                 m_grid_tlast,
  output logic [8:0]           m_grid_tuser,
  output logic                 pair_credit,
  output logic                 plane_event,
  output logic                 frame_event
);

  localparam int INDEX_BITS = $clog2(PAIR_DEPTH);
  localparam int COUNT_BITS = $clog2(PAIR_DEPTH + 1);
  localparam int WAYS = 2 * PAIR_DEPTH;
  localparam int SLICES = 256 / SELECT_SLICE;

  typedef struct packed {
    logic         frame_last;
    logic         last;
    logic [7:0]   plane;
    logic [511:0] data;
  } pair_t;

  pair_t                  gather_d;
  pair_t                  gather;
  logic                   gather_valid;
  logic                   gather_clock;
  pair_t                  pair_entry [PAIR_DEPTH];
  logic [PAIR_DEPTH-1:0]  entry_clock;
  logic [INDEX_BITS-1:0]  write_index;
  logic [COUNT_BITS-1:0]  pair_count;
  logic                   pair_ready;
  logic                   high_half;
  logic                   beat_second;
  logic                   beat_load;
  logic                   beat_done;
  logic                   beat_change;
  logic                   beat_clock;
  logic                   select_clock;
  logic [WAYS-1:0]        data_select [SLICES];
  logic [WAYS-1:0]        field_select;
  logic [255:0]           head_beat;
  logic                   head_last;
  logic                   head_frame_last;
  logic [7:0]             head_plane;
  logic                   beat_valid;
  logic [255:0]           beat_data;
  logic                   beat_last;
  logic [8:0]             beat_user;

  // Gather the retire outputs
  // Each unit drives zeros outside its retire, and no two units retire in
  // the same cycle, so an OR is enough.
  always_comb begin
    gather_d = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      gather_d.frame_last = gather_d.frame_last | retire_frame_last[unit];
      gather_d.last = gather_d.last | retire_last[unit];
      gather_d.plane = gather_d.plane | retire_plane[8*unit +: 8];
      gather_d.data = gather_d.data | retire_data[512*unit +: 512];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= |retire_valid;
    end
  end

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (|retire_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather <= gather_d;
  end

  // Write the pair buffer
  // The sequencer issues a retire read only against a free entry, so a write
  // never finds the buffer full.
  for (genvar entry = 0; entry < PAIR_DEPTH; entry++) begin : gen_entry
    pair_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (gather_valid && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= gather;
    end

    assign pair_entry[entry] = stored;
  end

  assign pair_ready = pair_count != '0;
  assign beat_done = beat_valid && m_grid_tready;
  assign beat_load = pair_ready && (!beat_valid || m_grid_tready);
  assign beat_change = beat_load || beat_done || !rst_n;

  // Select the next beat
  // The next beat is one of WAYS choices, an entry's low or high half, taken
  // in order. A one-hot ring register names it, and each 32-bit slice of the
  // beat has a copy of its own, so that a select bit drives 32 gates of the
  // AND-OR tree rather than a decoder driving the whole 256-bit mux. A further
  // copy selects the entry's plane and last flags. The copies sit in their own
  // module, which synthesis keeps apart so that they are not merged.
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (beat_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    grid_select u_select (
      .clk    (select_clock),
      .rst_n  (rst_n),
      .select (data_select[slice])
    );

    always_comb begin
      head_beat[SELECT_SLICE*slice +: SELECT_SLICE] = '0;
      for (int way = 0; way < WAYS; way++) begin
        head_beat[SELECT_SLICE*slice +: SELECT_SLICE] |= {SELECT_SLICE{data_select[slice][way]}}
          & pair_entry[way / 2].data[256*(way % 2) + SELECT_SLICE*slice +: SELECT_SLICE];
      end
    end
  end

  grid_select u_field_select (
    .clk    (select_clock),
    .rst_n  (rst_n),
    .select (field_select)
  );

  always_comb begin
    head_last = 1'b0;
    head_frame_last = 1'b0;
    head_plane = '0;
    for (int way = 0; way < WAYS; way++) begin
      head_last |= field_select[way] & pair_entry[way / 2].last;
      head_frame_last |= field_select[way] & pair_entry[way / 2].frame_last;
      head_plane |= {8{field_select[way]}} & pair_entry[way / 2].plane;
    end
  end

  // Move the buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      pair_count <= '0;
      high_half <= 1'b0;
    end else begin
      if (gather_valid) begin
        write_index <= (write_index == INDEX_BITS'(PAIR_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (beat_load) begin
        high_half <= !high_half;
      end
      pair_count <= pair_count + COUNT_BITS'(gather_valid) - COUNT_BITS'(beat_load && high_half);
    end
  end

  // Register the stream outputs
  // The data, last and user outputs return to zero whenever no beat is
  // offered, so the register is also loaded on a transfer that leaves it empty.
  // Its data input depends only on the buffer, and tready reaches just the
  // clock gate enable, because tready arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
      beat_second <= high_half;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_change),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (pair_ready && rst_n) begin
      beat_data <= head_beat;
      beat_last <= high_half && head_last;
      beat_user <= {head_frame_last, head_plane};
    end else begin
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_user <= '0;
    end
  end

  // Withdraw the beat in the first cycle of a core reset
  // The registered reset clears the output register one edge late, so the
  // outputs are masked to keep the port idle for the whole reset.
  assign m_grid_tvalid = beat_valid & rst_n;
  assign m_grid_tdata = beat_data & {256{rst_n}};
  assign m_grid_tlast = beat_last & rst_n;
  assign m_grid_tuser = beat_user & {9{rst_n}};

  // Return credits and count planes and frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_credit <= 1'b0;
      plane_event <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      pair_credit <= beat_done && beat_second;
      plane_event <= beat_done && beat_last;
      frame_event <= beat_done && beat_last && beat_user[8];
    end
  end

endmodule

// One copy of the grid_out beat select
// A one-hot ring over the WAYS choices of the pair FIFO, which moves on by one
// at every beat load. Its clock runs only at a beat load or in reset.
module grid_select
  import chalk_csu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic [2*PAIR_DEPTH-1:0] select
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= (2*PAIR_DEPTH)'(1);
    end else begin
      select <= {select[2*PAIR_DEPTH-2:0], select[2*PAIR_DEPTH-1]};
    end
  end

endmodule
