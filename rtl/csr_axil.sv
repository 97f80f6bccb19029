// Configuration registers

module csr_axil
  import chalk_csu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_in_n,
  input  logic        cfg_edge,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic [16:0] origin_x,
  output logic [16:0] origin_y,
  output logic [19:0] origin_z,
  output logic        drop_pulse,
  output logic        auto_drop,
  output logic        config_ready,
  input  logic        hold,
  input  logic        frame_open,
  input  logic        flushing,
  input  logic        particle_event,
  input  logic        out_of_order_event,
  input  logic        plane_event,
  input  logic        frame_event
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ORIGIN_X = 8'h08;
  localparam logic [7:0] ADDR_ORIGIN_Y = 8'h0C;
  localparam logic [7:0] ADDR_ORIGIN_Z = 8'h10;
  localparam logic [7:0] ADDR_PARTICLES = 8'h14;
  localparam logic [7:0] ADDR_OUT_OF_ORDER = 8'h18;
  localparam logic [7:0] ADDR_PLANES = 8'h1C;
  localparam logic [7:0] ADDR_FRAMES = 8'h20;
  localparam logic [7:0] ADDR_CONFIG = 8'h24;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        write_fire;
  logic        origin_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_accept;
  logic        write_mapped;
  logic        read_mapped;
  logic        write_pending;
  logic        read_pending;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  logic [16:0] origin_x_reg;
  logic [16:0] origin_y_reg;
  logic [19:0] origin_z_reg;
  logic [19:0] write_merged;
  logic [19:0] write_old;
  logic [31:0] read_value;
  logic        drop_request;
  logic        drop_request_seen;
  logic        auto_drop_enable;
  logic [1:0]  config_edges;

  logic [31:0] particle_count;
  logic [31:0] out_of_order_count;
  logic [31:0] plane_count;
  logic [31:0] frame_count;
  logic [31:0] plane_count_next;
  logic [31:0] frame_count_next;

  // Merge the written bytes
  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic is_mapped(logic [7:0] address);
    case (address)
      ADDR_CONTROL,
      ADDR_STATUS,
      ADDR_ORIGIN_X,
      ADDR_ORIGIN_Y,
      ADDR_ORIGIN_Z,
      ADDR_PARTICLES,
      ADDR_OUT_OF_ORDER,
      ADDR_PLANES,
      ADDR_FRAMES,
      ADDR_CONFIG: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Take address and data on their own channels
  // Each ready comes from registers only, so no input reaches an output in
  // the same cycle. A channel taken first is held until its partner arrives.
  assign s_axil_awready = ~address_held & ~write_pending & cfg_rst_n;
  assign s_axil_wready = ~data_held & ~write_pending & cfg_rst_n;
  assign address_take = s_axil_awvalid & s_axil_awready;
  assign data_take = s_axil_wvalid & s_axil_wready;
  assign write_fire = (address_held | address_take) & (data_held | data_take);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held | address_take) & ~write_fire;
      data_held <= (data_held | data_take) & ~write_fire;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (address_take) begin
      held_address <= s_axil_awaddr;
    end
    if (data_take) begin
      held_data <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  assign write_address = address_held ? held_address : s_axil_awaddr;
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb;
  assign write_mapped = is_mapped(write_address);

  always_comb begin
    case (write_address)
      ADDR_ORIGIN_X: write_old = 20'(origin_x_reg);
      ADDR_ORIGIN_Y: write_old = 20'(origin_y_reg);
      default: write_old = origin_z_reg;
    endcase
  end

  assign write_merged = 20'(merge_bytes(32'(write_old), write_data, write_strobe));

  // Write response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_pending <= 1'b0;
      write_response <= RESP_OKAY;
    end else if (write_fire) begin
      write_pending <= 1'b1;
      write_response <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      write_pending <= 1'b0;
    end
  end

  // Show the response only while it is valid
  assign s_axil_bvalid = write_pending & cfg_rst_n;
  assign s_axil_bresp = write_response & {2{s_axil_bvalid}};

  // Origin registers
  // A write taken at the edge that first samples the config reset is undone by that reset, so the unregistered
  // reset input keeps it out of the registers. They hold their value until the registered reset clears them one
  // config edge later, and the core reads them directly.
  assign origin_write = write_fire & cfg_rst_in_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      origin_x_reg <= '0;
      origin_y_reg <= '0;
      origin_z_reg <= '0;
    end else if (origin_write) begin
      case (write_address)
        ADDR_ORIGIN_X: origin_x_reg <= write_merged[16:0];
        ADDR_ORIGIN_Y: origin_y_reg <= write_merged[16:0];
        ADDR_ORIGIN_Z: origin_z_reg <= write_merged[19:0];
        default: ;
      endcase
    end
  end

  assign origin_x = origin_x_reg;
  assign origin_y = origin_y_reg;
  assign origin_z = origin_z_reg;

  // Drop request, one config cycle long
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      drop_request <= 1'b0;
    end else begin
      drop_request <= write_fire & (write_address == ADDR_CONTROL) & write_strobe[0] & write_data[0];
    end
  end

  // Automatic drop setting
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      auto_drop_enable <= 1'b0;
    end else if (write_fire && write_address == ADDR_CONTROL && write_strobe[0]) begin
      auto_drop_enable <= write_data[1];
    end
  end

  // Hide a setting written at the edge that first samples the config reset
  // The core reads the setting directly, as it reads the origin, since
  // cfg_clk is divided from clk and its edges fall on clk edges.
  assign auto_drop = auto_drop_enable & cfg_rst_n;

  // Turn the request into one core cycle
  // The seen flag resets to 1 so that a request left over from before a core
  // reset does not drop a particle of the next frame. The config reset masks
  // a request written at the edge where that reset is first sampled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_request_seen <= 1'b1;
      drop_pulse <= 1'b0;
    end else begin
      drop_request_seen <= drop_request;
      drop_pulse <= drop_request & cfg_rst_n & ~drop_request_seen;
    end
  end

  // Open the particle port once the config registers are known
  // After a core reset the origin may still be waiting for its own reset,
  // since cfg_clk is stopped while the core is held. The port stays closed
  // for two cfg_clk edges and then until the registered config reset is
  // released. The flag holds through later config resets, which leave the
  // origin of a running frame alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_edges <= 2'd0;
      config_ready <= 1'b0;
    end else begin
      if (cfg_edge && config_edges != 2'd2) begin
        config_edges <= config_edges + 2'd1;
      end
      if (config_edges == 2'd2 && cfg_rst_n) begin
        config_ready <= 1'b1;
      end
    end
  end

  // Event counters
  // The plane and frame events arrive one cycle after their beat is
  // transferred, so reads take the next count to include that beat.
  assign plane_count_next = plane_count + 32'(plane_event);
  assign frame_count_next = frame_count + 32'(frame_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      particle_count <= '0;
      out_of_order_count <= '0;
      plane_count <= '0;
      frame_count <= '0;
    end else begin
      if (particle_event) begin
        particle_count <= particle_count + 32'd1;
      end
      if (out_of_order_event) begin
        out_of_order_count <= out_of_order_count + 32'd1;
      end
      plane_count <= plane_count_next;
      frame_count <= frame_count_next;
    end
  end

  // Read data select
  assign read_mapped = is_mapped(s_axil_araddr);

  always_comb begin
    case (s_axil_araddr)
      ADDR_CONTROL: read_value = {30'd0, auto_drop_enable, 1'b0};
      ADDR_STATUS: read_value = {29'd0, flushing, frame_open, hold};
      ADDR_ORIGIN_X: read_value = 32'(origin_x_reg);
      ADDR_ORIGIN_Y: read_value = 32'(origin_y_reg);
      ADDR_ORIGIN_Z: read_value = 32'(origin_z_reg);
      ADDR_PARTICLES: read_value = particle_count;
      ADDR_OUT_OF_ORDER: read_value = out_of_order_count;
      ADDR_PLANES: read_value = plane_count_next;
      ADDR_FRAMES: read_value = frame_count_next;
      ADDR_CONFIG: read_value = 32'(LANES);
      default: read_value = '0;
    endcase
  end

  // Read response
  assign read_accept = s_axil_arvalid & s_axil_arready;
  assign s_axil_arready = ~read_pending & cfg_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_pending <= 1'b0;
      read_response <= RESP_OKAY;
      read_data <= '0;
    end else if (read_accept) begin
      read_pending <= 1'b1;
      read_response <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      read_data <= read_value;
    end else if (s_axil_rready) begin
      read_pending <= 1'b0;
    end
  end

  assign s_axil_rvalid = read_pending & cfg_rst_n;
  assign s_axil_rresp = read_response & {2{s_axil_rvalid}};
  assign s_axil_rdata = read_data & {32{s_axil_rvalid}};

endmodule
