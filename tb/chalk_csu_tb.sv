// Chalk-CSU testbench

`timescale 1ns / 1ps

module chalk_csu_tb;

  // register offsets
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ORIGIN_X = 8'h08;
  localparam logic [7:0] ORIGIN_Y = 8'h0C;
  localparam logic [7:0] ORIGIN_Z = 8'h10;
  localparam logic [7:0] PARTICLES = 8'h14;
  localparam logic [7:0] OUT_OF_ORDER = 8'h18;
  localparam logic [7:0] PLANES = 8'h1C;
  localparam logic [7:0] FRAMES = 8'h20;
  localparam logic [7:0] CONFIG = 8'h24;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // case file sizes
  localparam int PARTICLE_LIMIT = 8192;
  localparam int FRAME_LIMIT = 256;
  localparam int PLANE_LIMIT = 4096;
  localparam int WORD_LIMIT = 65536;
  localparam int COUNT_LIMIT = 64;

  // waits, in cycles
  localparam int PARTICLE_WAIT_LIMIT = 40000;
  localparam int CHANNEL_WAIT_LIMIT = 2000;
  localparam int AUTO_WAIT_LIMIT = 3000;
  localparam int TRAFFIC_WINDOW = 100;

  // particle flags above tdata
  localparam int FLAG_LAST = 128;
  localparam int FLAG_OUT_OF_ORDER = 129;
  localparam int FLAG_ORIGIN_WRITE = 130;
  localparam int FLAG_STRAY_DROP = 131;
  localparam int FLAG_FLUSH_PROBE = 132;
  localparam int FLAG_CONFIG_RESET = 133;
  localparam int FLAG_BUSY_DROP = 134;
  localparam int FLAG_ADVANCE = 135;
  localparam int FLAG_BACK_TO_BACK = 136;
  localparam int FLAG_WRITE_AT_ONCE = 137;
  localparam int FLAG_SAME_EDGE_WRITE = 138;
  localparam int FLAG_TIGHT_ORIGIN = 139;
  localparam int FLAG_AUTO_ON = 140;
  localparam int FLAG_AUTO_OFF = 141;
  localparam int FLAG_AUTO_DROPPED = 142;
  localparam int FLAG_ANSWER_AUTO = 143;
  localparam int FLAG_ANSWER_BOTH = 144;
  localparam int FLAG_ANSWER_RESET_EDGE = 145;
  localparam int FLAG_SWEEP = 146;
  localparam int FLAG_TIMED = 147;

  // AUTO_DROP sweep and rate records
  // The sweep's first write comes SWEEP_LEAD clk edges plus the issue time of one particle after the port takes the
  // swept particle, because the particle ahead of it issues first. That is six edges ahead of the take edge.
  localparam int SWEEP_LEAD = 6;
  localparam int SWEEP_LIMIT = 64;
  localparam int OUTCOME_HELD = 0;
  localparam int OUTCOME_DROPPED = 1;
  localparam int OUTCOME_SEEN = 2;
  localparam int TIMED_LIMIT = 1024;

  // config reset origin test
  // Frames open at clk edges Rl - 1 to Rl + 3 around a config reset first sampled at Rl, first alone and then with a
  // write of ORIGIN_Z taken at Rl, which the reset must undo before it reaches the core.
  localparam int RESET_ORIGIN_FIRST = -1;
  localparam int RESET_ORIGIN_LAST = 3;
  localparam logic [31:0] RESET_EDGE_ORIGIN_Z = 32'h0000_5800;
  localparam int RESET_ORIGIN_WAIT = 5000;

  // segment fields in the counts file
  localparam int SEGMENT_PARTICLE_FIRST = 0;
  localparam int SEGMENT_PARTICLE_COUNT = 1;
  localparam int SEGMENT_FRAME_FIRST = 2;
  localparam int SEGMENT_FRAME_COUNT = 3;
  localparam int SEGMENT_PLANE_FIRST = 4;
  localparam int SEGMENT_PLANE_COUNT = 5;
  localparam int SEGMENT_WORD_FIRST = 6;
  localparam int SEGMENT_WORD_COUNT = 7;
  localparam int SEGMENT_ADDED = 8;
  localparam int SEGMENT_DROPPED = 9;
  localparam int SEGMENT_PLANES = 10;
  localparam int SEGMENT_FRAMES = 11;
  localparam int SEGMENT_FIELDS = 12;

  // grid ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_LOW = 3;
  localparam int READY_MANUAL = 4;
  localparam int READY_STALL = 5;

  // write channel orders
  localparam int WRITE_TOGETHER = 0;
  localparam int WRITE_ADDRESS_FIRST = 1;
  localparam int WRITE_DATA_FIRST = 2;
  localparam int WRITE_RANDOM = 3;

  // review stall pattern
  localparam int STALL_LIMIT = 64;
  localparam int PLANE_SEEN_LIMIT = 512;

  // read checks
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_RANGE = 1;
  localparam int CHECK_STATUS = 2;
  localparam int CHECK_CONFIG = 3;

  // transaction states
  localparam int TRANSACTION_IDLE = 0;
  localparam int TRANSACTION_ACCEPTED = 1;
  localparam int TRANSACTION_DONE = 2;
  localparam int TRANSACTION_LOST = 3;

  // ports
  logic clk;
  logic rst_n;
  logic s_part_tvalid;
  logic s_part_tready;
  logic [127:0] s_part_tdata;
  logic s_part_tlast;
  logic m_grid_tvalid;
  logic m_grid_tready;
  logic [255:0] m_grid_tdata;
  logic m_grid_tlast;
  logic [8:0] m_grid_tuser;
  logic cfg_rst_n;
  logic cfg_phase;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  chalk_csu dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_part_tvalid(s_part_tvalid),
    .s_part_tready(s_part_tready),
    .s_part_tdata(s_part_tdata),
    .s_part_tlast(s_part_tlast),
    .m_grid_tvalid(m_grid_tvalid),
    .m_grid_tready(m_grid_tready),
    .m_grid_tdata(m_grid_tdata),
    .m_grid_tlast(m_grid_tlast),
    .m_grid_tuser(m_grid_tuser),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [147:0] particle_data [PARTICLE_LIMIT];
  logic [53:0] frame_origin [FRAME_LIMIT];
  logic [8:0] plane_data [PLANE_LIMIT];
  logic [279:0] word_data [WORD_LIMIT];
  logic [31:0] count_data [COUNT_LIMIT];
  int segment_total;

  // run settings
  string test_list;
  string test_names [$];
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  int cycle_limit;
  int test_start_cycle;
  bit started;
  int failures;
  event observed;

  // values for the next drive
  logic next_rst_n;
  logic next_cfg_rst_n;
  logic next_part_valid;
  logic [147:0] next_part;
  logic next_awvalid;
  logic [7:0] next_awaddr;
  logic next_wvalid;
  logic [31:0] next_wdata;
  logic [3:0] next_wstrb;
  logic next_bready;
  logic next_arvalid;
  logic [7:0] next_araddr;
  logic next_rready;
  logic next_grid_ready;
  int ready_mode;
  int ready_percent;
  int gap_percent;
  int response_delay_max;
  logic [147:0] applied_part;
  int write_order;

  // clock and reset models
  int cycle;
  bit reset_q;
  int reset_edges;
  int core_since_release;
  bit core_judged;
  bit phase_model;
  bit cfg_reset_q;
  int cfg_low_edges;
  int cfg_since_release;
  int cfg_edges_since_core_release;
  bit axil_judged;
  bit part_gate;
  bit part_gate_fresh;
  int part_gate_cycle;
  int core_release_cycle;
  int accepted_in_config_reset;

  // grid stream checker
  int grid_segment;
  int grid_plane;
  int grid_plane_end;
  int grid_beat;
  int grid_word;
  int grid_word_end;
  bit grid_waiting;
  int grid_pattern_plane;
  int grid_pattern_beat;
  int stall_left;
  int planes_done;
  int frames_done;
  int plane_seen_cycle [PLANE_SEEN_LIMIT];

  // particle port
  bit part_accept_now;
  int part_accept_cycle;
  int first_accept_cycle;
  int inorder_accepted;
  int dropped_accepted;
  bit driver_abort;
  bit measure;
  int measure_count;
  int measure_skip;
  int measure_gap_max;
  int measure_first;
  int measure_last;
  realtime measure_first_time;
  realtime measure_last_time;

  // register model
  bit auto_drop_model;
  logic [16:0] origin_x_model;
  logic [16:0] origin_y_model;
  logic [19:0] origin_z_model;
  int lanes;
  logic [31:0] particles_low;
  logic [31:0] dropped_low;

  // write channel
  bit write_busy;
  bit write_hold;
  int write_status;
  bit write_pending;
  bit address_held;
  bit data_held;
  logic [7:0] held_address;
  logic [31:0] held_data;
  logic [3:0] held_strobe;
  bit address_taken;
  bit data_taken;
  int address_taken_cycle;
  int data_taken_cycle;
  logic [1:0] write_response_expected;
  logic [1:0] write_response_seen;
  int write_accept_cycle;

  // read channel
  bit read_busy;
  int read_status;
  bit read_pending;
  bit read_fresh;
  bit read_shown;
  bit read_hold;
  logic [7:0] read_address;
  int read_check;
  logic [31:0] read_expected;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [1:0] read_response_expected;
  logic [31:0] read_data_seen;
  int read_accept_cycle;

  // software agents
  int held_accepted;
  int held_ordinal [$];
  logic [147:0] held_flags [$];
  int reset_edge_answers;
  bit auto_checks;
  int last_beat_cycle;
  int drops_issued;
  bit drop_busy;
  bit config_reset_busy;
  bit poll_stop;
  bit poll_running;
  bit flush_probe_done;
  bit origin_writer_busy;

  // AUTO_DROP writes and sweep
  bit setting_request;
  bit setting_value;
  bit sweep_request;
  bit sweep_armed;
  bit sweep_even;
  int sweep_offer_cycle;
  bit control_busy;
  bit sweep_busy;
  int sweep_group;
  int sweep_points;
  int sweep_first;
  int sweep_accept_cycle;
  bit sweep_outcome [SWEEP_LIMIT];
  bit drop_sweep;
  int drop_sweep_outcome [SWEEP_LIMIT];

  // rate records
  int timed_added [TIMED_LIMIT];
  int timed_added_count;
  int timed_dropped [TIMED_LIMIT];
  int timed_dropped_count;

  // grid stalls after window advances
  int advance_count;
  int advance_accept_cycle [STALL_LIMIT];
  int advance_delay;
  int stall_start [STALL_LIMIT];
  int stall_length [STALL_LIMIT];
  int stall_total;

  // report a failure
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= 10) begin
      $display("BENCH FAIL stopping after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic int segment_field(int segment, int field);
    return int'(count_data[1 + SEGMENT_FIELDS * segment + field]);
  endfunction

  // register decode
  function automatic bit mapped(logic [7:0] address);
    return address inside {CONTROL, STATUS, ORIGIN_X, ORIGIN_Y, ORIGIN_Z, PARTICLES, OUT_OF_ORDER,
                           PLANES, FRAMES, CONFIG};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8 * i +: 8] = strobe[i] ? data[8 * i +: 8] : old[8 * i +: 8];
    end
    return result;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // drive after each rising edge, observe just before the next
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      apply_inputs();
      #(period_ns * 0.65);
      observe();
      ->observed;
    end
  end

  function automatic logic grid_ready_pattern();
    int position;
    int length;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end

    // stall once at four points of every plane, sweeping all 128 beats over 32 planes
    for (int j = 0; j < 4; j++) begin
      position = (grid_plane * 53 + 32 * j) % 128;
      if (grid_beat == position && !(grid_pattern_plane == grid_plane && grid_pattern_beat == grid_beat)) begin
        grid_pattern_plane = grid_plane;
        grid_pattern_beat = grid_beat;
        length = 1 + (grid_plane + j) % 7;
        if (grid_plane % 8 == 5 && j == 0) begin
          length = 200;
        end
        stall_left = length - 1;
        return 1'b0;
      end
    end
    return 1'($urandom_range(99) < 90);
  endfunction

  task automatic apply_inputs();
    rst_n = next_rst_n;
    cfg_rst_n = next_cfg_rst_n;

    // particle stream, with junk while idle
    s_part_tvalid = next_part_valid;
    s_part_tdata = next_part_valid ? next_part[127:0] : {$urandom, $urandom, $urandom, $urandom};
    s_part_tlast = next_part_valid ? next_part[FLAG_LAST] : 1'($urandom);
    applied_part = next_part;

    // grid stream
    case (ready_mode)
      READY_ALWAYS: m_grid_tready = 1'b1;
      READY_RANDOM: m_grid_tready = 1'($urandom_range(99) < ready_percent);
      READY_PATTERN: m_grid_tready = grid_ready_pattern();
      READY_LOW: m_grid_tready = 1'b0;
      READY_STALL: begin
        m_grid_tready = stall_left == 0;
        if (stall_left > 0) begin
          stall_left--;
        end
      end
      default: m_grid_tready = next_grid_ready;
    endcase

    // AXI4-Lite, with junk while idle
    s_axil_awvalid = next_awvalid;
    s_axil_awaddr = next_awvalid ? next_awaddr : 8'($urandom);
    s_axil_wvalid = next_wvalid;
    s_axil_wdata = next_wvalid ? next_wdata : $urandom;
    s_axil_wstrb = next_wvalid ? next_wstrb : 4'($urandom);
    s_axil_bready = next_bready;
    s_axil_arvalid = next_arvalid;
    s_axil_araddr = next_arvalid ? next_araddr : 8'($urandom);
    s_axil_rready = next_rready;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // grid stream checks
  function automatic void start_grid_segment(int segment);
    grid_segment = segment;
    grid_plane = segment_field(segment, SEGMENT_PLANE_FIRST);
    grid_plane_end = grid_plane + segment_field(segment, SEGMENT_PLANE_COUNT);
    grid_word = segment_field(segment, SEGMENT_WORD_FIRST);
    grid_word_end = grid_word + segment_field(segment, SEGMENT_WORD_COUNT);
    grid_beat = 0;
  endfunction

  function automatic void check_grid();
    logic [255:0] data;
    logic [8:0] user;
    logic [23:0] key;
    bit hit;

    if (m_grid_tvalid !== 1'b1) begin
      if (m_grid_tvalid !== 1'b0) begin
        fail("m_grid_tvalid unknown");
      end
      if (m_grid_tdata !== '0 || m_grid_tlast !== 1'b0 || m_grid_tuser !== '0) begin
        fail("grid outputs not zero while m_grid_tvalid is low");
      end
      if (grid_waiting) begin
        fail("m_grid_tvalid fell before its beat was taken");
      end
      grid_waiting = 1'b0;
      return;
    end

    if (grid_plane >= grid_plane_end) begin
      fail($sformatf("unexpected grid beat, tuser %03h tlast %0d", m_grid_tuser, m_grid_tlast));
      grid_waiting = !m_grid_tready;
      return;
    end

    // note when a plane's first beat shows
    if (grid_beat == 0 && grid_plane < PLANE_SEEN_LIMIT && plane_seen_cycle[grid_plane] < 0) begin
      plane_seen_cycle[grid_plane] = cycle;
    end

    // expected beat
    key = {grid_plane[16:0], grid_beat[6:0]};
    hit = grid_word < grid_word_end && word_data[grid_word][279:256] == key;
    data = hit ? word_data[grid_word][255:0] : '0;
    user = plane_data[grid_plane];
    if (m_grid_tdata !== data || m_grid_tlast !== (grid_beat == 127) || m_grid_tuser !== user) begin
      fail($sformatf("grid beat %0d of plane %0d (tuser %03h): got tuser %03h tlast %0d data %064h, expected %064h",
                     grid_beat, grid_plane, user, m_grid_tuser, m_grid_tlast, m_grid_tdata, data));
    end
    grid_waiting = !m_grid_tready;
    if (!m_grid_tready) begin
      return;
    end

    // take the beat
    last_beat_cycle = cycle;
    if (hit) begin
      grid_word++;
    end
    if (grid_beat == 127) begin
      planes_done++;
      if (user[8]) begin
        frames_done++;
      end
      grid_beat = 0;
      grid_plane++;
    end else begin
      grid_beat++;
    end
  endfunction

  function automatic void check_particle_port();
    part_accept_now = s_part_tvalid && s_part_tready === 1'b1;

    // tready waits for the config registers after every core reset
    if (reset_q) begin
      if (!part_gate && s_part_tready !== 1'b0) begin
        fail($sformatf("s_part_tready %b before edge A+%0d of a core reset, config registers still in reset",
                       s_part_tready, core_since_release));
      end
      if (part_gate_fresh && s_part_tready !== 1'b1) begin
        fail($sformatf("s_part_tready %b before edge A+%0d of a core reset, the first cycle it must be high",
                       s_part_tready, core_since_release));
      end
    end
    if (!part_accept_now) begin
      return;
    end

    part_accept_cycle = cycle;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    if (!cfg_reset_q) begin
      accepted_in_config_reset++;
    end
    if (applied_part[FLAG_ADVANCE] && advance_count < STALL_LIMIT) begin
      advance_accept_cycle[advance_count] = cycle;
      advance_count++;
    end
    if (applied_part[FLAG_OUT_OF_ORDER]) begin
      dropped_accepted++;
      held_accepted++;
      held_ordinal.push_back(dropped_accepted);
      held_flags.push_back(applied_part);
    end else if (applied_part[FLAG_AUTO_DROPPED] || applied_part[FLAG_SWEEP]) begin
      dropped_accepted++;
      held_accepted += applied_part[FLAG_SWEEP];
    end else begin
      inorder_accepted++;
    end
    if (applied_part[FLAG_SWEEP]) begin
      sweep_accept_cycle = cycle;
    end
    if (applied_part[FLAG_TIMED] && !applied_part[FLAG_OUT_OF_ORDER]) begin
      if (applied_part[FLAG_AUTO_DROPPED] && timed_dropped_count < TIMED_LIMIT) begin
        timed_dropped[timed_dropped_count++] = cycle;
      end else if (!applied_part[FLAG_AUTO_DROPPED] && timed_added_count < TIMED_LIMIT) begin
        timed_added[timed_added_count++] = cycle;
      end
    end

    // rate, optionally leaving out the particles that fill the input buffer
    if (measure) begin
      if (measure_skip > 0) begin
        measure_skip--;
        return;
      end
      if (measure_count == 0) begin
        measure_first = cycle;
        measure_first_time = $realtime;
      end else if (cycle - measure_last > measure_gap_max) begin
        measure_gap_max = cycle - measure_last;
      end
      measure_last = cycle;
      measure_last_time = $realtime;
      measure_count++;
    end
  endfunction

  // register reads
  function automatic void expect_read(logic [7:0] address);
    read_address = address;
    read_check = CHECK_EXACT;
    read_expected = '0;
    read_response_expected = OKAY;
    case (address)
      ORIGIN_X: read_expected = {15'd0, origin_x_model};
      ORIGIN_Y: read_expected = {15'd0, origin_y_model};
      ORIGIN_Z: read_expected = {12'd0, origin_z_model};
      STATUS: read_check = CHECK_STATUS;
      CONFIG: read_check = CHECK_CONFIG;
      PLANES: read_expected = planes_done;
      FRAMES: read_expected = frames_done;
      PARTICLES: begin
        read_check = CHECK_RANGE;
        read_low = particles_low;
        read_high = inorder_accepted;
      end
      OUT_OF_ORDER: begin
        read_check = CHECK_RANGE;
        read_low = dropped_low;
        read_high = dropped_accepted;
      end
      CONTROL: read_expected = {30'd0, auto_drop_model, 1'b0};
      default: read_response_expected = SLVERR;
    endcase
  endfunction

  function automatic void check_read_data();
    string name;
    name = $sformatf("read of %02h", read_address);
    if (s_axil_rresp !== read_response_expected) begin
      fail($sformatf("%s: rresp %0d, expected %0d", name, s_axil_rresp, read_response_expected));
    end
    case (read_check)
      CHECK_EXACT: begin
        if (s_axil_rdata !== read_expected) begin
          fail($sformatf("%s: rdata %08h, expected %08h", name, s_axil_rdata, read_expected));
        end
      end
      CHECK_RANGE: begin
        if (s_axil_rdata < read_low || s_axil_rdata > read_high) begin
          fail($sformatf("%s: rdata %0d outside %0d to %0d", name, s_axil_rdata, read_low, read_high));
        end
      end
      CHECK_STATUS: begin
        if (s_axil_rdata[31:3] !== '0) begin
          fail($sformatf("%s: unused STATUS bits set, %08h", name, s_axil_rdata));
        end
        if (s_axil_rdata[0] && held_accepted == 0) begin
          fail("STATUS.HOLD set with no out-of-order particle held for software");
        end
      end
      default: begin
        if (s_axil_rdata[31:4] !== '0 || !(s_axil_rdata[3:0] inside {4'd4, 4'd8})) begin
          fail($sformatf("CONFIG reads %08h, LANES must be 4 or 8", s_axil_rdata));
        end
        if (lanes != 0 && int'(s_axil_rdata[3:0]) != lanes) begin
          fail("CONFIG.LANES changed");
        end
      end
    endcase
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      CONTROL: auto_drop_model = strobe[0] ? data[1] : auto_drop_model;
      ORIGIN_X: origin_x_model = 17'(merge({15'd0, origin_x_model}, data, strobe));
      ORIGIN_Y: origin_y_model = 17'(merge({15'd0, origin_y_model}, data, strobe));
      ORIGIN_Z: origin_z_model = 20'(merge({12'd0, origin_z_model}, data, strobe));
      default: ;
    endcase
  endfunction

  // AXI4-Lite checks
  function automatic void check_axil(bit cfg_edge);
    bit window;
    bit reset_now;
    bit grace;
    bit expected;
    bit accepted;
    bit address_ready;
    bit data_ready;
    bit next_write_pending;
    bit next_read_pending;
    bit next_read_fresh;

    // the handshake state is still live in the first cfg_clk cycle of a config reset
    window = !cfg_reset_q && cfg_low_edges == 1;

    if (!cfg_reset_q && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("AXI4-Lite ready high while the config reset is asserted");
    end

    // write readies follow the held channels and the response alone
    address_ready = cfg_reset_q && !address_held && !write_pending;
    data_ready = cfg_reset_q && !data_held && !write_pending;
    if (s_axil_awready !== address_ready || s_axil_wready !== data_ready) begin
      fail($sformatf("awready %b wready %b, expected %b %b (awvalid %b wvalid %b, held %0d %0d, response %0d)",
                     s_axil_awready, s_axil_wready, address_ready, data_ready, s_axil_awvalid, s_axil_wvalid,
                     address_held, data_held, write_pending));
    end

    // write response, high from the write's edge to the edge that takes it
    if (!window) begin
      if (s_axil_bvalid !== write_pending) begin
        fail($sformatf("bvalid %b, expected %0d", s_axil_bvalid, write_pending));
      end
      if (write_pending && s_axil_bvalid && s_axil_bresp !== write_response_expected) begin
        fail($sformatf("bresp %0d, expected %0d", s_axil_bresp, write_response_expected));
      end
    end
    if (!s_axil_bvalid && s_axil_bresp !== 2'd0) begin
      fail($sformatf("bresp %0d while bvalid is low", s_axil_bresp));
    end

    // read response
    if (!window) begin
      if (!read_pending && s_axil_rvalid) begin
        fail("rvalid high with no read outstanding");
      end
      if (read_pending && !read_fresh && !s_axil_rvalid) begin
        fail("rvalid low one cfg_clk edge after the read was accepted");
      end
      if (read_pending && read_shown && !s_axil_rvalid) begin
        fail("rvalid fell before rready");
      end
      if (read_pending && s_axil_rvalid) begin
        check_read_data();
      end
      read_shown = read_pending && s_axil_rvalid;
    end
    if (!s_axil_rvalid && (s_axil_rdata !== '0 || s_axil_rresp !== 2'd0)) begin
      fail($sformatf("rdata %08h rresp %0d while rvalid is low", s_axil_rdata, s_axil_rresp));
    end

    if (!cfg_edge) begin
      return;
    end

    // transfers at this cfg_clk edge
    reset_now = cfg_reset_q && !cfg_rst_n;
    grace = cfg_since_release == 1;
    next_write_pending = write_pending;
    next_read_pending = read_pending;
    next_read_fresh = 1'b0;

    if (!window && write_pending && s_axil_bvalid && s_axil_bready) begin
      next_write_pending = 1'b0;
      write_response_seen = s_axil_bresp;
      write_status = TRANSACTION_DONE;
    end
    if (!window && read_pending && s_axil_rvalid && s_axil_rready) begin
      next_read_pending = 1'b0;
      read_data_seen = s_axil_rdata;
      read_status = TRANSACTION_DONE;
      if (read_address == PARTICLES) begin
        particles_low = s_axil_rdata;
      end
      if (read_address == OUT_OF_ORDER) begin
        dropped_low = s_axil_rdata;
      end
    end

    // read before write, so that a read at the same edge sees the old value
    if (s_axil_arvalid) begin
      expected = cfg_reset_q && !read_pending;
      accepted = s_axil_arready;
      if ((!grace && accepted != expected) || (accepted && !expected)) begin
        fail($sformatf("arready %0d, expected %0d", accepted, expected));
      end
      if (accepted) begin
        read_accept_cycle = cycle;
        if (reset_now) begin
          read_status = TRANSACTION_LOST;
        end else begin
          expect_read(s_axil_araddr);
          next_read_pending = 1'b1;
          next_read_fresh = 1'b1;
          read_shown = 1'b0;
          read_status = TRANSACTION_ACCEPTED;
        end
      end
    end

    // take address and data on their own, and write once both are in
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      address_held = 1'b1;
      held_address = s_axil_awaddr;
      address_taken = 1'b1;
      address_taken_cycle = cycle;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
      data_held = 1'b1;
      held_data = s_axil_wdata;
      held_strobe = s_axil_wstrb;
      data_taken = 1'b1;
      data_taken_cycle = cycle;
    end
    if (address_held && data_held) begin
      address_held = 1'b0;
      data_held = 1'b0;
      write_accept_cycle = cycle;
      if (reset_now) begin
        write_status = TRANSACTION_LOST;
      end else begin
        apply_write(held_address, held_data, held_strobe);
        write_response_expected = mapped(held_address) ? OKAY : SLVERR;
        next_write_pending = 1'b1;
        write_status = TRANSACTION_ACCEPTED;
      end
    end

    // a config reset loses a half write and every outstanding response
    if (reset_now) begin
      if (next_write_pending || address_held || data_held) begin
        write_status = TRANSACTION_LOST;
      end
      if (next_read_pending) begin
        read_status = TRANSACTION_LOST;
      end
      address_held = 1'b0;
      data_held = 1'b0;
      next_write_pending = 1'b0;
      next_read_pending = 1'b0;
      read_shown = 1'b0;
      origin_x_model = '0;
      origin_y_model = '0;
      origin_z_model = '0;
      auto_drop_model = 1'b0;
    end
    write_pending = next_write_pending;
    read_pending = next_read_pending;
    read_fresh = next_read_fresh;
  endfunction

  function automatic void core_reset_entry();
    if (grid_segment + 1 < segment_total) begin
      start_grid_segment(grid_segment + 1);
    end else begin
      grid_plane_end = grid_plane;
    end
    grid_waiting = 1'b0;
    driver_abort = 1'b1;
    planes_done = 0;
    frames_done = 0;
    inorder_accepted = 0;
    dropped_accepted = 0;
    held_accepted = 0;
    held_ordinal.delete();
    held_flags.delete();
    particles_low = 0;
    dropped_low = 0;
    drops_issued = 0;
  endfunction

  function automatic void observe();
    bit cfg_edge;
    cycle++;
    if (cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog, test %s ran %0d cycles", test_name, cycle - test_start_cycle));
      $finish;
    end
    cfg_edge = cfg_phase === 1'b1;

    // register port, ahead of the stream checks so that a read sees the counts before this edge
    if (axil_judged) begin
      check_axil(cfg_edge);
    end

    // core outputs
    if (core_judged) begin
      if (!reset_q) begin
        if (s_part_tready !== 1'b0 || m_grid_tvalid !== 1'b0 || cfg_phase !== 1'b0) begin
          fail($sformatf("during core reset: s_part_tready %0d m_grid_tvalid %0d cfg_phase %0d",
                         s_part_tready, m_grid_tvalid, cfg_phase));
        end
      end else begin
        if (cfg_phase !== phase_model) begin
          fail($sformatf("cfg_phase %0d, expected %0d", cfg_phase, phase_model));
        end
        check_grid();
      end
      check_particle_port();
    end

    // open the particle port at the first edge from A+5 on that finds the config reset released
    part_gate_fresh = 1'b0;
    if (!rst_n) begin
      part_gate = 1'b0;
    end else if (!part_gate && reset_q && core_since_release >= 5 && cfg_reset_q) begin
      part_gate = 1'b1;
      part_gate_fresh = 1'b1;
      part_gate_cycle = cycle;
    end
    if (rst_n && !reset_q) begin
      core_release_cycle = cycle;
    end

    // config reset model, on cfg_clk edges
    if (cfg_edge) begin
      if (reset_q) begin
        cfg_edges_since_core_release++;
      end
      if (!cfg_rst_n) begin
        cfg_low_edges++;
        cfg_since_release = 0;
      end else begin
        cfg_low_edges = 0;
        cfg_since_release++;
      end
      cfg_reset_q = cfg_rst_n;
      if (cfg_low_edges >= 2 && cfg_edges_since_core_release >= 2) begin
        axil_judged = 1'b1;
      end
    end

    // core reset model
    if (!rst_n) begin
      if (reset_q && core_judged) begin
        core_reset_entry();
      end
      reset_edges++;
      core_since_release = 0;
      cfg_edges_since_core_release = 0;
    end else if (core_since_release < 1000) begin
      core_since_release++;
    end
    phase_model = reset_q ? !phase_model : 1'b0;
    reset_q = rst_n;
    if (reset_edges >= 2) begin
      core_judged = 1'b1;
    end
  endfunction

  // wait for cycles
  task automatic step(int count = 1);
    repeat (count) @(observed);
  endtask

  // offer a write address until it is taken or the write is lost
  task automatic offer_address(input logic [7:0] address);
    int waited;
    address_taken = 1'b0;
    next_awvalid = 1'b1;
    next_awaddr = address;
    waited = 0;
    while (!address_taken && write_status != TRANSACTION_LOST) begin
      step();
      waited++;
      if (waited > CHANNEL_WAIT_LIMIT) begin
        fail($sformatf("write address %02h never taken", address));
        break;
      end
    end
    next_awvalid = 1'b0;
  endtask

  task automatic offer_data(input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    data_taken = 1'b0;
    next_wvalid = 1'b1;
    next_wdata = data;
    next_wstrb = strobe;
    waited = 0;
    while (!data_taken && write_status != TRANSACTION_LOST) begin
      step();
      waited++;
      if (waited > CHANNEL_WAIT_LIMIT) begin
        fail($sformatf("write data %08h never taken", data));
        break;
      end
    end
    next_wvalid = 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit lost, input int order = WRITE_TOGETHER,
                            input int spacing = 0);
    int waited;
    while (write_busy) begin
      step();
    end
    write_busy = 1'b1;
    write_status = TRANSACTION_IDLE;
    if (order == WRITE_RANDOM) begin
      order = $urandom_range(2);
      spacing = $urandom_range(3);
    end

    // address and data, in the given order and spaced in cfg_clk cycles
    case (order)
      WRITE_ADDRESS_FIRST: begin
        offer_address(address);
        step(2 * spacing);
        if (write_status != TRANSACTION_LOST) begin
          offer_data(data, strobe);
        end
      end
      WRITE_DATA_FIRST: begin
        offer_data(data, strobe);
        step(2 * spacing);
        if (write_status != TRANSACTION_LOST) begin
          offer_address(address);
        end
      end
      default: begin
        fork
          offer_address(address);
          offer_data(data, strobe);
        join
      end
    endcase
    waited = 0;
    while (write_status == TRANSACTION_IDLE) begin
      step();
      waited++;
      if (waited > CHANNEL_WAIT_LIMIT) begin
        fail($sformatf("write to %02h never performed", address));
        break;
      end
    end

    // response
    if (write_status == TRANSACTION_ACCEPTED) begin
      step($urandom_range(response_delay_max));
      while (write_hold && write_status == TRANSACTION_ACCEPTED) begin
        step();
      end
      next_bready = 1'b1;
      waited = 0;
      while (write_status == TRANSACTION_ACCEPTED) begin
        step();
        waited++;
        if (waited > CHANNEL_WAIT_LIMIT) begin
          fail($sformatf("write to %02h never answered", address));
          break;
        end
      end
      next_bready = 1'b0;
    end
    lost = write_status == TRANSACTION_LOST;
    response = write_response_seen;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit lost);
    int waited;
    while (read_busy) begin
      step();
    end
    read_busy = 1'b1;
    read_status = TRANSACTION_IDLE;
    next_arvalid = 1'b1;
    next_araddr = address;

    // address
    waited = 0;
    while (read_status == TRANSACTION_IDLE) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("read of %02h never accepted", address));
        break;
      end
    end
    next_arvalid = 1'b0;

    // data
    if (read_status == TRANSACTION_ACCEPTED) begin
      step($urandom_range(response_delay_max));
      while (read_hold && read_status == TRANSACTION_ACCEPTED) begin
        step();
      end
      next_rready = 1'b1;
      waited = 0;
      while (read_status == TRANSACTION_ACCEPTED) begin
        step();
        waited++;
        if (waited > 2000) begin
          fail($sformatf("read of %02h never answered", address));
          break;
        end
      end
      next_rready = 1'b0;
    end
    lost = read_status == TRANSACTION_LOST;
    data = read_data_seen;
    read_busy = 1'b0;
  endtask

  // one read on a channel that the caller holds, answered at once
  task automatic read_transfer(input logic [7:0] address, output logic [31:0] data);
    int waited;
    read_status = TRANSACTION_IDLE;
    next_arvalid = 1'b1;
    next_araddr = address;
    waited = 0;
    while (read_status == TRANSACTION_IDLE && waited <= CHANNEL_WAIT_LIMIT) begin
      step();
      waited++;
    end
    next_arvalid = 1'b0;
    next_rready = 1'b1;
    waited = 0;
    while (read_status == TRANSACTION_ACCEPTED && waited <= CHANNEL_WAIT_LIMIT) begin
      step();
      waited++;
    end
    next_rready = 1'b0;
    if (read_status != TRANSACTION_DONE) begin
      fail($sformatf("read of %02h not completed", address));
    end
    data = read_data_seen;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit lost;
    axil_write(address, data, strobe, response, lost, write_order);
    if (lost) begin
      fail($sformatf("write to %02h lost", address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit lost;
    axil_read(address, data, lost);
    if (lost) begin
      fail($sformatf("read of %02h lost", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  // power-up sequence
  task automatic power_up();
    next_rst_n = 1'b0;
    next_cfg_rst_n = 1'b0;
    step(6);
    next_rst_n = 1'b1;

    // hold the config reset for exactly two cfg_clk edges after the core reset ends
    while (!(reset_q && cfg_edges_since_core_release >= 2)) begin
      step();
    end
    next_cfg_rst_n = 1'b1;
    while (!cfg_reset_q) begin
      step();
    end
    $display("power-up done at cycle %0d", cycle);
  endtask

  // software side of out-of-order particles
  task automatic drop_agent();
    logic [31:0] value;
    logic [31:0] answer;
    logic [147:0] flags;
    int expected;
    int waited;
    forever begin
      while (held_ordinal.size() == 0) begin
        step();
      end
      drop_busy = 1'b1;
      expected = held_ordinal.pop_front();
      flags = held_flags.pop_front();

      // wait for the hold to be counted
      waited = cycle;
      do begin
        read_register(OUT_OF_ORDER, value);
        if (value > expected) begin
          fail($sformatf("OUT_OF_ORDER %0d, expected at most %0d", value, expected));
        end
        if (cycle - waited > 5000) begin
          fail("out-of-order particle never held");
          break;
        end
      end while (value != expected);
      expect_register(STATUS, 32'h3, 32'h3);

      // a DROP without the bit or its strobe does nothing
      if (drops_issued % 2 == 0) begin
        write_register(CONTROL, 32'h1, 4'b1110);
      end else begin
        write_register(CONTROL, 32'hFFFF_FFFC, 4'hF);
      end
      if (auto_checks) begin
        write_register(CONTROL, 32'h3, 4'b1110);
      end
      step(16);
      expect_register(STATUS, 32'h1, 32'h1);
      expect_register(OUT_OF_ORDER, expected);
      if (auto_checks) begin
        expect_register(CONTROL, 32'h0);
      end

      // answer with DROP, AUTO_DROP or both
      answer = 32'h1;
      if (flags[FLAG_ANSWER_RESET_EDGE]) begin
        reset_edge_answer(expected);
        answer = 32'h2;
      end
      if (flags[FLAG_ANSWER_AUTO]) begin
        answer = 32'h2;
      end
      if (flags[FLAG_ANSWER_BOTH]) begin
        answer = 32'h3;
      end
      if (flags[FLAG_TIMED]) begin
        timed_answer(answer);
      end else begin
        write_register(CONTROL, answer, 4'b0001);
      end
      drops_issued++;
      $display("dropped out-of-order particle %0d at cycle %0d", drops_issued, cycle);

      // the particle stays counted once and AUTO_DROP reads back
      if (auto_checks) begin
        step(4);
        expect_register(STATUS, 32'h0, 32'h1);
        read_register(OUT_OF_ORDER, value);
        if (value < expected || value > dropped_accepted) begin
          fail($sformatf("OUT_OF_ORDER %0d after the drop, expected %0d, or up to %0d with later particles", value,
                         expected, dropped_accepted));
        end
        expect_register(CONTROL, answer & 32'h2);
      end
      drop_busy = 1'b0;
    end
  endtask

  // write CONTROL and read STATUS at the next cfg_clk edge, where AUTO_DROP has dropped the particle and DROP not yet
  task automatic timed_answer(input logic [31:0] value);
    logic [31:0] data;
    int write_edge;
    bit hold_expected;
    hold_expected = !value[1];
    while (write_busy || read_busy) begin
      step();
    end
    write_busy = 1'b1;
    read_busy = 1'b1;
    note_traffic($sformatf("CONTROL = %0d on a held particle", value), 1'b0);
    write_status = TRANSACTION_IDLE;
    fork
      offer_address(CONTROL);
      offer_data(value, 4'b0001);
    join
    write_edge = write_accept_cycle;
    fork
      take_response();
      read_transfer(STATUS, data);
    join
    write_busy = 1'b0;
    read_busy = 1'b0;
    if (read_accept_cycle != write_edge + 2) begin
      fail($sformatf("STATUS read at cycle %0d, not at the cfg_clk edge after the write at %0d", read_accept_cycle,
                     write_edge));
    end else if (data[0] !== hold_expected) begin
      fail($sformatf("STATUS.HOLD %0d at the cfg_clk edge after CONTROL = %0d, expected %0d", data[0], value,
                     hold_expected));
    end
    $display("CONTROL = %0d written at cycle %0d, STATUS.HOLD %0d at the next cfg_clk edge", value, write_edge,
             data[0]);
  endtask

  // keep a held particle through a config reset whose first edge takes a write of AUTO_DROP
  task automatic reset_edge_answer(int expected);
    logic [31:0] value;
    value = reset_edge_answers % 2 == 0 ? 32'h2 : 32'h3;
    reset_edge_answers++;
    note_traffic($sformatf("config reset with CONTROL = %0d at its first edge", value), 1'b0);
    config_reset_sequence(CONTROL, value, 1'b1);
    expect_register(STATUS, 32'h1, 32'h1);
    expect_register(OUT_OF_ORDER, expected);
    $display("particle still held after a config reset whose first edge took CONTROL = %0d, at cycle %0d", value,
             cycle);
  endtask

  // report the traffic around an event, and check that the AUTO_DROP cases place it in mid-traffic
  function automatic void note_traffic(string label, bit particles_too);
    int beat_age;
    int particle_age;
    beat_age = cycle - last_beat_cycle;
    particle_age = cycle - part_accept_cycle;
    $display("%s at cycle %0d: last grid beat %0d cycles before, last particle taken %0d cycles before", label, cycle,
             beat_age, particle_age);
    if (beat_age > TRAFFIC_WINDOW || (particles_too && particle_age > TRAFFIC_WINDOW)) begin
      fail($sformatf("case error: %s outside mid-traffic", label));
    end
  endfunction

  // settle the sequencer and set the sweep's starting value whenever the driver asks, then time the point's write
  // The driver aligns the cfg_clk phase and offers the next three particles itself, so they go out back to back.
  task automatic sweep_agent();
    bit clearing;
    int offset;
    logic [31:0] count;
    forever begin
      while (!sweep_request) begin
        step();
      end
      clearing = drop_sweep || sweep_group < sweep_points;
      offset = sweep_first + sweep_group % sweep_points;

      // start once the retire of this point's advance is leaving, which the sequencer no longer waits for
      while (planes_done != sweep_group || grid_beat < 8 || cycle - part_accept_cycle < 60 || write_busy ||
             read_busy) begin
        step();
      end
      write_register(CONTROL, clearing ? 32'h2 : 32'h0);
      read_register(OUT_OF_ORDER, count);

      // the write edge, offset + 3 edges after the offer, must be a cfg_clk edge
      sweep_even = (offset & 1) == 0;
      sweep_busy = 1'b1;
      sweep_request = 1'b0;
      while (!sweep_armed) begin
        step();
      end
      sweep_armed = 1'b0;
      if (drop_sweep) begin
        drop_sweep_point(sweep_group, offset, sweep_offer_cycle, count);
      end else begin
        sweep_point(sweep_group, clearing, offset, sweep_offer_cycle, count);
      end
      sweep_group++;
      sweep_busy = 1'b0;
    end
  endtask

  // write AUTO_DROP a set number of clk edges after the swept particle is taken, and read STATUS at that edge
  task automatic sweep_point(int group, bit clearing, int offset, int offer_cycle, logic [31:0] count);
    logic [31:0] data;
    logic [31:0] status_at_write;
    logic [1:0] response;
    bit lost;
    int write_edge;
    string outcome;
    write_edge = offer_cycle + 3 + offset;
    while (cycle < write_edge - 1) begin
      step();
    end
    if (group == 0 || group == sweep_points) begin
      note_traffic(clearing ? "first clearing write of the sweep" : "first setting write of the sweep", 1'b1);
    end
    fork
      axil_write(CONTROL, clearing ? 32'h0 : 32'h2, 4'b0001, response, lost);
      axil_read(STATUS, status_at_write, lost);
    join
    if (write_accept_cycle != write_edge || read_accept_cycle != write_edge || sweep_accept_cycle != offer_cycle + 3)
    begin
      fail($sformatf("sweep point %0d: particle taken at %0d, write at %0d, read at %0d, not at %0d and %0d", group,
                     sweep_accept_cycle, write_accept_cycle, read_accept_cycle, offer_cycle + 3, write_edge));
    end

    // judge the outcome once the particle has long reached the sequencer
    while (cycle < write_edge + 80) begin
      step();
    end
    read_register(STATUS, data);
    if (clearing) begin
      if (status_at_write[0]) begin
        fail($sformatf("sweep point %0d: STATUS.HOLD set at the edge that clears AUTO_DROP", group));
      end
      sweep_outcome[group] = data[0];
      outcome = data[0] ? "held, then dropped by DROP" : "dropped at once";
      if (data[0]) begin
        step(100);
        expect_register(STATUS, 32'h1, 32'h1);
        write_register(CONTROL, 32'h1, 4'b0001);
        step(8);
        expect_register(STATUS, 32'h0, 32'h1);
      end
    end else begin
      sweep_outcome[group] = status_at_write[0];
      outcome = status_at_write[0] ? "held, then dropped by the write" : "dropped at once, or held unseen";
      if (data[0]) begin
        fail($sformatf("sweep point %0d: particle still held 80 cycles after AUTO_DROP was set", group));
        write_register(CONTROL, 32'h1, 4'b0001);
      end
    end
    read_register(OUT_OF_ORDER, data);
    if (data != count + 1) begin
      fail($sformatf("sweep point %0d: OUT_OF_ORDER went from %0d to %0d", group, count, data));
    end
    $display("sweep point %0d: AUTO_DROP %s %0d clk edges after the particle is taken: %s", group,
             clearing ? "cleared" : "set", offset, outcome);
  endtask

  // write DROP with AUTO_DROP set a set number of clk edges after the swept particle is taken
  // STATUS is read at the next cfg_clk edge, the only one at which a particle held for one cycle shows.
  task automatic drop_sweep_point(int group, int offset, int offer_cycle, logic [31:0] count);
    logic [31:0] data;
    logic [31:0] status_after;
    int write_edge;
    string outcome;
    write_edge = offer_cycle + 3 + offset;
    while (cycle < write_edge - 1) begin
      step();
    end
    if (group == 0) begin
      note_traffic("first DROP of the sweep with AUTO_DROP set", 1'b1);
    end

    // write CONTROL = 1 and read STATUS at the following cfg_clk edge
    write_busy = 1'b1;
    read_busy = 1'b1;
    write_status = TRANSACTION_IDLE;
    fork
      offer_address(CONTROL);
      offer_data(32'h1, 4'b0001);
    join
    fork
      take_response();
      read_transfer(STATUS, status_after);
    join
    write_busy = 1'b0;
    read_busy = 1'b0;
    if (write_accept_cycle != write_edge || read_accept_cycle != write_edge + 2 ||
        sweep_accept_cycle != offer_cycle + 3) begin
      fail($sformatf("sweep point %0d: particle taken at %0d, write at %0d, read at %0d, not at %0d, %0d and %0d",
                     group, sweep_accept_cycle, write_accept_cycle, read_accept_cycle, offer_cycle + 3, write_edge,
                     write_edge + 2));
    end

    // judge the outcome once the particle has long reached the sequencer
    while (cycle < write_edge + 80) begin
      step();
    end
    read_register(STATUS, data);
    expect_register(CONTROL, 32'h0);
    if (data[0] && status_after[0]) begin
      fail($sformatf("sweep point %0d: particle held at the cfg_clk edge after the DROP and still held", group));
    end
    if (data[0]) begin
      drop_sweep_outcome[group] = OUTCOME_HELD;
      outcome = "held, then dropped by CONTROL = 3";
      timed_answer(32'h3);
      step(4);
      expect_register(STATUS, 32'h0, 32'h1);
      expect_register(CONTROL, 32'h2);
    end else if (status_after[0]) begin
      drop_sweep_outcome[group] = OUTCOME_SEEN;
      outcome = "held for one cycle, then dropped by the DROP";
    end else begin
      drop_sweep_outcome[group] = OUTCOME_DROPPED;
      outcome = "dropped at once";
    end
    read_register(OUT_OF_ORDER, data);
    if (data != count + 1) begin
      fail($sformatf("sweep point %0d: OUT_OF_ORDER went from %0d to %0d", group, count, data));
    end
    $display("sweep point %0d: CONTROL = 1 with AUTO_DROP set %0d clk edges after the particle is taken: %s", group,
             offset, outcome);
  endtask

  // write AUTO_DROP whenever the driver asks
  task automatic setting_agent();
    string label;
    forever begin
      while (!setting_request) begin
        step();
      end
      label = setting_value ? "AUTO_DROP set" : "AUTO_DROP cleared";
      if (inorder_accepted > 0) begin
        note_traffic(label, 1'b1);
      end
      write_register(CONTROL, {30'd0, setting_value, 1'b0});
      $display("%s at cycle %0d", label, cycle);
      setting_request = 1'b0;
    end
  endtask

  task automatic stray_drop();
    while (held_ordinal.size() != 0 || drop_busy) begin
      step();
    end
    step(12);
    if (auto_checks) begin
      note_traffic("stray DROP with AUTO_DROP set", 1'b1);
    end
    write_register(CONTROL, 32'h1);
    step(4);
    expect_register(STATUS, 32'h0, 32'h1);
    if (auto_checks) begin
      expect_register(CONTROL, 32'h0);
    end
    $display("stray DROP written at cycle %0d", cycle);
  endtask

  // a DROP while in-order particles are queued must not drop one of them
  task automatic busy_drop();
    while (held_ordinal.size() != 0 || drop_busy) begin
      step();
    end
    write_register(CONTROL, 32'h1, 4'b0001);
    $display("DROP written behind a queued particle at cycle %0d", cycle);
  endtask

  task automatic flush_probe();
    int saved;
    saved = ready_mode;
    ready_mode = READY_LOW;
    step(150);
    expect_register(STATUS, 32'h4, 32'h5);
    ready_mode = saved;
    flush_probe_done = 1'b1;
    $display("STATUS.FLUSH seen under backpressure at cycle %0d", cycle);
  endtask

  task automatic config_reset_sequence(input logic [7:0] reset_address = ORIGIN_X,
                                       input logic [31:0] reset_data = 32'h0001_ABCD, input bit read_control = 1'b0);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    config_reset_busy = 1'b1;
    while (write_busy || read_busy) begin
      step();
    end
    write_busy = 1'b1;
    read_busy = 1'b1;

    // leave a read response waiting
    read_status = TRANSACTION_IDLE;
    next_arvalid = 1'b1;
    next_araddr = STATUS;
    while (read_status == TRANSACTION_IDLE) begin
      step();
    end
    next_arvalid = 1'b0;

    // assert the reset with a write at the same edge
    write_status = TRANSACTION_IDLE;
    next_cfg_rst_n = 1'b0;
    accepted_in_config_reset = 0;
    fork
      offer_address(reset_address);
      offer_data(reset_data, 4'hF);
    join
    if (write_status != TRANSACTION_LOST || read_status != TRANSACTION_LOST) begin
      fail("write or read response survived the config reset");
    end
    $display("config reset asserted at cycle %0d", cycle);

    // release after twelve cfg_clk edges, long enough to see particles taken meanwhile
    while (cfg_low_edges < 12) begin
      step();
    end
    next_cfg_rst_n = 1'b1;
    while (!cfg_reset_q) begin
      step();
    end
    write_busy = 1'b0;
    read_busy = 1'b0;

    // access in the first cycle after the reset
    fork
      begin
        axil_read(read_control ? CONTROL : ORIGIN_X, data, lost);
        if (read_control && data !== 32'h0) begin
          fail($sformatf("first CONTROL read after a config reset returned %08h", data));
        end
      end
      begin
        axil_write(ORIGIN_Y, 32'h0000_0123, 4'hF, response, lost);
      end
    join
    expect_register(ORIGIN_Y, 32'h123);
    $display("config reset released, first access done at cycle %0d", cycle);
    config_reset_busy = 1'b0;
  endtask

  task automatic set_origin(input logic [53:0] origin);
    if (origin_x_model != origin[16:0]) begin
      write_register(ORIGIN_X, {15'($urandom), origin[16:0]});
    end
    if (origin_y_model != origin[33:17]) begin
      write_register(ORIGIN_Y, {15'($urandom), origin[33:17]});
    end
    if (origin_z_model != origin[53:34]) begin
      write_register(ORIGIN_Z, {12'($urandom), origin[53:34]});
    end
  endtask

  // the one ORIGIN register in which two origins differ, for the single-write cases
  task automatic single_origin_write(input logic [53:0] origin, output logic [7:0] address,
                                     output logic [31:0] data);
    int differ;
    differ = 0;
    address = ORIGIN_X;
    data = {15'd0, origin[16:0]};
    if (origin_z_model != origin[53:34]) begin
      differ++;
      address = ORIGIN_Z;
      data = {12'd0, origin[53:34]};
    end
    if (origin_y_model != origin[33:17]) begin
      differ++;
      address = ORIGIN_Y;
      data = {15'd0, origin[33:17]};
    end
    if (origin_x_model != origin[16:0]) begin
      differ++;
    end
    if (differ != 1) begin
      fail($sformatf("case error: %0d ORIGIN registers change where one is expected", differ));
    end
  endtask

  // let the input buffer run empty and the register port settle
  task automatic drain_port();
    while (write_busy || origin_writer_busy) begin
      step();
    end
    step(200);
  endtask

  task automatic origin_writer(input logic [53:0] origin);
    origin_writer_busy = 1'b1;
    set_origin(origin);
    origin_writer_busy = 1'b0;
    $display("next origin written behind a first beat at cycle %0d", cycle);
  endtask

  // write one ORIGIN register so that its edge falls a set number of clk edges before the beat is taken
  task automatic timed_origin_write(input logic [53:0] origin, input int lead);
    logic [7:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    single_origin_write(origin, address, data);
    while (!phase_model) begin
      step();
    end
    fork
      axil_write(address, data, 4'hF, response, lost);
    join_none
    if (lead > 0) begin
      step(lead);
    end
  endtask

  // particle driver
  task automatic play_segment(int segment, bit reset_origin = 1'b0);
    int first;
    int last;
    int frame;
    int waited;
    int pair_cycle;
    int write_lead;
    bit frame_start;
    bit pair_next;
    logic [147:0] particle;
    first = segment_field(segment, SEGMENT_PARTICLE_FIRST);
    frame = segment_field(segment, SEGMENT_FRAME_FIRST);
    frame_start = 1'b1;
    pair_next = 1'b0;
    pair_cycle = 0;
    driver_abort = 1'b0;
    last = first + segment_field(segment, SEGMENT_PARTICLE_COUNT);
    for (int i = first; i < last; i++) begin
      particle = particle_data[i];
      write_lead = -1;

      // software steps ahead of this particle
      if (particle[FLAG_STRAY_DROP]) begin
        stray_drop();
      end
      if (particle[FLAG_CONFIG_RESET]) begin
        config_reset_busy = 1'b1;
        if (auto_checks) begin
          note_traffic("config reset with AUTO_DROP set", 1'b1);
        end
        fork
          config_reset_sequence(ORIGIN_X, 32'h0001_ABCD, auto_checks);
        join_none
      end
      if (frame_start) begin
        while (config_reset_busy || origin_writer_busy) begin
          step();
        end
        if (particle[FLAG_TIGHT_ORIGIN]) begin
          drain_port();
          timed_origin_write(frame_origin[frame], 1);
          write_lead = 1;
        end else if (!reset_origin) begin
          set_origin(frame_origin[frame]);
        end
        reset_origin = 1'b0;
      end
      if (particle[FLAG_ORIGIN_WRITE]) begin
        set_origin(frame_origin[frame + 1]);
      end
      if (particle[FLAG_BACK_TO_BACK] || particle[FLAG_SAME_EDGE_WRITE]) begin
        drain_port();
      end
      if (particle[FLAG_SAME_EDGE_WRITE]) begin
        timed_origin_write(frame_origin[frame + 1], 0);
        write_lead = 0;
      end
      if (particle[FLAG_AUTO_ON] || particle[FLAG_AUTO_OFF]) begin
        while (sweep_busy) begin
          step();
        end
        setting_value = particle[FLAG_AUTO_ON];
        setting_request = 1'b1;
        while (setting_request) begin
          step();
        end
      end
      if (i + 2 < last && particle_data[i + 2][FLAG_SWEEP]) begin
        sweep_request = 1'b1;
        while (sweep_request) begin
          step();
        end
        while (phase_model != sweep_even) begin
          step();
        end
        sweep_offer_cycle = cycle;
        sweep_armed = 1'b1;
      end
      while (!pair_next && write_lead < 0 && $urandom_range(99) < gap_percent) begin
        step();
      end
      if (driver_abort) begin
        break;
      end

      // offer the beat until it is taken
      next_part = particle;
      next_part_valid = 1'b1;
      waited = 0;
      do begin
        step();
        waited++;
        if (waited > PARTICLE_WAIT_LIMIT) begin
          fail($sformatf("particle %0d not taken in %0d cycles", i, PARTICLE_WAIT_LIMIT));
          driver_abort = 1'b1;
        end
        if (waited == AUTO_WAIT_LIMIT && auto_drop_model && held_ordinal.size() == 0 && !drop_busy && !sweep_busy &&
            !config_reset_busy) begin
          fail($sformatf("particle %0d waited %0d cycles for s_part_tready with AUTO_DROP set and no particle held",
                         i, waited));
          driver_abort = 1'b1;
        end
      end while (!part_accept_now && !driver_abort);
      next_part_valid = 1'b0;
      if (driver_abort) begin
        break;
      end

      // check the timing that the case asks for
      if (pair_next) begin
        if (part_accept_cycle != pair_cycle + 1) begin
          fail($sformatf("back-to-back beats taken at cycles %0d and %0d", pair_cycle, part_accept_cycle));
        end else begin
          $display("last and first beat of two frames taken at cycles %0d and %0d", pair_cycle, part_accept_cycle);
        end
      end
      pair_next = particle[FLAG_BACK_TO_BACK];
      pair_cycle = part_accept_cycle;
      if (write_lead >= 0) begin
        while (write_status == TRANSACTION_IDLE) begin
          step();
        end
        if (part_accept_cycle - write_accept_cycle != write_lead) begin
          fail($sformatf("first beat taken at cycle %0d, ORIGIN write at %0d, not %0d apart", part_accept_cycle,
                         write_accept_cycle, write_lead));
        end else begin
          $display("first beat taken at cycle %0d, %0d cycles after an ORIGIN write", part_accept_cycle, write_lead);
        end
      end

      if (particle[FLAG_WRITE_AT_ONCE]) begin
        origin_writer_busy = 1'b1;
        fork
          origin_writer(frame_origin[frame + 1]);
        join_none
      end
      if (particle[FLAG_BUSY_DROP]) begin
        fork
          busy_drop();
        join_none
      end
      if (particle[FLAG_FLUSH_PROBE]) begin
        flush_probe();
      end
      frame_start = particle[FLAG_LAST];
      if (particle[FLAG_LAST]) begin
        frame++;
      end
    end
    next_part_valid = 1'b0;
  endtask

  task automatic poll_registers(bit with_control = 1'b0);
    logic [31:0] data;
    logic [7:0] choices [9];
    choices = '{STATUS, PARTICLES, OUT_OF_ORDER, PLANES, FRAMES, ORIGIN_X, ORIGIN_Z, CONFIG, CONTROL};
    poll_running = 1'b1;
    while (!poll_stop) begin
      step($urandom_range(120, 10));
      if (!poll_stop) begin
        read_register(choices[$urandom_range(with_control ? 8 : 7)], data);
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic wait_for_grid(int limit);
    int start;
    start = cycle;
    while (grid_plane < grid_plane_end) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("grid stream stopped at beat %0d of plane %0d of %0d", grid_beat, grid_plane, grid_plane_end));
        break;
      end
    end
    step(60);
  endtask

  task automatic final_checks();
    int segment;
    segment = segment_total - 1;
    poll_stop = 1'b1;
    while (read_busy || write_busy || drop_busy) begin
      step();
    end
    expect_register(STATUS, 32'h0);
    expect_register(PARTICLES, segment_field(segment, SEGMENT_ADDED));
    expect_register(OUT_OF_ORDER, segment_field(segment, SEGMENT_DROPPED));
    expect_register(PLANES, segment_field(segment, SEGMENT_PLANES));
    expect_register(FRAMES, segment_field(segment, SEGMENT_FRAMES));
    if (planes_done != segment_field(segment, SEGMENT_PLANES)) begin
      fail("plane count differs from the case");
    end
  endtask

  // test runs
  task automatic run_stream(int segment);
    fork
      poll_registers();
    join_none
    play_segment(segment);
    wait_for_grid(40000);
  endtask

  task automatic run_workload();
    real ratio;
    measure = 1'b1;
    play_segment(0);
    measure = 1'b0;
    wait_for_grid(20000);
    if (measure_count < 2) begin
      fail("workload accepted fewer than two particles");
      return;
    end
    ratio = real'(measure_last - measure_first) / real'(measure_count - 1);
    $display("FIGURE cycles_per_particle %0.4f", ratio);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE stream_from_ns %0.1f", measure_first_time);
    $display("FIGURE stream_to_ns %0.1f", measure_last_time);
    $display("workload: %0d particles over %0d cycles", measure_count, measure_last - measure_first);
  endtask

  // time exactly 16 particles a plane once the input buffer is full
  task automatic run_exact16();
    real ratio;
    real bound;
    measure = 1'b1;
    measure_skip = 32;
    play_segment(0);
    measure = 1'b0;
    wait_for_grid(20000);
    if (measure_count < 2) begin
      fail("exact16 timed fewer than two particles");
      return;
    end
    ratio = real'(measure_last - measure_first) / real'(measure_count - 1);
    bound = lanes >= 8 ? 8.0 : 64.0 / real'(lanes);
    $display("FIGURE exact16_cycles_per_particle %0.4f", ratio);
    $display("exact16: %0d particles over %0d cycles, longest gap %0d cycles, %0.1f cycles allowed at %0d lanes",
             measure_count, measure_last - measure_first, measure_gap_max, bound, lanes);
    if (ratio > bound) begin
      fail($sformatf("exact16 takes %0.4f cycles per particle, more than %0.1f", ratio, bound));
    end
  endtask

  // drop m_grid_tready for about 100 cycles close to every window advance
  task automatic stall_agent(int first_plane, int advances);
    int start;
    int offset;
    string placement;

    // time the first retire with the stream running free
    while (advance_count < 1 || plane_seen_cycle[first_plane] < 0) begin
      step();
      if (grid_plane >= grid_plane_end) begin
        fail("no window advance seen");
        return;
      end
    end
    advance_delay = plane_seen_cycle[first_plane] - advance_accept_cycle[0];
    $display("advance_stall: first retire shows %0d cycles after its advancing particle is taken", advance_delay);

    // stall on every other advance, from 26 cycles before to 16 after the expected first beat of its retire
    // A stall delays the next advance, so the free advance in between puts the timing back in step.
    for (int i = 1; i < advances && i < STALL_LIMIT; i += 2) begin
      while (advance_count <= i) begin
        step();
        if (grid_plane >= grid_plane_end) begin
          fail($sformatf("advance %0d of %0d never seen", i, advances));
          return;
        end
      end
      offset = -26 + 3 * ((i / 2) % 15);
      start = advance_accept_cycle[i] + advance_delay + offset;
      while (cycle < start) begin
        step();
      end
      stall_start[i] = cycle + 1;
      stall_length[i] = 90 + (7 * i) % 21;
      stall_left = stall_length[i] > stall_left ? stall_length[i] : stall_left;
      stall_total++;
    end

    // report where the stalls fell against the first beat of each retire
    while (grid_plane < grid_plane_end) begin
      step();
    end
    placement = "";
    for (int i = 1; i < advances && i < STALL_LIMIT; i += 2) begin
      placement = {placement, $sformatf(" %0d", stall_start[i] - plane_seen_cycle[first_plane + i])};
    end
    $display("advance_stall: %0d stalls of 90 to 110 cycles, at these cycles from their retire's first beat:%s",
             stall_total, placement);
  endtask

  task automatic run_advance_stall();
    int advances;
    int first;
    first = segment_field(0, SEGMENT_PARTICLE_FIRST);
    advances = 0;
    for (int i = first; i < first + segment_field(0, SEGMENT_PARTICLE_COUNT); i++) begin
      advances += particle_data[i][FLAG_ADVANCE];
    end
    ready_mode = READY_STALL;
    fork
      stall_agent(segment_field(0, SEGMENT_PLANE_FIRST), advances);
    join_none
    play_segment(0);
    wait_for_grid(40000);
    if (stall_total < advances / 2) begin
      fail($sformatf("only %0d stalls placed for %0d advances", stall_total, advances));
    end
  endtask

  // AUTO_DROP cases, all driven from one call of the particle driver
  task automatic run_auto_drop();
    bit poll;
    int first;
    int total;
    auto_checks = 1'b1;
    poll = 1'b1;
    ready_mode = READY_RANDOM;
    case (test_name)
      "auto_drop": begin
        ready_percent = 75;
        gap_percent = 10;
      end
      "auto_drop_config_reset": begin
        ready_percent = 85;
        gap_percent = 10;
      end
      "auto_drop_rate": begin
        ready_mode = READY_ALWAYS;
        poll = 1'b0;
      end
      "auto_drop_edge", "auto_drop_drop_write": begin
        ready_percent = 50;
        poll = 1'b0;
        first = segment_field(0, SEGMENT_PARTICLE_FIRST);
        total = 0;
        for (int i = first; i < first + segment_field(0, SEGMENT_PARTICLE_COUNT); i++) begin
          total += particle_data[i][FLAG_SWEEP];
        end
        drop_sweep = test_name == "auto_drop_drop_write";
        sweep_points = drop_sweep ? total : total / 2;
        sweep_first = SWEEP_LEAD + (lanes >= 8 ? 8 : 64 / lanes);
        if (sweep_points < 2 || 2 * sweep_points > SWEEP_LIMIT) begin
          fail($sformatf("case error: %0d sweep particles", total));
        end
      end
      "control": begin
        ready_percent = 80;
        poll = 1'b0;
        control_busy = 1'b1;
        fork
          control_checks();
        join_none
      end
      default: begin
        ready_percent = 45;
      end
    endcase
    if (poll) begin
      fork
        poll_registers(1'b1);
      join_none
    end
    play_segment(0);
    while (sweep_busy || control_busy) begin
      step();
    end
    wait_for_grid(40000);
    if (test_name == "auto_drop_rate") begin
      check_rates();
    end
    if (test_name == "auto_drop_edge") begin
      check_sweep();
    end
    if (drop_sweep) begin
      check_drop_sweep();
    end
  endtask

  // added particles with a dropped one behind each, then a run of dropped particles alone
  function automatic void check_rates();
    real added_rate;
    real run_rate;
    real bound;
    int gap;
    int added_gap_min;
    int added_gap_max;
    int run_gap_min;
    int run_gap_max;
    if (timed_added_count < 2 || timed_dropped_count < 2) begin
      fail("auto_drop_rate timed fewer than two particles");
      return;
    end
    added_gap_min = 1000000;
    added_gap_max = 0;
    for (int i = 1; i < timed_added_count; i++) begin
      gap = timed_added[i] - timed_added[i - 1];
      added_gap_min = gap < added_gap_min ? gap : added_gap_min;
      added_gap_max = gap > added_gap_max ? gap : added_gap_max;
    end
    run_gap_min = 1000000;
    run_gap_max = 0;
    for (int i = 1; i < timed_dropped_count; i++) begin
      gap = timed_dropped[i] - timed_dropped[i - 1];
      run_gap_min = gap < run_gap_min ? gap : run_gap_min;
      run_gap_max = gap > run_gap_max ? gap : run_gap_max;
    end
    added_rate = real'(timed_added[timed_added_count - 1] - timed_added[0]) / real'(timed_added_count - 1);
    run_rate = real'(timed_dropped[timed_dropped_count - 1] - timed_dropped[0]) / real'(timed_dropped_count - 1);
    bound = lanes >= 8 ? 8.0 : 64.0 / real'(lanes);
    $display("FIGURE auto_drop_added_cycles_per_particle %0.4f", added_rate);
    $display("FIGURE auto_drop_run_cycles_per_particle %0.4f", run_rate);
    $display("auto_drop_rate: %0d added particles with a dropped one behind each, over %0d cycles, gaps %0d to %0d",
             timed_added_count, timed_added[timed_added_count - 1] - timed_added[0], added_gap_min, added_gap_max);
    $display("auto_drop_rate: %0d dropped particles alone over %0d cycles, gaps %0d to %0d", timed_dropped_count,
             timed_dropped[timed_dropped_count - 1] - timed_dropped[0], run_gap_min, run_gap_max);
    if (added_rate != bound) begin
      fail($sformatf("added particles take %0.4f cycles each with dropped ones between them, not %0.1f", added_rate,
                     bound));
    end
    if (run_gap_min != 3 || run_gap_max != 3) begin
      fail($sformatf("a run of dropped particles is taken every %0d to %0d cycles, not every 3", run_gap_min,
                     run_gap_max));
    end
  endfunction

  // outcomes of the sweep, against the edge where the sequencer takes the particle
  function automatic void check_sweep();
    int held_last;
    int seen_first;
    bit ordered;
    string clearing_line;
    string setting_line;

    // clearing holds the particle up to the take edge and no later
    ordered = 1'b1;
    held_last = sweep_first - 1;
    clearing_line = "";
    for (int p = 0; p < sweep_points; p++) begin
      clearing_line = {clearing_line, sweep_outcome[p] ? " H" : " D"};
      if (sweep_outcome[p]) begin
        ordered &= p == 0 || sweep_outcome[p - 1];
        held_last = sweep_first + p;
      end
    end

    // setting lets a held particle be seen from two edges after the take edge
    seen_first = sweep_first + sweep_points;
    setting_line = "";
    for (int p = sweep_points - 1; p >= 0; p--) begin
      setting_line = {sweep_outcome[sweep_points + p] ? " H" : " D", setting_line};
      if (sweep_outcome[sweep_points + p]) begin
        ordered &= p == sweep_points - 1 || sweep_outcome[sweep_points + p + 1];
        seen_first = sweep_first + p;
      end
    end
    $display("auto_drop_edge: clearing at %0d to %0d edges after the take:%s", sweep_first,
             sweep_first + sweep_points - 1, clearing_line);
    $display("auto_drop_edge: setting at %0d to %0d edges after the take:%s", sweep_first,
             sweep_first + sweep_points - 1, setting_line);
    $display("FIGURE auto_drop_take_edge %0d", held_last);
    if (!ordered || !sweep_outcome[0] || sweep_outcome[sweep_points - 1] || sweep_outcome[sweep_points] ||
        !sweep_outcome[2 * sweep_points - 1]) begin
      fail("sweep outcomes do not switch once inside the window (H held, D dropped at once)");
    end else if (seen_first != held_last + 2) begin
      fail($sformatf("last held clearing write at edge %0d and first seen setting write at edge %0d, not two apart",
                     held_last, seen_first));
    end
  endfunction

  // outcomes of the DROP sweep: held, dropped by the pulse at once, held for one cycle, then dropped by AUTO_DROP
  function automatic void check_drop_sweep();
    int seen;
    int seen_count;
    bit ordered;
    string line;
    seen = -1;
    seen_count = 0;
    line = "";
    for (int p = 0; p < sweep_points; p++) begin
      case (drop_sweep_outcome[p])
        OUTCOME_HELD: line = {line, " H"};
        OUTCOME_SEEN: line = {line, " S"};
        default: line = {line, " D"};
      endcase
      if (drop_sweep_outcome[p] == OUTCOME_SEEN) begin
        seen = p;
        seen_count++;
      end
    end
    $display("auto_drop_drop_write: DROP at %0d to %0d edges after the take:%s", sweep_first,
             sweep_first + sweep_points - 1, line);
    $display("FIGURE auto_drop_drop_write_edge %0d", seen < 0 ? -1 : sweep_first + seen);

    // the one write that shows the particle held lands at the take edge, two points after the last held one
    ordered = seen_count == 1 && seen >= 2 && seen < sweep_points - 1;
    for (int p = 0; ordered && p < sweep_points; p++) begin
      if (p < seen - 1) begin
        ordered = drop_sweep_outcome[p] == OUTCOME_HELD;
      end else if (p != seen) begin
        ordered = drop_sweep_outcome[p] == OUTCOME_DROPPED;
      end
    end
    if (!ordered) begin
      fail("DROP sweep outcomes are not held, then dropped, held one cycle and dropped (H, D, S, D)");
    end
  endfunction

  // CONTROL read-back and byte strobes while frames stream
  task automatic control_checks();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] values [$];
    logic [3:0] strobes [$];
    logic [31:0] reads [$];
    logic [1:0] response;
    bit lost;
    while (planes_done < 1) begin
      step();
    end
    note_traffic("CONTROL writes", 1'b1);

    // AUTO_DROP follows bit 1 under wstrb[0] alone, and DROP reads 0
    expected = 32'h0;
    for (int s = 0; s < 16; s++) begin
      values.push_back(32'hFFFF_FFFE);
      strobes.push_back(4'(s));
      expected = s % 2 ? 32'h2 : expected;
      reads.push_back(expected);
      values.push_back(32'hFFFF_FFFC);
      strobes.push_back(4'(s));
      expected = s % 2 ? 32'h0 : expected;
      reads.push_back(expected);
    end
    values.push_back(32'h3);
    strobes.push_back(4'b0001);
    reads.push_back(32'h2);
    values.push_back(32'h0);
    strobes.push_back(4'b1110);
    reads.push_back(32'h2);
    values.push_back(32'h1);
    strobes.push_back(4'hF);
    reads.push_back(32'h0);
    foreach (values[i]) begin
      write_register(CONTROL, values[i], strobes[i]);
      expect_register(CONTROL, reads[i]);
    end
    $display("CONTROL strobes checked at cycle %0d", cycle);

    // a read at the write's edge returns the value before it
    step(3);
    fork
      axil_read(CONTROL, data, lost);
      axil_write(CONTROL, 32'h2, 4'b0001, response, lost);
    join
    if (read_accept_cycle != write_accept_cycle) begin
      fail("CONTROL read and write not accepted at one edge");
    end
    if (data !== 32'h0) begin
      fail($sformatf("CONTROL read at the write's edge returned %08h", data));
    end
    expect_register(CONTROL, 32'h2);
    write_register(CONTROL, 32'h0);
    if (grid_plane >= grid_plane_end) begin
      fail("case error: the frames ended before the CONTROL checks");
    end
    $display("CONTROL checks done at cycle %0d", cycle);
    control_busy = 1'b0;
  endtask

  // release the core reset with a particle already offered, and hold the config reset longer
  task automatic early_power_up(int segment, int config_edges);
    first_accept_cycle = -1;

    // assert both resets at an edge without cfg_clk, so that the config reset is not yet registered
    while (reset_q && phase_model) begin
      step();
    end
    next_rst_n = 1'b0;
    next_cfg_rst_n = 1'b0;
    step(6);
    fork
      play_segment(segment, 1'b1);
    join_none
    next_rst_n = 1'b1;
    while (!(reset_q && cfg_edges_since_core_release >= config_edges)) begin
      step();
    end
    next_cfg_rst_n = 1'b1;
    while (!cfg_reset_q) begin
      step();
    end
    $display("config reset released after %0d cfg_clk edges, at cycle %0d", config_edges, cycle);
  endtask

  task automatic report_first_accept(string label);
    while (first_accept_cycle < 0 || !part_gate) begin
      step();
    end
    $display("%s: first particle taken at edge A+%0d, the port opened after edge A+%0d", label,
             first_accept_cycle - core_release_cycle, part_gate_cycle - core_release_cycle);
  endtask

  task automatic run_reset_ready();
    logic [31:0] data;

    // power-up with the origin never written
    early_power_up(0, 5);
    read_register(CONFIG, data);
    lanes = int'(data[3:0]);
    report_first_accept("power-up");
    wait_for_grid(20000);

    // core reset alone, with a particle offered from the first cycle
    next_rst_n = 1'b0;
    step();
    while (reset_q) begin
      step();
    end
    step(4);
    first_accept_cycle = -1;
    fork
      play_segment(1);
    join_none
    next_rst_n = 1'b1;
    report_first_accept("core reset");
    wait_for_grid(20000);

    // both resets after the origin was written
    if (origin_x_model == '0 && origin_y_model == '0 && origin_z_model == '0) begin
      fail("case error: origin not written ahead of the second power-up");
    end
    early_power_up(2, 4);
    expect_register(ORIGIN_X, 0);
    expect_register(ORIGIN_Y, 0);
    expect_register(ORIGIN_Z, 0);
    report_first_accept("power-up after a written origin");
    wait_for_grid(20000);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    logic [7:0] address;
    logic [7:0] unmapped_list [7];
    logic [7:0] readonly_list [6];
    response_delay_max = 3;

    // every origin bit, alone and all together
    for (int r = 0; r < 3; r++) begin
      address = ORIGIN_X + 8'(4 * r);
      for (int b = 0; b < 32; b++) begin
        write_register(address, 32'h1 << b);
        expect_register(address, (r == 2 ? 32'hFFFFF : 32'h1FFFF) & (32'h1 << b));
      end
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, r == 2 ? 32'hFFFFF : 32'h1FFFF);
    end
    $display("origin fields checked at cycle %0d", cycle);

    // byte strobes
    for (int r = 0; r < 3; r++) begin
      address = ORIGIN_X + 8'(4 * r);
      write_register(address, 32'h0);
      for (int s = 0; s < 16; s++) begin
        write_register(address, 32'h5A5A_5A5A ^ (32'h1111_1111 * s), 4'(s));
        read_register(address, data);
      end
    end
    $display("byte strobes checked at cycle %0d", cycle);

    // read-only registers ignore writes
    readonly_list = '{STATUS, PARTICLES, OUT_OF_ORDER, PLANES, FRAMES, CONFIG};
    foreach (readonly_list[i]) begin
      axil_write(readonly_list[i], 32'hFFFF_FFFF, 4'hF, response, lost);
      read_register(readonly_list[i], data);
    end
    expect_register(PARTICLES, 0);
    expect_register(PLANES, 0);
    expect_register(STATUS, 0);

    // offsets outside the map
    unmapped_list = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC, 8'h0A, 8'h01};
    write_register(ORIGIN_X, 32'h0001_2345);
    foreach (unmapped_list[i]) begin
      axil_write(unmapped_list[i], 32'hFFFF_FFFF, 4'hF, response, lost);
      read_register(unmapped_list[i], data);
    end
    expect_register(ORIGIN_X, 32'h0001_2345);
    $display("unmapped offsets checked at cycle %0d", cycle);

    // read and write of one register at one edge
    write_register(ORIGIN_Y, 32'h0000_0AAA);
    step(3);
    fork
      axil_read(ORIGIN_Y, data, lost);
      axil_write(ORIGIN_Y, 32'h0001_5555, 4'hF, response, lost);
    join
    if (read_accept_cycle != write_accept_cycle) begin
      fail("read and write not accepted at one edge");
    end
    if (data !== 32'h0000_0AAA) begin
      fail($sformatf("read at the write's edge returned %08h", data));
    end
    expect_register(ORIGIN_Y, 32'h0001_5555);

    // both channels outstanding, answered in either order
    read_hold = 1'b1;
    fork
      axil_read(ORIGIN_Z, data, lost);
      begin
        write_register(ORIGIN_Z, 32'h000F_0F0F);
        step(7);
        read_hold = 1'b0;
      end
    join
    $display("handshake cases checked at cycle %0d", cycle);
    write_channel_checks();
    write_order = WRITE_RANDOM;

    // stream frames while reading counters, and hit the edge of an increment
    response_delay_max = 0;
    fork
      play_segment(0);
      begin
        counter_edge_probe(1'b0);
        counter_edge_probe(1'b1);
        counter_edge_probe(1'b0);
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        poll_stop = 1'b0;
        poll_counters_fast();
      end
    join
    wait_for_grid(20000);
  endtask

  task automatic take_response();
    int waited;
    next_bready = 1'b1;
    waited = 0;
    while (write_status == TRANSACTION_ACCEPTED && waited <= CHANNEL_WAIT_LIMIT) begin
      step();
      waited++;
    end
    next_bready = 1'b0;
    if (write_status != TRANSACTION_DONE) begin
      fail("write response not taken");
    end
  endtask

  // address and data of a write in either order, a response that blocks both, and a config reset on a held address
  task automatic write_channel_checks();
    logic [1:0] response;
    bit lost;

    // address first, then data six cfg_clk cycles later
    write_register(ORIGIN_X, 32'h0);
    fork
      axil_write(ORIGIN_X, 32'h0001_2345, 4'hF, response, lost, WRITE_ADDRESS_FIRST, 6);
      begin
        step();
        while (!address_held) begin
          step();
        end
        expect_register(ORIGIN_X, 32'h0);
      end
    join
    if (!(address_taken_cycle < data_taken_cycle && data_taken_cycle == write_accept_cycle)) begin
      fail($sformatf("address first: address at %0d, data at %0d, write at %0d", address_taken_cycle,
                     data_taken_cycle, write_accept_cycle));
    end
    expect_register(ORIGIN_X, 32'h0001_2345);

    // data first
    write_register(ORIGIN_Y, 32'h0);
    fork
      axil_write(ORIGIN_Y, 32'h0000_B00C, 4'hF, response, lost, WRITE_DATA_FIRST, 6);
      begin
        step();
        while (!data_held) begin
          step();
        end
        expect_register(ORIGIN_Y, 32'h0);
      end
    join
    if (!(data_taken_cycle < address_taken_cycle && address_taken_cycle == write_accept_cycle)) begin
      fail($sformatf("data first: data at %0d, address at %0d, write at %0d", data_taken_cycle,
                     address_taken_cycle, write_accept_cycle));
    end
    expect_register(ORIGIN_Y, 32'h0000_B00C);

    // both at once
    axil_write(ORIGIN_Z, 32'h000A_5A5A, 4'hF, response, lost, WRITE_TOGETHER);
    if (!(address_taken_cycle == data_taken_cycle && data_taken_cycle == write_accept_cycle)) begin
      fail($sformatf("together: address at %0d, data at %0d, write at %0d", address_taken_cycle,
                     data_taken_cycle, write_accept_cycle));
    end
    expect_register(ORIGIN_Z, 32'h000A_5A5A);
    $display("write channels in either order checked at cycle %0d", cycle);

    // a waiting response keeps the next address out
    write_hold = 1'b1;
    fork
      axil_write(ORIGIN_X, 32'h0000_0ABC, 4'hF, response, lost);
    join_none
    step();
    while (write_status != TRANSACTION_ACCEPTED) begin
      step();
    end

    // let the first write drop its valids before offering the next address
    step();
    address_taken = 1'b0;
    next_awvalid = 1'b1;
    next_awaddr = ORIGIN_Y;
    step(12);
    if (address_taken) begin
      fail("write address taken while a write response was waiting");
    end
    write_hold = 1'b0;
    while (write_busy) begin
      step();
    end
    write_busy = 1'b1;
    write_status = TRANSACTION_IDLE;
    while (!address_taken) begin
      step();
    end
    next_awvalid = 1'b0;
    offer_data(32'h0000_0DEF, 4'hF);
    take_response();
    write_busy = 1'b0;
    expect_register(ORIGIN_X, 32'h0000_0ABC);
    expect_register(ORIGIN_Y, 32'h0000_0DEF);

    // a config reset drops a held address, so later data waits for an address of its own
    write_busy = 1'b1;
    write_status = TRANSACTION_IDLE;
    offer_address(ORIGIN_X);
    step(4);
    next_cfg_rst_n = 1'b0;
    while (cfg_low_edges < 3) begin
      step();
    end
    next_cfg_rst_n = 1'b1;
    while (!cfg_reset_q) begin
      step();
    end
    if (write_status != TRANSACTION_LOST) begin
      fail("held write address survived the config reset");
    end
    write_status = TRANSACTION_IDLE;
    offer_data(32'h0000_0999, 4'hF);
    step(8);
    if (write_status != TRANSACTION_IDLE || s_axil_bvalid !== 1'b0) begin
      fail("data alone completed a write after the config reset");
    end
    offer_address(ORIGIN_Z);
    take_response();
    write_busy = 1'b0;
    expect_register(ORIGIN_X, 32'h0);
    expect_register(ORIGIN_Z, 32'h0000_0999);
    $display("config reset with a held write address checked at cycle %0d", cycle);
  endtask

  // hold the last beat of a plane and release it at the edge that accepts a counter read
  task automatic counter_edge_probe(bit frame_last);
    logic [31:0] data;
    bit lost;
    logic [7:0] address;
    address = frame_last ? FRAMES : PLANES;
    ready_mode = READY_MANUAL;
    next_grid_ready = 1'b1;
    while (!(grid_beat == 127 && (!frame_last || plane_data[grid_plane][8]))) begin
      step();
    end
    next_grid_ready = 1'b0;
    while (read_busy) begin
      step();
    end

    // phase_model gives cfg_phase for the cycle after the coming edge
    while (!(m_grid_tvalid === 1'b1 && phase_model)) begin
      step();
    end
    fork
      axil_read(address, data, lost);
    join_none
    next_grid_ready = 1'b1;
    step();
    step();
    ready_mode = READY_ALWAYS;
    while (read_busy) begin
      step();
    end
    $display("counter read at the increment edge: %02h reads %0d, now %0d", address, data,
             frame_last ? frames_done : planes_done);
  endtask

  task automatic poll_counters_fast();
    logic [31:0] data;
    while (grid_plane < grid_plane_end) begin
      read_register(PLANES, data);
      read_register(FRAMES, data);
      read_register(PARTICLES, data);
    end
  endtask

  task automatic run_core_reset(bit auto_variant = 1'b0);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    fork
      play_segment(0);
    join_none

    // wait for traffic on both streams, inside a plane
    while (!(inorder_accepted >= 30 && planes_done >= 2 && grid_beat > 20 && grid_beat < 100)) begin
      step();
      if (cycle - test_start_cycle > 30000) begin
        fail("core reset never reached mid-traffic");
        break;
      end
    end

    // keep a write response waiting across the reset
    write_hold = 1'b1;
    fork
      axil_write(ORIGIN_X, {15'd0, origin_x_model}, 4'hF, response, lost);
    join_none
    step();
    while (write_status != TRANSACTION_ACCEPTED) begin
      step();
    end

    if (auto_variant) begin
      note_traffic("core reset with AUTO_DROP set", 1'b1);
    end
    $display("core reset asserted at cycle %0d, %0d planes out", cycle, planes_done);
    next_rst_n = 1'b0;
    step(7);
    next_rst_n = 1'b1;
    while (!(reset_q && core_since_release == 1)) begin
      step();
    end

    // particle and register access in the first cycle after the reset
    fork
      play_segment(1);
      begin
        if (auto_variant) begin
          expect_register(CONTROL, 32'h2);
        end else begin
          read_register(PLANES, data);
        end
        expect_register(PARTICLES, 0, 32'hFFFF_FFFE);
        expect_register(OUT_OF_ORDER, 0);
        expect_register(FRAMES, 0);
        expect_register(PLANES, 0);
        $display("counters read after the core reset at cycle %0d", cycle);
        step(20);
        write_hold = 1'b0;
        while (write_busy) begin
          step();
        end
      end
    join
    wait_for_grid(20000);
  endtask

  task automatic run_power_up();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    fork
      play_segment(0);
    join_none

    // both resets at once in mid-traffic, then the power-up order
    while (!(inorder_accepted >= 20 && planes_done >= 1)) begin
      step();
      if (cycle > 30000) begin
        fail("both resets never reached mid-traffic");
        break;
      end
    end
    $display("both resets asserted at cycle %0d, %0d planes out", cycle, planes_done);
    power_up();
    expect_register(ORIGIN_X, 0);
    expect_register(ORIGIN_Y, 0);
    expect_register(ORIGIN_Z, 0);
    expect_register(PLANES, 0);
    expect_register(FRAMES, 0);
    expect_register(OUT_OF_ORDER, 0);
    expect_register(PARTICLES, 0);
    play_segment(1);
    wait_for_grid(20000);
  endtask

  // name a clk edge relative to Rl
  function automatic string reset_edge_name(int offset);
    if (offset == 0) begin
      return "Rl";
    end
    return $sformatf("Rl%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // offer a particle until taken
  task automatic offer_particle(int index);
    int waited;
    next_part = particle_data[index];
    next_part_valid = 1'b1;
    waited = 0;
    do begin
      step();
      waited++;
      if (waited > PARTICLE_WAIT_LIMIT) begin
        fail($sformatf("particle %0d not taken in %0d cycles", index, PARTICLE_WAIT_LIMIT));
        break;
      end
    end while (!part_accept_now);
    next_part_valid = 1'b0;
  endtask

  // pulse the config reset around a first beat
  // cfg_rst_n falls after edge Rl - 2 and rises after Rl, so Rl alone samples it low. bvalid must stay low from Rl on,
  // since the registered reset holds it low and then no write is left to answer. bready stays high, so that a
  // response would also be taken.
  task automatic origin_reset_pulse(int index, int offset, bit reset_write, output int reset_edge);
    int accept_edge;
    string label;
    while (write_busy || read_busy) begin
      step();
    end
    write_busy = 1'b1;
    read_busy = 1'b1;

    // align on edge Rl - 2
    while (cfg_phase !== 1'b1) begin
      step();
    end
    reset_edge = cycle + 2;
    accept_edge = reset_edge + offset;
    label = reset_edge_name(offset);

    // assert the reset, with the write if asked
    next_cfg_rst_n = 1'b0;
    next_bready = 1'b1;
    write_status = TRANSACTION_IDLE;
    if (reset_write) begin
      next_awvalid = 1'b1;
      next_awaddr = ORIGIN_Z;
      next_wvalid = 1'b1;
      next_wdata = RESET_EDGE_ORIGIN_Z;
      next_wstrb = 4'hF;
    end

    while (cycle < reset_edge + 8) begin
      if (cycle == accept_edge - 1) begin
        next_part = particle_data[index];
        next_part_valid = 1'b1;
      end
      step();

      // check the first beat's edge
      if (cycle == accept_edge) begin
        next_part_valid = 1'b0;
        if (!part_accept_now) begin
          fail($sformatf("first beat offered for edge %s not taken, s_part_tready %b", label, s_part_tready));
        end
      end

      // release the reset after Rl
      if (cycle == reset_edge) begin
        next_cfg_rst_n = 1'b1;
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        if (cfg_phase !== 1'b1 || cfg_low_edges != 1) begin
          fail($sformatf("case error: config reset not first sampled at cycle %0d", reset_edge));
        end
        if (reset_write && (write_status != TRANSACTION_LOST || write_accept_cycle != reset_edge)) begin
          fail($sformatf("ORIGIN_Z write not taken at Rl (cycle %0d): status %0d, taken at cycle %0d", reset_edge,
                         write_status, write_accept_cycle));
        end
      end

      // check for no response
      if (cycle > reset_edge && s_axil_bvalid !== 1'b0) begin
        fail($sformatf("bvalid %b before edge %s, after a config reset first sampled at Rl", s_axil_bvalid,
                       reset_edge_name(cycle - reset_edge)));
      end
    end
    next_bready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // watch one frame leave
  // The grid checker compares every beat with the case. This names the frame when its plane numbers differ.
  task automatic watch_reset_frame(int first_plane, int frames, string label, output logic [8:0] first_user,
                                   output logic [8:0] last_user);
    int start;
    int last_plane;
    logic [53:0] origin;
    bit seen;
    origin = frame_origin[frames - 1];
    last_plane = first_plane;
    while (last_plane + 1 < grid_plane_end && !plane_data[last_plane][8]) begin
      last_plane++;
    end
    first_user = '0;
    last_user = '0;
    seen = 1'b0;
    start = cycle;
    while (frames_done < frames) begin
      step();
      if (m_grid_tvalid === 1'b1 && !seen) begin
        seen = 1'b1;
        first_user = m_grid_tuser;
        if (m_grid_tuser !== plane_data[first_plane]) begin
          fail($sformatf("%s: first plane %03h, expected %03h from ORIGIN %05h %05h %05h", label, m_grid_tuser,
                         plane_data[first_plane], origin[16:0], origin[33:17], origin[53:34]));
        end
      end
      if (m_grid_tvalid === 1'b1 && m_grid_tready === 1'b1 && m_grid_tlast === 1'b1) begin
        last_user = m_grid_tuser;
      end
      if (cycle - start > RESET_ORIGIN_WAIT) begin
        fail($sformatf("%s did not leave in %0d cycles", label, RESET_ORIGIN_WAIT));
        break;
      end
    end
    if (last_user !== plane_data[last_plane]) begin
      fail($sformatf("%s: last plane %03h, expected %03h", label, last_user, plane_data[last_plane]));
    end
  endtask

  // origin of frames around a config reset
  task automatic run_config_reset_origin();
    int index;
    int frame;
    int first_plane;
    int reset_edge;
    int trials;
    string label;
    string write_label;
    logic [8:0] first_user;
    logic [8:0] last_user;
    index = segment_field(0, SEGMENT_PARTICLE_FIRST);
    frame = segment_field(0, SEGMENT_FRAME_FIRST);
    trials = RESET_ORIGIN_LAST - RESET_ORIGIN_FIRST + 1;
    if (segment_field(0, SEGMENT_FRAME_COUNT) != 4 * trials) begin
      fail($sformatf("case error: %0d frames, expected %0d", segment_field(0, SEGMENT_FRAME_COUNT), 4 * trials));
      return;
    end

    for (int pass = 0; pass < 2; pass++) begin
      write_label = pass == 0 ? "no write at Rl" : "ORIGIN_Z write at Rl";
      for (int offset = RESET_ORIGIN_FIRST; offset <= RESET_ORIGIN_LAST; offset++) begin
        label = $sformatf("frame opened at %s, %s", reset_edge_name(offset), write_label);

        // stream a frame on the written origin
        set_origin(frame_origin[frame]);
        first_plane = grid_plane;
        do begin
          offer_particle(index);
          index++;
        end while (!particle_data[index - 1][FLAG_LAST]);
        frame++;
        watch_reset_frame(first_plane, frame, "frame on the written origin", first_user, last_user);

        // open a frame around the reset
        if (!particle_data[index][FLAG_LAST]) begin
          fail($sformatf("case error: particle %0d does not end its frame", index));
          return;
        end
        first_plane = grid_plane;
        origin_reset_pulse(index, offset, pass == 1, reset_edge);
        index++;
        frame++;
        watch_reset_frame(first_plane, frame, label, first_user, last_user);

        // read the cleared registers
        expect_register(ORIGIN_X, 32'h0);
        expect_register(ORIGIN_Z, 32'h0);
        $display("config reset first sampled at cycle %0d, %s: planes %03h to %03h left, case ORIGIN_Z %05h",
                 reset_edge, label, first_user, last_user, frame_origin[frame - 1][53:34]);
      end
    end
    wait_for_grid(RESET_ORIGIN_WAIT);
  endtask

  // case files of one test
  task automatic load_case();
    $readmemh({"tests/cases/", case_name, ".particles.hex"}, particle_data);
    $readmemh({"tests/cases/", case_name, ".frames.hex"}, frame_origin);
    $readmemh({"tests/cases/", case_name, ".planes.hex"}, plane_data);
    $readmemh({"tests/cases/", case_name, ".words.hex"}, word_data);
    $readmemh({"tests/cases/", case_name, ".counts.hex"}, count_data);
    segment_total = int'(count_data[0]);
    if (segment_total < 1 || segment_total > 4) begin
      $display("BENCH FAIL case %s not loaded", case_name);
      $finish;
    end
  endtask

  function automatic void reset_test_state();
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    gap_percent = 0;
    response_delay_max = 0;
    write_order = WRITE_TOGETHER;
    grid_pattern_plane = -1;
    grid_pattern_beat = -1;
    stall_left = 0;
    planes_done = 0;
    frames_done = 0;
    inorder_accepted = 0;
    dropped_accepted = 0;
    driver_abort = 1'b0;
    measure = 1'b0;
    measure_count = 0;
    measure_skip = 0;
    measure_gap_max = 0;
    measure_first = 0;
    measure_last = 0;
    particles_low = '0;
    dropped_low = '0;
    drops_issued = 0;
    poll_stop = 1'b0;
    flush_probe_done = 1'b0;
    first_accept_cycle = -1;
    accepted_in_config_reset = 0;
    advance_count = 0;
    advance_delay = 0;
    stall_total = 0;
    auto_checks = 1'b0;
    held_accepted = 0;
    held_ordinal.delete();
    held_flags.delete();
    reset_edge_answers = 0;
    last_beat_cycle = -1000000;
    sweep_busy = 1'b0;
    sweep_request = 1'b0;
    sweep_armed = 1'b0;
    setting_request = 1'b0;
    control_busy = 1'b0;
    sweep_group = 0;
    sweep_points = 0;
    sweep_first = 0;
    sweep_accept_cycle = 0;
    drop_sweep = 1'b0;
    timed_added_count = 0;
    timed_dropped_count = 0;
    foreach (plane_seen_cycle[i]) begin
      plane_seen_cycle[i] = -1;
    end
    test_start_cycle = cycle;
  endfunction

  // one test from power-up
  task automatic run_test(string name, bit first);
    logic [31:0] data;
    test_name = name;
    case_name = name;
    if (name == "mixed") begin
      case_name = $sformatf("mixed_%0d", seed);
    end

    // both resets ahead of a later test, with the case files changed behind them
    if (!first) begin
      while (poll_running) begin
        step();
      end
      next_rst_n = 1'b0;
      next_cfg_rst_n = 1'b0;
      step();
      while (reset_q) begin
        step();
      end
    end
    load_case();
    reset_test_state();
    start_grid_segment(0);
    $display("test %s, case %s, period %0.3f ns, from cycle %0d", test_name, case_name, period_ns, cycle);

    // power-up, then the first access in the first cycle after the config reset
    if (name != "reset_ready") begin
      power_up();
      read_register(CONFIG, data);
      lanes = int'(data[3:0]);
      expect_register(ORIGIN_X, 0);
      expect_register(STATUS, 0);
    end

    case (name)
      "workload": begin
        run_workload();
      end
      "exact16": begin
        run_exact16();
      end
      "wrap": begin
        gap_percent = 20;
        run_stream(0);
      end
      "advance": begin
        poll_stop = 1'b1;
        play_segment(0);
        wait_for_grid(60000);
      end
      "sparse": begin
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        run_stream(0);
      end
      "backpressure": begin
        ready_mode = READY_PATTERN;
        gap_percent = 10;
        run_stream(0);
      end
      "advance_stall": begin
        run_advance_stall();
      end
      "out_of_order": begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        run_stream(0);
      end
      "flush": begin
        play_segment(0);
        wait_for_grid(20000);
        if (!flush_probe_done) begin
          fail("flush probe did not run");
        end
      end
      "origin_switch": begin
        play_segment(0);
        wait_for_grid(20000);
      end
      "core_reset", "auto_drop_core_reset": begin
        auto_checks = name == "auto_drop_core_reset";
        run_core_reset(auto_checks);
      end
      "config_reset": begin
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        gap_percent = 10;
        run_stream(0);
        $display("%0d particles taken while the config reset was asserted", accepted_in_config_reset);
        if (accepted_in_config_reset == 0) begin
          fail("no particle taken while the config reset was asserted");
        end
      end
      "power_up": begin
        run_power_up();
      end
      "config_reset_origin": begin
        run_config_reset_origin();
      end
      "reset_ready": begin
        run_reset_ready();
      end
      "registers": begin
        run_registers();
      end
      "auto_drop", "auto_drop_rate", "auto_drop_held", "auto_drop_both", "auto_drop_edge", "auto_drop_config_reset",
      "auto_drop_reset_write", "auto_drop_drop_write", "control": begin
        run_auto_drop();
      end
      "mixed": begin
        ready_mode = READY_RANDOM;
        ready_percent = 20 + 30 * (seed % 3);
        gap_percent = 15;
        response_delay_max = 2;
        write_order = WRITE_RANDOM;
        run_stream(0);
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    final_checks();
    $display("test %s: %0d cycles, %0d planes, %0d frames", test_name, cycle - test_start_cycle, planes_done,
             frames_done);
  endtask

  // main sequence
  initial begin
    int position;

    // settings
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 120000;
    end
    void'($urandom(seed));

    // split the comma-separated test list
    position = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(position, i - 1));
        position = i + 1;
      end
    end

    // idle inputs
    next_rst_n = 1'b0;
    next_cfg_rst_n = 1'b0;
    next_part_valid = 1'b0;
    next_part = '0;
    next_awvalid = 1'b0;
    next_awaddr = '0;
    next_wvalid = 1'b0;
    next_wdata = '0;
    next_wstrb = '0;
    next_bready = 1'b0;
    next_arvalid = 1'b0;
    next_araddr = '0;
    next_rready = 1'b0;
    next_grid_ready = 1'b0;
    applied_part = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_part_tvalid = 1'b0;
    s_part_tdata = '0;
    s_part_tlast = 1'b0;
    m_grid_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // bench state
    cycle = 0;
    failures = 0;
    reset_q = 1'b1;
    reset_edges = 0;
    core_since_release = 0;
    core_judged = 1'b0;
    phase_model = 1'b0;
    part_gate = 1'b0;
    part_gate_fresh = 1'b0;
    part_gate_cycle = 0;
    core_release_cycle = 0;
    cfg_reset_q = 1'b0;
    cfg_low_edges = 0;
    cfg_since_release = 0;
    cfg_edges_since_core_release = 0;
    axil_judged = 1'b0;
    grid_waiting = 1'b0;
    part_accept_now = 1'b0;
    write_order = WRITE_TOGETHER;
    poll_running = 1'b0;
    origin_writer_busy = 1'b0;
    first_accept_cycle = -1;
    part_accept_cycle = 0;
    accepted_in_config_reset = 0;
    test_start_cycle = 0;
    auto_drop_model = 1'b0;
    origin_x_model = '0;
    origin_y_model = '0;
    origin_z_model = '0;
    lanes = 0;
    write_busy = 1'b0;
    write_hold = 1'b0;
    write_status = TRANSACTION_IDLE;
    write_pending = 1'b0;
    address_held = 1'b0;
    data_held = 1'b0;
    held_address = '0;
    held_data = '0;
    held_strobe = '0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    address_taken_cycle = 0;
    data_taken_cycle = 0;
    write_response_expected = OKAY;
    write_response_seen = OKAY;
    write_accept_cycle = 0;
    read_busy = 1'b0;
    read_status = TRANSACTION_IDLE;
    read_pending = 1'b0;
    read_fresh = 1'b0;
    read_shown = 1'b0;
    read_hold = 1'b0;
    read_address = '0;
    read_check = CHECK_EXACT;
    read_expected = '0;
    read_low = '0;
    read_high = '0;
    read_response_expected = OKAY;
    read_data_seen = '0;
    read_accept_cycle = 0;
    drop_busy = 1'b0;
    config_reset_busy = 1'b0;

    // tests in order
    started = 1'b1;
    fork
      drop_agent();
      setting_agent();
      sweep_agent();
    join_none

    foreach (test_names[i]) begin
      run_test(test_names[i], i == 0);
    end

    $display("%0d cycles, %0d tests", cycle, test_names.size());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
