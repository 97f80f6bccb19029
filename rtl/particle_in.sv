// Particle stream input

module particle_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_part_tvalid,
  output logic         s_part_tready,
  input  logic [127:0] s_part_tdata,
  input  logic         s_part_tlast,
  input  logic [16:0]  origin_x,
  input  logic [16:0]  origin_y,
  input  logic [19:0]  origin_z,
  input  logic         config_ready,
  output logic         part_valid,
  input  logic         part_ready,
  output logic [4:0]   part_ix,
  output logic [11:0]  part_tx,
  output logic [4:0]   part_iy,
  output logic [11:0]  part_ty,
  output logic [7:0]   part_iz,
  output logic [11:0]  part_tz,
  output logic [15:0]  part_q,
  output logic         part_last
);

  typedef struct packed {
    logic [16:0] x;
    logic [16:0] y;
    logic [19:0] z;
    logic [15:0] q;
    logic        last;
    logic        origin_index;
  } beat_t;

  beat_t incoming;
  beat_t head;
  beat_t skid;
  logic  head_valid;
  logic  skid_valid;
  logic  skid_valid_next;
  logic  ready_reg;
  logic  accept;
  logic  head_free;
  logic  output_free;
  logic  frame_first;
  logic  origin_index;

  logic [16:0] frame_origin_x [2];
  logic [16:0] frame_origin_y [2];
  logic [19:0] frame_origin_z [2];

  logic [16:0] local_x;
  logic [16:0] local_y;
  logic [19:0] local_z;

  // Hold tready low through the registered reset and until the origin is known
  assign s_part_tready = ready_reg & rst_n & config_ready;
  assign accept = s_part_tvalid & s_part_tready;

  // Unpack the beat
  assign incoming.x = s_part_tdata[16:0];
  assign incoming.y = s_part_tdata[48:32];
  assign incoming.z = s_part_tdata[83:64];
  assign incoming.q = s_part_tdata[111:96];
  assign incoming.last = s_part_tlast;
  assign incoming.origin_index = origin_index ^ frame_first;

  // Track the frame start at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_first <= 1'b1;
      origin_index <= 1'b0;
    end else if (accept) begin
      frame_first <= s_part_tlast;
      origin_index <= incoming.origin_index;
    end
  end

  // Latch the origin of a new frame
  // Two copies are kept because the last beat of the previous frame can still
  // be in the buffer when the first beat of the next frame is accepted.
  always_ff @(posedge clk) begin
    if (accept && frame_first) begin
      frame_origin_x[incoming.origin_index] <= origin_x;
      frame_origin_y[incoming.origin_index] <= origin_y;
      frame_origin_z[incoming.origin_index] <= origin_z;
    end
  end

  // Skid buffer control
  assign output_free = ~part_valid | part_ready;
  assign head_free = ~head_valid | output_free;
  assign skid_valid_next = ~head_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready_reg <= ~skid_valid_next;
    end
  end

  // Skid buffer data
  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      head <= skid;
    end else if (head_free && accept) begin
      head <= incoming;
    end
    if (!head_free && accept) begin
      skid <= incoming;
    end
  end

  // Subtract the frame origin
  assign local_x = head.x - frame_origin_x[head.origin_index];
  assign local_y = head.y - frame_origin_y[head.origin_index];
  assign local_z = head.z - frame_origin_z[head.origin_index];

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else if (output_free) begin
      part_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && head_valid) begin
      part_ix <= local_x[16:12];
      part_tx <= local_x[11:0];
      part_iy <= local_y[16:12];
      part_ty <= local_y[11:0];
      part_iz <= local_z[19:12];
      part_tz <= local_z[11:0];
      part_q <= head.q;
      part_last <= head.last;
    end
  end

endmodule
