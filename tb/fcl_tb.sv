`timescale 1ns/1ps

module fcl_tb;

  // CONSTANTS

  localparam int LATENCY = 16;
  localparam int RESULT_SLOTS = 17;
  localparam int POOL_SIZE = 4096;
  localparam int PROGRAM_SIZE = 2048;
  localparam int MIXED_SLOTS = 32;
  localparam int MIXED_RECORDS = 64;
  localparam int MAX_ERRORS = 10;
  localparam int THROUGHPUT_WINDOW = 4000;
  localparam int WRITE_COMPLETION = 20;    // ring cycles from byte 7 to a finished write
  localparam int CORE_RESET_GRACE = 5;     // ring cycles after rst_n rises
  localparam int MBIST_CYCLES = 1000;
  localparam int MARCH_READS = 5;          // read operations of March C- on every word
  localparam realtime RING_PERIOD = 5.0;
  localparam int RING_DELAY = 1;           // ring edges from ring_in to ring_out
  localparam int REGISTER_ACCESS = 5;      // clk edges from the start of an access to its register write
  localparam int COUNT_DELAY = 2;          // clk edges by which a counter may lag a transfer

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] STATUS_NONE = 8'h00;
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h03;
  localparam logic [7:0] STATUS_REJECTED = 8'h04;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] THRESHOLD = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] MBIST_RESULT = 16'h0003;
  localparam logic [15:0] ID = 16'h0004;
  localparam logic [15:0] COUNTER_BASE = 16'h0010;
  localparam logic [15:0] BOUNDARY_BASE = 16'h1000;
  localparam logic [15:0] NODE_BASE = 16'h2000;
  localparam logic [15:0] LANE_WORD_BASE = 16'h3000;
  localparam logic [15:0] TREE_WORD_BASE = 16'h4000;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_MBIST_BUSY = 32'h2;
  localparam logic [31:0] STATUS_MBIST_DONE = 32'h4;
  localparam logic [31:0] STATUS_MBIST_FAIL = 32'h8;

  localparam int RECORDS_IN = 0;
  localparam int RESULTS_OUT = 1;
  localparam int UNKNOWN_RESULTS = 2;
  localparam int PARITY_ERRORS = 3;
  localparam int INPUT_STALLS = 4;
  localparam int OUTPUT_STALLS = 5;
  localparam int COUNTERS = 6;

  // Expected result of a record, chosen when it is accepted
  localparam int EXPECT_A = 0;
  localparam int EXPECT_B = 1;
  localparam int EXPECT_C = 2;
  localparam int EXPECT_EMPTY = 3;         // MBIST left every RAM word at zero
  localparam int EXPECT_EMPTY_PARITY = 4;  // the same with a stuck parity bit
  localparam int EXPECT_WINDOW = 5;        // tables changing from A to B

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  localparam int PROGRAM_SETUP = 0;
  localparam int PROGRAM_CHANGE = 1;
  localparam int PROGRAM_RELOAD = 2;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // PORTS

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [23:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fcl dut (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE

  string   test_name = "";
  real     clk_period = 0.941;
  int      errors = 0;
  int      max_latency = -1;
  int      engines = 0;
  bit      checks_on = 1'b0;
  bit      finished = 1'b0;
  realtime watchdog_limit = 2000000.0;
  realtime core_period = 0.941;
  bit      core_clock_stopped = 1'b0;    // clk held low after its next falling edge

  // CASE DATA

  logic [127:0] pool [POOL_SIZE];
  logic [63:0]  expect_a [POOL_SIZE];
  logic [63:0]  expect_b [POOL_SIZE];
  logic [63:0]  expect_c [POOL_SIZE];
  logic [63:0]  mixed [MIXED_RECORDS * MIXED_SLOTS];
  logic [47:0]  program_setup [PROGRAM_SIZE];
  logic [47:0]  program_change [PROGRAM_SIZE];
  logic [47:0]  program_reload [PROGRAM_SIZE];
  logic [31:0]  meta [64];
  logic [31:0]  main_meta [64];
  int           pool_count = 1;
  int           setup_count = 0;
  int           change_count = 0;
  int           reload_count = 0;

  // REPORTING

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (max_latency >= 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // RECORD TRAFFIC

  typedef struct packed {
    logic [15:0] index;
    logic [3:0]  mode;
    logic [23:0] handle;
    logic [63:0] cycle;
    logic [63:0] ready_low;   // last edge before acceptance with m_axis_tready low
  } flight_t;

  flight_t flights [$];
  longint  cycle = 0;
  bit      core_in_reset = 1'b1;
  int      core_rise_edges = 0;
  realtime core_rise_time = -1.0e9;
  bit      ingress_allowed = 1'b0;
  event    core_reset_ended;

  bit      traffic_on = 1'b0;
  int      traffic_first = 0;
  int      traffic_total = 0;
  int      traffic_offered = 0;
  int      traffic_accepted = 0;
  int      gap_percent = 0;
  int      gap_left = 0;
  int      ready_mode = READY_ON;
  int      ready_low_left = 0;
  bit      offer_pending = 1'b0;
  int      offer_index = 0;
  int      handle_sequence = 0;
  int      expect_mode = EXPECT_A;

  longint  last_ready_low = 0;
  bit      result_held = 1'b0;
  logic [63:0] held_data = '0;
  longint  bench_count [COUNTERS] = '{default: 0};
  longint  accepted_total = 0;
  longint  accepted_history [256];         // accepted_total after each edge, by edge number
  int      lost_results = 0;

  longint  window_start_cycle = NEVER;
  longint  window_end_cycle = NEVER;
  bit      window_uses_mixed = 1'b0;
  int      window_first_tag = -1;
  int      window_last_tag = -1;
  int      window_old = 0;
  int      window_new = 0;
  int      window_other = 0;
  int      window_unchecked = 0;

  bit      measuring = 1'b0;
  longint  measure_start = NEVER;
  int      measure_records = 0;
  realtime measure_start_time = 0.0;
  realtime measure_end_time = 0.0;

  function automatic logic [23:0] handle_of(int number);
    logic [31:0] mixed_value;
    mixed_value = number * 32'h009e_3779 + 32'h005a_5a5a;
    return mixed_value[23:0];
  endfunction

  function automatic bit same_result(logic [63:0] result, logic [63:0] expected);
    return result[63:24] == expected[63:24];
  endfunction

  function automatic void check_result(flight_t flight, logic [63:0] result);
    logic [63:0] expected;
    int index;
    bit slot_found;
    index = int'(flight.index);
    expected = '0;
    if (result[23:0] != flight.handle)
      fail($sformatf("result %h carries flow handle %h, expected %h", result, result[23:0], flight.handle));
    if (result[31])
      fail($sformatf("result %h has bit 31 set", result));
    case (int'(flight.mode))
      EXPECT_A: expected = expect_a[index];
      EXPECT_B: expected = expect_b[index];
      EXPECT_C: expected = expect_c[index];
      EXPECT_EMPTY: expected = 64'h0000_0000_2000_0000;
      EXPECT_EMPTY_PARITY: expected = 64'h0000_0000_6000_0000;
      default: begin
        // Results out before the first change could land use the old tables,
        // and records accepted after the last change completed use the new
        // ones. Any other record may mix old and new entries, each whole, so
        // its result must be free of parity errors and, where the model could
        // list them, one of the results that such mixes give.
        if (cycle <= window_start_cycle)
          expected = expect_a[index];
        else if (longint'(flight.cycle) > window_end_cycle)
          expected = expect_b[index];
        else begin
          if (result[30])
            fail($sformatf("record %0d inside the table change window has a parity error: %h", index, result));
          if (same_result(result, expect_a[index]))
            window_old = window_old + 1;
          else if (same_result(result, expect_b[index]))
            window_new = window_new + 1;
          else if (!window_uses_mixed)
            fail($sformatf("record %0d inside the change window: %h is neither old %h nor new %h",
                           index, result, expect_a[index], expect_b[index]));
          else if (!mixed[MIXED_SLOTS * index][0])
            window_unchecked = window_unchecked + 1;
          else begin
            slot_found = 1'b0;
            for (int slot = 0; slot < MIXED_SLOTS; slot++)
              if (mixed[MIXED_SLOTS * index + slot][0] && same_result(result, mixed[MIXED_SLOTS * index + slot]))
                slot_found = 1'b1;
            if (slot_found)
              window_other = window_other + 1;
            else
              fail($sformatf("record %0d inside the change window: %h is no mix of old and new entries", index, result));
          end
          return;
        end
      end
    endcase
    if (!same_result(result, expected))
      fail($sformatf("record %0d (mode %0d): result %h, expected %h", index, flight.mode, result,
                     {expected[63:24], flight.handle}));
  endfunction

  // Checked a little after the edge, so that a reset input changing at the
  // same instant has reached the outputs.
  always @(negedge clk) begin : core_reset_check
    #0.002;
    if (checks_on && (!rst_n || core_in_reset)) begin
      if (s_axis_tready)
        fail("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while the core is in reset");
    end
  end

  // Inputs change on the falling edge, so they never race the DUT's own edge.
  always @(negedge clk) begin : core_driver
    if (!offer_pending) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
        s_axis_tvalid = 1'b0;
      end else if (traffic_on && traffic_offered < traffic_total) begin
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          gap_left = ($urandom_range(99) < 6) ? $urandom_range(40, 10) : $urandom_range(3, 0);
          s_axis_tvalid = 1'b0;
        end else begin
          offer_index = (traffic_first + traffic_offered) % pool_count;
          s_axis_tdata = pool[offer_index];
          s_axis_tuser = handle_of(handle_sequence);
          handle_sequence = handle_sequence + 1;
          traffic_offered = traffic_offered + 1;
          s_axis_tvalid = 1'b1;
          offer_pending = 1'b1;
        end
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end

    case (ready_mode)
      READY_OFF: m_axis_tready = 1'b0;
      READY_RANDOM: begin
        if (ready_low_left > 0) begin
          ready_low_left = ready_low_left - 1;
          m_axis_tready = 1'b0;
        end else begin
          int pick;
          pick = $urandom_range(999);
          if (pick < 80)
            m_axis_tready = 1'b0;
          else if (pick < 92) begin
            m_axis_tready = 1'b0;
            ready_low_left = $urandom_range(60, 20);
          end else
            m_axis_tready = 1'b1;
        end
      end
      default: m_axis_tready = 1'b1;
    endcase
  end

  always @(posedge clk) begin : core_monitor
    bit edge_in_reset;
    flight_t flight;
    longint latency;

    cycle = cycle + 1;
    if (!rst_n) begin
      core_in_reset = 1'b1;
      core_rise_edges = 0;
      ingress_allowed = 1'b0;
    end else if (core_in_reset) begin
      core_rise_edges = core_rise_edges + 1;
    end
    edge_in_reset = core_in_reset;
    if (core_in_reset && rst_n && core_rise_edges >= 4) begin
      core_in_reset = 1'b0;
      -> core_reset_ended;
    end

    if (edge_in_reset) begin
      if (checks_on) begin
        if (s_axis_tready)
          fail("s_axis_tready high at an edge in core reset");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high at an edge in core reset");
      end
      lost_results = lost_results + flights.size();
      flights.delete();
      result_held = 1'b0;
      for (int k = 0; k < COUNTERS; k++)
        bench_count[k] = 0;
    end else if (checks_on) begin
      // Record side
      if (s_axis_tready && !ingress_allowed)
        fail("s_axis_tready high before INGRESS_ENABLE was set");
      if (s_axis_tvalid && s_axis_tready) begin
        flight.index = offer_index[15:0];
        flight.mode = expect_mode[3:0];
        flight.handle = s_axis_tuser;
        flight.cycle = cycle;
        flight.ready_low = last_ready_low;
        flights.push_back(flight);
        offer_pending = 1'b0;
        traffic_accepted = traffic_accepted + 1;
        accepted_total = accepted_total + 1;
        bench_count[RECORDS_IN] = bench_count[RECORDS_IN] + 1;
        if (measuring) begin
          if (measure_start == NEVER) begin
            measure_start = cycle;
            measure_start_time = $realtime;
          end
          if (cycle < measure_start + THROUGHPUT_WINDOW)
            measure_records = measure_records + 1;
          measure_end_time = measure_start_time + THROUGHPUT_WINDOW * clk_period;
        end
      end
      if (s_axis_tvalid && !s_axis_tready)
        bench_count[INPUT_STALLS] = bench_count[INPUT_STALLS] + 1;

      // Result side
      if (!m_axis_tready)
        last_ready_low = cycle;
      if (m_axis_tvalid && flights.size() == 0)
        fail($sformatf("m_axis_tvalid high with no record in flight, data %h", m_axis_tdata));
      if (result_held && !m_axis_tvalid)
        fail("m_axis_tvalid fell before its result was taken");
      if (result_held && m_axis_tvalid && m_axis_tdata != held_data)
        fail($sformatf("m_axis_tdata changed from %h to %h while stalled", held_data, m_axis_tdata));
      result_held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      if (m_axis_tvalid && !m_axis_tready)
        bench_count[OUTPUT_STALLS] = bench_count[OUTPUT_STALLS] + 1;
      if (m_axis_tvalid && m_axis_tready && flights.size() > 0) begin
        flight = flights.pop_front();
        check_result(flight, m_axis_tdata);
        latency = cycle - longint'(flight.cycle);
        // A record accepted at the edge after m_axis_tready was low can find
        // one result of that stall still ahead of it, because credits come
        // back two edges after a transfer.
        if (last_ready_low < longint'(flight.cycle)) begin
          if (latency != LATENCY && (latency > LATENCY + 1 || longint'(flight.cycle) > longint'(flight.ready_low) + 1))
            fail($sformatf("latency %0d without backpressure (accepted at edge %0d, m_axis_tready last low at %0d)",
                           latency, flight.cycle, longint'(flight.ready_low)));
          if (latency > max_latency)
            max_latency = int'(latency);
        end
        bench_count[RESULTS_OUT] = bench_count[RESULTS_OUT] + 1;
        if (m_axis_tdata[29])
          bench_count[UNKNOWN_RESULTS] = bench_count[UNKNOWN_RESULTS] + 1;
        if (m_axis_tdata[30])
          bench_count[PARITY_ERRORS] = bench_count[PARITY_ERRORS] + 1;
      end
    end
    accepted_history[cycle % 256] = accepted_total;
  end

  task automatic start_traffic(input int first, input int total, input int mode);
    traffic_first = first;
    traffic_total = total;
    traffic_offered = 0;
    traffic_accepted = 0;
    expect_mode = mode;
    traffic_on = 1'b1;
  endtask

  // Waits until every record of the stream is accepted and every result out.
  task automatic wait_drained(input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while ((traffic_on && traffic_offered < traffic_total) || offer_pending || flights.size() > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("traffic not drained: %0d of %0d offered, %0d in flight",
                       traffic_offered, traffic_total, flights.size()));
        finish_run();
      end
    end
    traffic_on = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER RING

  typedef struct packed {
    logic [31:0] tag;
    logic        frame;
    logic [7:0]  data;
  } ring_byte_t;

  typedef struct packed {
    logic        frame;
    logic [7:0]  data;
    logic        in_reset;
    logic [4:0]  position;   // 16 when outside any frame
    logic        owned;
    logic [31:0] tag;
  } ring_sample_t;

  ring_byte_t   ring_queue [$];
  int           ring_in_tag = -1;
  int           ring_next_tag = 0;
  logic [7:0]   idle_byte = 8'h5d;
  longint       ring_cycle = 0;
  bit           ring_in_reset = 1'b1;
  int           ring_rise_edges = 0;
  event         ring_reset_ended;

  ring_sample_t ring_history [RING_DELAY + 1] = '{default: '{frame: 1'b0, data: 8'h00, in_reset: 1'b1, position: 5'd16,
                                                 owned: 1'b0, tag: 32'hffff_ffff}};
  int           node_position = 16;
  bit           node_owned = 1'b0;
  int           node_tag = -1;
  logic [7:0]   node_bytes [16];
  logic [7:0]   response_bytes [5];
  int           sampled_tag = -1;
  int           sampled_position = 16;

  logic [7:0]   frame_opcode [int];
  logic [7:0]   response_status [int];
  logic [31:0]  response_data [int];
  longint       access_start_cycle [int];
  realtime      access_start_time [int];

  always @(negedge ring_clk) begin : ring_reset_check
    #0.002;
    if (checks_on && (!ring_rst_n || ring_in_reset) && (!ring_out_frame || ring_out_data != 8'hff))
      fail($sformatf("ring output %0d/%h during ring reset (ring_rst_n %0d, %0d edges after its rise)",
                     ring_out_frame, ring_out_data, ring_rst_n, ring_rise_edges));
  end

  always @(negedge ring_clk) begin : ring_driver
    ring_byte_t next;
    if (ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
      ring_in_frame = next.frame;
      ring_in_data = next.data;
      ring_in_tag = int'(next.tag);
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = idle_byte;
      ring_in_tag = -1;
      idle_byte = idle_byte * 8'd5 + 8'd17;
    end
  end

  task automatic publish_response(input int tag);
    response_status[tag] = response_bytes[0];
    response_data[tag] = {response_bytes[1], response_bytes[2], response_bytes[3], response_bytes[4]};
    if (frame_opcode.exists(tag) && frame_opcode[tag] == OP_WRITE && response_data[tag] != 32'h0)
      fail($sformatf("ring frame %0d: bytes 12 to 15 of a write are %h, expected zero", tag, response_data[tag]));
  endtask

  // A byte the node samples at edge p is on ring_out from that edge, so it is sampled here at p + 1.
  always @(posedge ring_clk) begin : ring_monitor
    bit edge_in_reset;
    ring_sample_t now;
    ring_sample_t sent;
    logic [7:0] expected;

    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_in_reset = 1'b1;
      ring_rise_edges = 0;
    end else if (ring_in_reset) begin
      ring_rise_edges = ring_rise_edges + 1;
    end
    edge_in_reset = ring_in_reset;
    if (ring_in_reset && ring_rst_n && ring_rise_edges >= 4) begin
      ring_in_reset = 1'b0;
      -> ring_reset_ended;
    end

    // Frame position as the node sees it
    if (edge_in_reset) begin
      node_position = 16;
      node_owned = 1'b0;
    end else if (ring_in_frame) begin
      node_position = 0;
      node_owned = (ring_in_data == 8'h00);
      node_tag = ring_in_tag;
    end else if (node_position < 16) begin
      node_position = node_position + 1;
    end
    if (node_position < 16)
      node_bytes[node_position] = ring_in_data;
    if (!edge_in_reset && node_owned && node_tag >= 0) begin
      if ((node_position == 3 && node_bytes[1] != OP_WRITE) || (node_position == 7 && node_bytes[1] == OP_WRITE)) begin
        access_start_cycle[node_tag] = cycle;
        access_start_time[node_tag] = $realtime;
        if (node_tag == window_first_tag)
          window_start_cycle = cycle;
        if (node_tag == window_last_tag)
          window_end_cycle = cycle + longint'($ceil(WRITE_COMPLETION * RING_PERIOD / clk_period)) + 2;
      end
    end
    sampled_tag = node_tag;
    sampled_position = node_position;

    now.frame = ring_in_frame;
    now.data = ring_in_data;
    now.in_reset = edge_in_reset;
    now.position = node_position[4:0];
    now.owned = node_owned;
    now.tag = node_tag;
    for (int i = RING_DELAY; i > 0; i--)
      ring_history[i] = ring_history[i - 1];
    ring_history[0] = now;
    sent = ring_history[RING_DELAY];

    if (checks_on) begin
      if (!ring_rst_n || edge_in_reset) begin
        if (!ring_out_frame || ring_out_data != 8'hff)
          fail($sformatf("ring output %0d/%h at an edge in ring reset", ring_out_frame, ring_out_data));
      end else if (sent.in_reset) begin
        // The two cycles that leave the reset may repeat the reset pattern.
        if (ring_out_frame && ring_out_data != 8'hff)
          fail($sformatf("ring output starts a frame %h just after ring reset", ring_out_data));
      end else begin
        if (ring_out_frame != sent.frame)
          fail($sformatf("ring_out_frame %0d, expected %0d", ring_out_frame, sent.frame));
        if (sent.owned && sent.position >= 11 && sent.position <= 15) begin
          response_bytes[sent.position - 11] = ring_out_data;
          if (sent.position == 15)
            publish_response(int'(sent.tag));
        end else begin
          expected = (sent.position == 0) ? sent.data - 8'd1 : sent.data;
          if (ring_out_data != expected)
            fail($sformatf("ring_out_data %h at frame byte %0d, expected %h", ring_out_data, sent.position, expected));
        end
      end
    end
  end

  // Queues one frame (cut after `length` bytes) and returns its tag.
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] opcode, input logic [15:0] address,
                            input logic [31:0] data, input int length, output int tag);
    logic [7:0] bytes [16];
    ring_byte_t entry;
    while (ring_queue.size() > 16)
      @(posedge ring_clk);
    tag = ring_next_tag;
    ring_next_tag = ring_next_tag + 1;
    bytes[0] = hop;
    bytes[1] = opcode;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
    bytes[8] = 8'h5a;
    bytes[9] = 8'ha5;
    bytes[10] = 8'h3c;
    bytes[11] = STATUS_NONE;
    bytes[12] = 8'hc3;
    bytes[13] = 8'h96;
    bytes[14] = 8'h69;
    bytes[15] = 8'h0f;
    frame_opcode[tag] = opcode;
    for (int i = 0; i < length; i++) begin
      entry.tag = tag;
      entry.frame = (i == 0);
      entry.data = bytes[i];
      ring_queue.push_back(entry);
    end
  endtask

  task automatic ring_wait(input int tag, output logic [7:0] status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!response_status.exists(tag) && waited < 400) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (!response_status.exists(tag)) begin
      fail($sformatf("ring frame %0d got no response", tag));
      status = STATUS_NONE;
      data = '0;
    end else begin
      status = response_status[tag];
      data = response_data[tag];
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data, output int tag);
    ring_frame(8'h00, write ? OP_WRITE : OP_READ, address, data, 16, tag);
    if (write && address == CONTROL && data[0])
      ingress_allowed = 1'b1;
    ring_wait(tag, status, read_data);
  endtask

  // After a core reset an access may see CORE_RESET for a few ring cycles, so it is repeated then.
  task automatic settled_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [7:0] status, output logic [31:0] read_data);
    int tag;
    for (int attempt = 0; attempt < 3; attempt++) begin
      ring_access(write, address, data, status, read_data, tag);
      if (status != STATUS_CORE_RESET || !access_start_time.exists(tag) ||
          access_start_time[tag] > core_rise_time + CORE_RESET_GRACE * RING_PERIOD)
        return;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] read_data;
    settled_access(1'b1, address, data, status, read_data);
    if (status != STATUS_OK)
      fail($sformatf("write %h to %h: status %h", data, address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    settled_access(1'b0, address, 32'h0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read of %h: status %h", address, status));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
  endtask

  task automatic access_expect(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected);
    logic [7:0] status;
    logic [31:0] read_data;
    int tag;
    ring_access(write, address, data, status, read_data, tag);
    if (status != expected)
      fail($sformatf("%s of %h: status %h, expected %h", write ? "write" : "read", address, status, expected));
  endtask

  function automatic logic [47:0] program_word(input int which, input int index);
    case (which)
      PROGRAM_CHANGE: return program_change[index];
      PROGRAM_RELOAD: return program_reload[index];
      default: return program_setup[index];
    endcase
  endfunction

  // Back-to-back write frames, every status checked
  task automatic run_program(input int which, input int count);
    int tags [$];
    int tag;
    logic [47:0] word;
    logic [7:0] status;
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      word = program_word(which, i);
      ring_frame(8'h00, OP_WRITE, word[47:32], word[31:0], 16, tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      ring_wait(tags[i], status, data);
      if (status != STATUS_OK) begin
        word = program_word(which, i);
        fail($sformatf("table write %0d (%h to %h): status %h", i, word[31:0], word[47:32], status));
      end
    end
  endtask

  // First register address of a RAM, lane RAMs 0 to 7 and tree RAMs from 8 on
  function automatic logic [15:0] ram_base(input int ram);
    return ram < 8 ? LANE_WORD_BASE + 16'(64 * ram) : TREE_WORD_BASE + 16'(128 * (ram - 8));
  endfunction

  // Last value that a program writes to an address
  function automatic bit program_value(input int which, input int count, input logic [15:0] address,
                                       output logic [31:0] data);
    logic [47:0] word;
    bit found;
    found = 1'b0;
    data = '0;
    for (int i = 0; i < count; i++) begin
      word = program_word(which, i);
      if (word[47:32] == address) begin
        data = word[31:0];
        found = 1'b1;
      end
    end
    return found;
  endfunction

  task automatic wait_idle();
    logic [31:0] data;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(STATUS, data);
      if (data[0])
        return;
    end
    fail("STATUS.IDLE never set");
  endtask

  task automatic enable_ingress();
    reg_write(CONTROL, 32'h1);
  endtask

  // The write is posted, so s_axis_tready is judged only once a read shows it done.
  task automatic disable_ingress();
    reg_write(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'h0);
    ingress_allowed = 1'b0;
  endtask

  // COUNTERS

  task automatic read_counter(input int k, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(COUNTER_BASE + 16'(2 * k), low);
    reg_read(COUNTER_BASE + 16'(2 * k + 1), high);
    if (high[31:16] != 16'h0)
      fail($sformatf("COUNTER_HI[%0d] has unused bits set: %h", k, high));
    value = {16'h0, high[15:0], low};
  endtask

  // A counter that moves during its read must lie between the bench's counts before and after it.
  task automatic check_counters();
    longint value;
    longint earlier;
    for (int k = 0; k < COUNTERS; k++) begin
      earlier = bench_count[k];
      read_counter(k, value);
      if (value < earlier || value > bench_count[k])
        fail($sformatf("counter %0d reads %0d, expected %0d", k, value, bench_count[k]));
    end
  endtask

  task automatic preset_counter(input int k, input longint value);
    reg_write(COUNTER_BASE + 16'(2 * k), value[31:0]);
    reg_write(COUNTER_BASE + 16'(2 * k + 1), {16'h0, value[47:32]});
    bench_count[k] = value;
  endtask

  // CASE LOADING

  task automatic check_meta(input string name);
    if (meta[0] != main_meta[0])
      fail($sformatf("case set %s was generated for ENGINES=%0d, main for %0d", name, meta[0], main_meta[0]));
  endtask

  task automatic load_main();
    $readmemh("tests/cases/main/meta.hex", meta);
    $readmemh("tests/cases/main/setup.hex", program_setup);
    $readmemh("tests/cases/main/records.hex", pool);
    $readmemh("tests/cases/main/expect.hex", expect_a);
    setup_count = int'(meta[1]);
    pool_count = int'(meta[2]);
  endtask

  task automatic load_control();
    $readmemh("tests/cases/control/meta.hex", meta);
    check_meta("control");
    $readmemh("tests/cases/control/setup.hex", program_setup);
    $readmemh("tests/cases/control/records.hex", pool);
    $readmemh("tests/cases/control/expect.hex", expect_a);
    $readmemh("tests/cases/control/expect_t3.hex", expect_b);
    setup_count = int'(meta[1]);
    pool_count = int'(meta[2]);
  endtask


  // START OF EVERY RUN

  task automatic bench_start(input realtime limit);
    logic [31:0] data;
    watchdog_limit = limit;
    $readmemh("tests/cases/main/meta.hex", main_meta);
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    checks_on = 1'b1;
    @(posedge clk);
    #(0.37 * clk_period);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    #1.9;
    ring_rst_n = 1'b1;
    wait (!core_in_reset && !ring_in_reset);
    repeat (8) @(posedge ring_clk);

    reg_read(ID, data);
    engines = int'(data[3:0]);
    if (data[31:4] != 28'h0)
      fail($sformatf("ID has unused bits set: %h", data));
    if (engines < 4 || engines > 6)
      fail($sformatf("ID reads ENGINES=%0d, outside 4 to 6", engines));
    if (data[3:0] != main_meta[0][3:0]) begin
      fail($sformatf("ID reads ENGINES=%0d but the case files are for ENGINES=%0d (run make cases ENGINES=%0d)",
                     data[3:0], main_meta[0], data[3:0]));
      finish_run();
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    bench_start(400000.0);
    load_main();
    run_program(PROGRAM_SETUP, setup_count);
    enable_ingress();
    measuring = 1'b1;
    start_traffic(0, pool_count, EXPECT_A);
    wait_drained(pool_count + 2000);
    measuring = 1'b0;
    if (measure_records == 0)
      fail("no record in the throughput window");
    else begin
      $display("FIGURE throughput_mrps %0d",
               $rtoi($floor(measure_records * 1000.0 / (THROUGHPUT_WINDOW * clk_period))));
      $display("FIGURE window_start_ns %0d", $rtoi(measure_start_time));
      $display("FIGURE window_end_ns %0d", $rtoi(measure_end_time));
    end
    check_counters();
    check_nodes();
  endtask

  // The model picked these records so that each top node of each engine
  // decides the result, both ways and for each bit of its word, first with
  // the main nodes and then with their complements.
  task automatic check_nodes();
    int phases;
    bit complement_loaded;
    $readmemh("tests/cases/nodes/meta.hex", meta);
    check_meta("nodes");
    $readmemh("tests/cases/nodes/complement.hex", program_change);
    $readmemh("tests/cases/nodes/records.hex", pool);
    $readmemh("tests/cases/nodes/expect.hex", expect_a);
    change_count = int'(meta[1]);
    pool_count = int'(meta[2]);
    phases = int'(meta[3]);
    complement_loaded = 1'b0;
    for (int phase = 0; phase < phases; phase++) begin
      if (meta[4 + 4 * phase] == 32'h1 && !complement_loaded) begin
        run_program(PROGRAM_CHANGE, change_count);
        complement_loaded = 1'b1;
      end
      reg_write(THRESHOLD, meta[5 + 4 * phase]);
      start_traffic(int'(meta[6 + 4 * phase]), int'(meta[7 + 4 * phase]), EXPECT_A);
      wait_drained(4000);
    end
    if (!complement_loaded)
      fail("node cases hold no phase with complemented nodes");
    check_counters();
  endtask

  // BACKPRESSURE

  task automatic test_backpressure();
    int accepted;
    logic [31:0] data;
    bench_start(100000.0);
    load_control();
    run_program(PROGRAM_SETUP, setup_count);
    enable_ingress();

    // A stall from empty takes one record per result slot. The 17 slots of the
    // result buffer may or may not count the result register beside them.
    ready_mode = READY_OFF;
    wait_cycles(2);
    start_traffic(0, 400, EXPECT_A);
    wait_cycles(80);
    accepted = traffic_accepted;
    $display("%0d records accepted into a stalled output", accepted);
    if (accepted != RESULT_SLOTS && accepted != RESULT_SLOTS + 1)
      fail($sformatf("%0d records accepted into a stalled output, expected %0d or %0d", accepted,
                     RESULT_SLOTS, RESULT_SLOTS + 1));
    reg_read(STATUS, data);
    if (data[0])
      fail("STATUS.IDLE set with results waiting");
    wait_cycles(120);
    if (traffic_accepted != accepted)
      fail("records accepted during a long stall");

    // Back-to-back traffic after the stall meets the latency again
    ready_mode = READY_ON;
    wait_drained(4000);

    // Random single-cycle and long drops of m_axis_tready
    ready_mode = READY_RANDOM;
    start_traffic(1, 1536, EXPECT_A);
    wait_drained(20000);
    ready_mode = READY_ON;

    // Long stalls in the middle of a stream
    start_traffic(3000, 600, EXPECT_A);
    for (int stall = 0; stall < 3; stall++) begin
      wait_cycles(100);
      ready_mode = READY_OFF;
      wait_cycles(30 + 25 * stall);
      ready_mode = READY_ON;
    end
    wait_drained(4000);
    check_counters();

    // Idle gaps on the record side
    gap_percent = 30;
    start_traffic(512, 1800, EXPECT_A);
    wait_cycles(300);

    // MBIST start while ingress is enabled is ignored
    reg_write(CONTROL, 32'h3);
    reg_expect(CONTROL, 32'h1);
    reg_read(STATUS, data);
    if (data[3:1] != 3'b000)
      fail($sformatf("STATUS %h after MBIST_START with ingress enabled", data));

    // Threshold change in mid-stream: each record uses the old or the new value
    window_uses_mixed = 1'b0;
    window_first_tag = ring_next_tag;
    window_last_tag = ring_next_tag;
    expect_mode = EXPECT_WINDOW;
    reg_write(THRESHOLD, 32'h3);
    wait_cycles(200);
    expect_mode = EXPECT_B;
    $display("threshold window: %0d old, %0d new", window_old, window_new);

    // Clearing INGRESS_ENABLE lets the accepted records finish
    wait_cycles(200);
    gap_percent = 0;
    disable_ingress();
    wait_cycles(60);
    if (flights.size() != 0)
      fail("results missing after ingress was disabled");
    if (s_axis_tready)
      fail("s_axis_tready high with ingress disabled");
    reg_expect(STATUS, STATUS_IDLE);
    enable_ingress();
    gap_percent = 30;
    wait_drained(20000);
    check_counters();
  endtask

  // TABLE REWRITE UNDER TRAFFIC

  task automatic test_rewrite();
    logic [31:0] data;
    int checked;
    bench_start(120000.0);
    $readmemh("tests/cases/rewrite/meta.hex", meta);
    check_meta("rewrite");
    $readmemh("tests/cases/rewrite/setup.hex", program_setup);
    $readmemh("tests/cases/rewrite/rewrite.hex", program_change);
    $readmemh("tests/cases/rewrite/reload.hex", program_reload);
    $readmemh("tests/cases/rewrite/records.hex", pool);
    $readmemh("tests/cases/rewrite/expect_old.hex", expect_a);
    $readmemh("tests/cases/rewrite/expect_new.hex", expect_b);
    $readmemh("tests/cases/rewrite/expect_final.hex", expect_c);
    $readmemh("tests/cases/rewrite/mixed.hex", mixed);
    setup_count = int'(meta[1]);
    pool_count = int'(meta[2]);
    change_count = int'(meta[3]);
    reload_count = int'(meta[4]);

    run_program(PROGRAM_SETUP, setup_count);
    enable_ingress();
    window_uses_mixed = 1'b1;
    start_traffic(0, 1000000, EXPECT_WINDOW);
    wait_cycles(400);

    // Rewrite while records flow
    window_first_tag = ring_next_tag;
    window_last_tag = ring_next_tag + change_count - 1;
    run_program(PROGRAM_CHANGE, change_count);
    wait_cycles(600);
    if (window_end_cycle == NEVER)
      fail("rewrite window never closed");
    expect_mode = EXPECT_B;
    wait_cycles(300);
    $display("rewrite window: %0d old, %0d new, %0d mixed, %0d with parity checked only",
             window_old, window_new, window_other, window_unchecked);
    if (window_old + window_new + window_other + window_unchecked < 1000)
      fail("rewrite window too short to mean anything");

    // Atomic reload with ingress disabled
    disable_ingress();
    wait_idle();
    checked = 0;
    for (int i = 0; i < change_count && checked < 8; i++)
      if (program_change[i][47:32] >= LANE_WORD_BASE) begin
        reg_expect(program_change[i][47:32], program_change[i][31:0]);
        checked = checked + 1;
      end
    if (checked == 0)
      fail("rewrite program holds no RAM word");
    run_program(PROGRAM_RELOAD, reload_count);
    expect_mode = EXPECT_C;
    enable_ingress();
    wait_cycles(800);
    traffic_total = traffic_offered + 1;
    wait_drained(4000);
    reg_read(STATUS, data);
    if (!data[0])
      fail("STATUS.IDLE clear after the stream drained");
    check_counters();
  endtask

  // CORE RESET

  // A pulse on rst_n that starts `offset` ns after byte 7 of a ring write
  task automatic core_pulse_during_write(input logic [15:0] address, input logic [31:0] data,
                                         input realtime offset, input realtime width,
                                         output logic [7:0] status);
    int tag;
    logic [31:0] read_data;
    ring_frame(8'h00, OP_WRITE, address, data, 16, tag);
    wait (sampled_tag == tag && sampled_position == 7);
    #(offset);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    ring_wait(tag, status, read_data);
  endtask

  task automatic short_core_reset(input real phase);
    @(posedge clk);
    #(phase * clk_period);
    rst_n = 1'b0;
    #2.0;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic test_core_reset();
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int tag;
    int read_tag;
    realtime offsets [10];
    logic [15:0] word_address;
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] new_low;
    logic [31:0] new_high;
    logic [31:0] original_low;
    logic [31:0] original_high;

    bench_start(100000.0);
    load_control();
    run_program(PROGRAM_SETUP, setup_count);
    enable_ingress();
    ready_mode = READY_RANDOM;
    start_traffic(100, 1000000, EXPECT_A);
    wait_cycles(400);

    // Reset falls mid-cycle with a record offered and a result waiting
    do begin
      @(posedge clk);
      #(0.37 * clk_period);
    end while (!(s_axis_tvalid && m_axis_tvalid));
    rst_n = 1'b0;
    #0.001;
    if (s_axis_tready || m_axis_tvalid)
      fail($sformatf("s_axis_tready %0d, m_axis_tvalid %0d just after rst_n fell", s_axis_tready, m_axis_tvalid));
    ready_mode = READY_ON;

    // Accesses during the reset
    ring_access(1'b0, ID, 32'h0, status, data, tag);
    if (status != STATUS_CORE_RESET || data != 32'h0)
      fail($sformatf("read of ID in core reset: status %h data %h", status, data));
    ring_access(1'b1, THRESHOLD, 32'h5, status, data, tag);
    if (status != STATUS_CORE_RESET)
      fail($sformatf("write in core reset: status %h", status));
    ring_access(1'b0, CONTROL, 32'h0, status, data, tag);
    if (status != STATUS_CORE_RESET)
      fail($sformatf("read of CONTROL in core reset: status %h", status));

    // Release so that a read starts in the first ring cycle after the core leaves reset
    ring_frame(8'h00, OP_READ, THRESHOLD, 32'h0, 16, read_tag);
    wait (sampled_tag == read_tag && sampled_position == 2);
    #1.0;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    @(core_reset_ended);
    ring_wait(read_tag, status, data);
    if (status == STATUS_OK) begin
      if (data != 32'h3)
        fail($sformatf("THRESHOLD read just after core reset returned %h", data));
    end else if (status != STATUS_CORE_RESET)
      fail($sformatf("read just after core reset: status %h", status));
    if (!access_start_time.exists(read_tag) || access_start_time[read_tag] > core_rise_time + RING_PERIOD + 4.0)
      fail("read after core reset did not start in the first ring cycle");
    if (!s_axis_tvalid)
      fail("no record offered in the first cycle after core reset");

    // Reset values, tables kept, ingress off until enabled
    reg_expect(CONTROL, 32'h0);
    reg_expect(THRESHOLD, 32'h3);
    reg_expect(STATUS, STATUS_IDLE);
    reg_expect(MBIST_RESULT, 32'h0);
    if (flights.size() != 0)
      fail("records accepted while ingress was disabled after the reset");
    $display("core reset dropped %0d records in flight", lost_results);
    check_counters();
    if (bench_count[INPUT_STALLS] == 0)
      fail("the offered record was not held off after the reset");
    start_traffic(700, 1000000, EXPECT_B);
    enable_ingress();
    wait_cycles(500);
    traffic_total = traffic_offered + 1;
    wait_drained(4000);
    check_counters();

    // Short pulses during a RAM word write: done once or reported, never
    // replayed. The word is one that no record reads, loaded first.
    word_address = 16'h0;
    for (int word = 31; word >= 0 && word_address == 16'h0; word--)
      if (!program_value(PROGRAM_SETUP, setup_count, LANE_WORD_BASE + 16'(64 * 3 + 2 * word), original_low))
        word_address = LANE_WORD_BASE + 16'(64 * 3 + 2 * word);
    if (word_address == 16'h0)
      fail("the setup program loads every word of lane RAM 3");
    original_low = 32'h0f0f_3c3c;
    original_high = 32'h0000_1234;
    reg_write(word_address, original_low);
    reg_write(word_address + 16'd1, original_high);
    offsets = '{0.3, 1.2, 2.1, 3.3, 5.2, 8.0, 12.5, 18.0, 26.0, 35.0};
    old_low = original_low;
    old_high = original_high & 32'h3fff;
    foreach (offsets[i]) begin
      new_low = 32'h1234_0000 + 32'(i * 32'h0101_0101);
      new_high = 32'(i + 1) & 32'h3fff;
      reg_write(word_address, new_low);
      core_pulse_during_write(word_address + 16'd1, new_high, offsets[i], 2.0, status);
      if (status != STATUS_OK && status != STATUS_CORE_RESET)
        fail($sformatf("write cut by a short core reset: status %h", status));
      wait_cycles(40);
      reg_read(word_address, low);
      reg_read(word_address + 16'd1, high);
      if (!(low == new_low && high == new_high) &&
          !(status == STATUS_CORE_RESET && low == old_low && high == old_high))
        fail($sformatf("pulse at %0.1f ns: word reads %h/%h after status %h, written %h/%h, before %h/%h",
                       offsets[i], high, low, status, new_high, new_low, old_high, old_low));
      if (high == new_high) begin
        old_low = new_low;
        old_high = new_high;
      end
    end

    // Short pulses with no frame in flight replay nothing: the counter write
    // would survive the reset, and the enable would raise s_axis_tready.
    reg_write(COUNTER_BASE + 16'(2 * RECORDS_IN), 32'h0000_4321);
    wait_cycles(50);
    short_core_reset(0.41);
    check_counters();
    reg_expect(word_address + 16'd1, old_high);
    reg_expect(word_address, old_low);
    start_traffic(900, 1000000, EXPECT_B);
    enable_ingress();
    wait_cycles(200);
    short_core_reset(0.66);
    wait_cycles(100);
    reg_expect(CONTROL, 32'h0);
    if (flights.size() != 0)
      fail("records accepted after a short core reset");

    // A short pulse once the enable has shown at s_axis_tready, while the ring
    // still waits for the response: the enable is not done again afterwards.
    ring_frame(8'h00, OP_WRITE, CONTROL, 32'h1, 16, tag);
    ingress_allowed = 1'b1;
    wait (s_axis_tready);
    #0.3;
    rst_n = 1'b0;
    #2.0;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    ring_wait(tag, status, data);
    if (status != STATUS_OK && status != STATUS_CORE_RESET)
      fail($sformatf("enable cut by a short core reset: status %h", status));
    wait_cycles(100);
    reg_expect(CONTROL, 32'h0);
    if (flights.size() != 0)
      fail("records accepted after a short core reset that followed an enable");

    // Restore the word and classify again
    reg_write(word_address, original_low);
    reg_write(word_address + 16'd1, original_high);
    reg_expect(THRESHOLD, 32'h3);
    enable_ingress();
    wait_cycles(600);
    traffic_total = traffic_offered + 1;
    wait_drained(4000);
    check_counters();
  endtask

  // RING RESET

  task automatic ring_pulse_during_write(input logic [15:0] address, input logic [31:0] data,
                                         input realtime offset, input realtime width);
    int tag;
    ring_frame(8'h00, OP_WRITE, address, data, 16, tag);
    wait (sampled_tag == tag && sampled_position == 7);
    #(offset);
    ring_rst_n = 1'b0;
    #0.001;
    if (!ring_out_frame || ring_out_data != 8'hff)
      fail($sformatf("ring output %0d/%h just after ring_rst_n fell", ring_out_frame, ring_out_data));
    #(width);
    ring_rst_n = 1'b1;
    ring_queue.delete();
    @(ring_reset_ended);
  endtask

  localparam logic [15:0] RING_RESET_TARGET = COUNTER_BASE + 16'(2 * PARITY_ERRORS);

  task automatic test_ring_reset();
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    int tag;
    int first_tag;
    realtime offsets [8];

    bench_start(80000.0);
    load_control();
    run_program(PROGRAM_SETUP, setup_count);
    enable_ingress();
    start_traffic(2000, 1000000, EXPECT_A);
    wait_cycles(200);

    // Reset falls at byte 5 of a write; a second write lies wholly inside the reset
    ring_frame(8'h00, OP_WRITE, RING_RESET_TARGET, 32'h0bad_0001, 16, tag);
    ring_frame(8'h00, OP_WRITE, RING_RESET_TARGET, 32'h0bad_0002, 16, first_tag);
    wait (sampled_tag == tag && sampled_position == 5);
    #1.3;
    ring_rst_n = 1'b0;
    #0.001;
    if (!ring_out_frame || ring_out_data != 8'hff)
      fail($sformatf("ring output %0d/%h just after ring_rst_n fell", ring_out_frame, ring_out_data));
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b1;
    @(ring_reset_ended);

    // A frame whose byte 0 arrives in the first ring cycle after the reset.
    // The cut write was in progress, so it may have been done once.
    ring_access(1'b0, RING_RESET_TARGET, 32'h0, status, data, tag);
    if (status != STATUS_OK || (data != 32'h0 && data != 32'h0bad_0001))
      fail($sformatf("first read after ring reset: status %h data %h", status, data));
    if (response_status.exists(first_tag))
      fail("a frame sent during ring reset was answered");

    // Resets at points of the handshake of a write
    offsets = '{0.4, 2.6, 5.1, 9.7, 14.2, 19.9, 27.8, 38.3};
    previous = 32'h0;
    foreach (offsets[i]) begin
      written = 32'h7700_0000 + 32'(i);
      ring_pulse_during_write(RING_RESET_TARGET, written, offsets[i], 6.3);
      ring_access(1'b0, RING_RESET_TARGET, 32'h0, status, data, tag);
      if (status != STATUS_OK)
        fail($sformatf("read after ring reset: status %h", status));
      else if (data != written && data != previous)
        fail($sformatf("ring reset %0.1f ns after byte 7: counter reads %h, written %h, before %h",
                       offsets[i], data, written, previous));
      previous = data;
      repeat (30) @(posedge ring_clk);
      reg_expect(RING_RESET_TARGET, previous);
    end
    bench_count[PARITY_ERRORS] = {16'h0, 16'h0, previous};

    traffic_total = traffic_offered + 1;
    wait_drained(4000);
    if (bench_count[INPUT_STALLS] != 0)
      fail("record input stalled during ring resets");
    check_counters();
  endtask

  // RING ACCESSES

  // No frame can show whether the write data register also shifts in bytes
  // 0 to 3, because bytes 4 to 6 push them out before byte 7 commits a write.

  task automatic test_ring();
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    logic [15:0] address;
    logic [15:0] lane_address;
    logic [15:0] tree_address;
    int tag;
    int cut_tag;
    longint counter;
    longint preset;
    longint start_cycle;
    longint before_early;
    longint before_late;
    logic [15:0] rejected_reads [$];
    logic [15:0] ignored_writes [$];

    bench_start(120000.0);
    load_control();

    // Reset values
    reg_expect(CONTROL, 32'h0);
    reg_expect(THRESHOLD, 32'h3);
    reg_expect(STATUS, STATUS_IDLE);
    reg_expect(MBIST_RESULT, 32'h0);
    check_counters();

    // A frame for another node passes unchanged but for its hop count
    ring_frame(8'h03, OP_WRITE, THRESHOLD, 32'h5, 16, tag);
    ring_frame(8'h07, OP_READ, ID, 32'h0, 16, tag);
    reg_expect(THRESHOLD, 32'h3);

    // Rejected accesses
    rejected_reads = '{16'h0005, 16'h000f, 16'h001c, 16'h001d, 16'h001f, 16'h0020, 16'h0fff,
                       BOUNDARY_BASE, BOUNDARY_BASE + 16'd30, BOUNDARY_BASE + 16'd31, BOUNDARY_BASE + 16'h00ff,
                       NODE_BASE, NODE_BASE + 16'd1, NODE_BASE + 16'd63,
                       NODE_BASE + 16'(64 * engines + 1), LANE_WORD_BASE + 16'h0200,
                       TREE_WORD_BASE + 16'(128 * engines), TREE_WORD_BASE + 16'(128 * engines + 1),
                       16'h5000, 16'hffff};
    foreach (rejected_reads[i])
      access_expect(1'b0, rejected_reads[i], 32'h0, STATUS_REJECTED);
    ring_frame(8'h00, 8'h00, ID, 32'h0, 16, tag);
    ring_wait(tag, status, data);
    if (status != STATUS_REJECTED)
      fail($sformatf("opcode 0x00: status %h", status));
    ring_frame(8'h00, 8'h03, THRESHOLD, 32'h6, 16, tag);
    ring_wait(tag, status, data);
    if (status != STATUS_REJECTED)
      fail($sformatf("opcode 0x03: status %h", status));
    ring_frame(8'h00, 8'h82, THRESHOLD, 32'h6, 16, tag);
    ring_wait(tag, status, data);
    if (status != STATUS_REJECTED)
      fail($sformatf("opcode 0x82: status %h", status));
    reg_expect(THRESHOLD, 32'h3);

    // Writes to unmapped and read-only addresses are accepted and change nothing
    ignored_writes = '{16'h0005, 16'h001c, BOUNDARY_BASE + 16'd31, BOUNDARY_BASE + 16'(32 * 7 + 31),
                       NODE_BASE, NODE_BASE + 16'(64 * 2), NODE_BASE + 16'(64 * engines + 1),
                       NODE_BASE + 16'(64 * engines + 37), LANE_WORD_BASE + 16'h0200,
                       TREE_WORD_BASE + 16'(128 * engines), TREE_WORD_BASE + 16'(128 * engines + 1),
                       STATUS, MBIST_RESULT, ID};
    foreach (ignored_writes[i])
      access_expect(1'b1, ignored_writes[i], 32'hffff_ffff, STATUS_OK);
    reg_expect(STATUS, STATUS_IDLE);
    reg_expect(MBIST_RESULT, 32'h0);
    reg_expect(ID, 32'(engines));

    // Tables, back to back, then the same unmapped writes once more
    run_program(PROGRAM_SETUP, setup_count);
    foreach (ignored_writes[i])
      if (ignored_writes[i] >= BOUNDARY_BASE)
        reg_write(ignored_writes[i], 32'h0000_0000);

    // Register fields
    reg_write(THRESHOLD, 32'hffff_ffff);
    reg_expect(THRESHOLD, 32'h7);
    reg_write(THRESHOLD, 32'h0);
    reg_expect(THRESHOLD, 32'h0);
    reg_write(THRESHOLD, 32'h2);
    reg_expect(THRESHOLD, 32'h2);
    reg_write(CONTROL, 32'hffff_fffd);
    reg_expect(CONTROL, 32'h1);
    disable_ingress();
    reg_expect(CONTROL, 32'h0);

    // RAM read-back while ingress is disabled, both halves of the first word
    // that the setup program loads into each RAM
    lane_address = 16'h0;
    tree_address = 16'h0;
    for (int ram = 0; ram < 8 + engines; ram++) begin
      address = 16'h0;
      for (int i = 0; i < setup_count && address == 16'h0; i++)
        if (!program_setup[i][32] && program_setup[i][47:32] >= ram_base(ram) &&
            program_setup[i][47:32] < ram_base(ram) + (ram < 8 ? 16'd64 : 16'd128))
          address = program_setup[i][47:32];
      if (address == 16'h0) begin
        fail($sformatf("setup program loads no word of RAM %0d", ram));
        continue;
      end
      void'(program_value(PROGRAM_SETUP, setup_count, address, value));
      reg_expect(address, value);
      void'(program_value(PROGRAM_SETUP, setup_count, address + 16'd1, value));
      reg_expect(address + 16'd1, ram < 8 ? value & 32'h3fff : value);
      if (ram == 0)
        lane_address = address;
      else if (ram >= 8)
        tree_address = address;
    end

    // One staging register serves every RAM
    reg_write(lane_address, 32'hcafe_f00d);
    reg_write(tree_address + 16'd1, 32'h0123_4567);
    reg_expect(tree_address, 32'hcafe_f00d);
    reg_expect(tree_address + 16'd1, 32'h0123_4567);
    void'(program_value(PROGRAM_SETUP, setup_count, lane_address, value));
    reg_expect(lane_address, value);
    void'(program_value(PROGRAM_SETUP, setup_count, tree_address, value));
    reg_write(tree_address, value);
    void'(program_value(PROGRAM_SETUP, setup_count, tree_address + 16'd1, value));
    reg_write(tree_address + 16'd1, value);

    // Cut frames: a write commits only at byte 7
    for (int length = 1; length <= 7; length++) begin
      ring_frame(8'h00, OP_WRITE, THRESHOLD, 32'h6, length, cut_tag);
      ring_access(1'b0, THRESHOLD, 32'h0, status, data, tag);
      if (status != STATUS_OK || data != 32'h2)
        fail($sformatf("write cut after %0d bytes: THRESHOLD status %h data %h", length, status, data));
      if (response_status.exists(cut_tag))
        fail("a cut frame was answered");
    end

    // BUSY: a read that starts four ring cycles after a write
    ring_frame(8'h00, OP_WRITE, THRESHOLD, 32'h5, 8, cut_tag);
    ring_access(1'b0, THRESHOLD, 32'h0, status, data, tag);
    if (status != STATUS_BUSY)
      fail($sformatf("read during an unfinished write: status %h, expected BUSY", status));
    reg_expect(THRESHOLD, 32'h5);
    ring_frame(8'h00, OP_READ, ID, 32'h0, 4, cut_tag);
    ring_access(1'b0, ID, 32'h0, status, data, tag);
    if (status != STATUS_BUSY)
      fail($sformatf("read during an unfinished read: status %h, expected BUSY", status));
    reg_write(THRESHOLD, 32'h2);

    // Back-to-back writes and reads
    ring_frame(8'h00, OP_WRITE, COUNTER_BASE + 16'(2 * UNKNOWN_RESULTS), 32'h0000_0011, 16, tag);
    ring_frame(8'h00, OP_READ, COUNTER_BASE + 16'(2 * UNKNOWN_RESULTS), 32'h0, 16, cut_tag);
    ring_wait(tag, status, data);
    if (status != STATUS_OK)
      fail($sformatf("back-to-back write: status %h", status));
    ring_wait(cut_tag, status, data);
    if (status != STATUS_OK || data != 32'h11)
      fail($sformatf("read right after a write: status %h data %h", status, data));
    preset_counter(UNKNOWN_RESULTS, 0);

    // Traffic with stalls for every counter
    enable_ingress();
    ready_mode = READY_RANDOM;
    gap_percent = 20;
    start_traffic(3500, 400, EXPECT_A);
    reg_read(STATUS, data);
    access_expect(1'b0, LANE_WORD_BASE, 32'h0, STATUS_REJECTED);
    wait_drained(20000);
    check_counters();

    // RAM read refused while results wait, with ingress disabled
    disable_ingress();
    ready_mode = READY_OFF;
    gap_percent = 0;
    enable_ingress();
    start_traffic(0, 8, EXPECT_A);
    wait_cycles(40);
    disable_ingress();
    reg_read(STATUS, data);
    if (data[0])
      fail("STATUS.IDLE set with results waiting");
    access_expect(1'b0, tree_address + 16'd1, 32'h0, STATUS_REJECTED);
    ready_mode = READY_ON;
    wait_drained(1000);
    wait_idle();
    void'(program_value(PROGRAM_SETUP, setup_count, tree_address + 16'd1, value));
    reg_expect(tree_address + 16'd1, value);

    // A LO read latches the upper half for the next HI read of any counter
    preset_counter(UNKNOWN_RESULTS, 48'h1111_0000_0005);
    preset_counter(PARITY_ERRORS, 48'h2222_0000_0007);
    reg_expect(COUNTER_BASE + 16'(2 * UNKNOWN_RESULTS), 32'h5);
    reg_expect(COUNTER_BASE + 16'(2 * PARITY_ERRORS + 1), 32'h1111);
    reg_expect(COUNTER_BASE + 16'(2 * PARITY_ERRORS), 32'h7);
    reg_expect(COUNTER_BASE + 16'(2 * UNKNOWN_RESULTS + 1), 32'h2222);
    preset_counter(UNKNOWN_RESULTS, 48'h0);
    preset_counter(PARITY_ERRORS, 48'h0);

    // Every bit of every counter holds both values
    for (int k = 0; k < COUNTERS; k++) begin
      preset_counter(k, 48'h5a5a_a5a5_5a5a);
      read_counter(k, counter);
      if (counter != 48'h5a5a_a5a5_5a5a)
        fail($sformatf("counter %0d preset to 5a5aa5a55a5a reads %h", k, counter));
      preset_counter(k, 48'ha5a5_5a5a_a5a5);
      read_counter(k, counter);
      if (counter != 48'ha5a5_5a5a_a5a5)
        fail($sformatf("counter %0d preset to a5a55a5aa5a5 reads %h", k, counter));
      preset_counter(k, 48'h0);
    end

    // A counter write under full traffic is done once, within the access time
    enable_ingress();
    start_traffic(100, 1000000, EXPECT_A);
    wait_cycles(60);
    ring_access(1'b1, COUNTER_BASE + 16'(2 * RECORDS_IN), 32'h0100_0000, status, data, tag);
    start_cycle = access_start_cycle[tag];
    if (cycle <= start_cycle + REGISTER_ACCESS || cycle > start_cycle + 200)
      fail($sformatf("counter write answered %0d cycles after its start", cycle - start_cycle));
    before_early = accepted_history[(start_cycle - COUNT_DELAY) % 256];
    before_late = accepted_history[(start_cycle + REGISTER_ACCESS) % 256];
    traffic_total = traffic_offered + 1;
    wait_drained(4000);
    disable_ingress();
    read_counter(RECORDS_IN, counter);
    if (counter < 48'h0100_0000 + accepted_total - before_late ||
        counter > 48'h0100_0000 + accepted_total - before_early)
      fail($sformatf("RECORDS_IN written under traffic reads %0d more, expected %0d to %0d more",
                     counter - 48'h0100_0000, accepted_total - before_late, accepted_total - before_early));
    bench_count[RECORDS_IN] = counter;

    // Carry of bit 31 between a LO read and its HI read
    preset = 48'h00ab_ffff_ff80;
    preset_counter(RECORDS_IN, preset);
    read_counter(RECORDS_IN, counter);
    if (counter != preset)
      fail($sformatf("RECORDS_IN preset reads %h", counter));
    enable_ingress();
    start_traffic(200, 1000000, EXPECT_A);
    for (int pair = 0; pair < 4; pair++) begin
      reg_write(COUNTER_BASE + 16'(2 * RECORDS_IN), 32'hffff_ffff - 32'd100);
      reg_read(COUNTER_BASE + 16'(2 * RECORDS_IN), low);
      reg_read(COUNTER_BASE + 16'(2 * RECORDS_IN + 1), high);
      if (low < 32'hffff_ff00)
        fail($sformatf("counter LO %h read after the carry; the test lost its timing", low));
      if (high != 32'h00ab)
        fail($sformatf("COUNTER_HI %h after a LO read of %h, expected the latched 00ab", high, low));
      reg_read(COUNTER_BASE + 16'(2 * RECORDS_IN), low);
      reg_read(COUNTER_BASE + 16'(2 * RECORDS_IN + 1), high);
      if (low > 32'h0000_1000 || high != 32'h00ac)
        fail($sformatf("counter after the carry reads %h_%h", high, low));
      reg_write(COUNTER_BASE + 16'(2 * RECORDS_IN + 1), 32'h00ab);
    end
    traffic_total = traffic_offered + 1;
    wait_drained(4000);
    disable_ingress();
    preset_counter(RECORDS_IN, preset);
    enable_ingress();
    start_traffic(300, 300, EXPECT_A);
    wait_drained(2000);
    read_counter(RECORDS_IN, counter);
    if (counter != preset + 300)
      fail($sformatf("RECORDS_IN across the carry reads %h, expected %h", counter, preset + 300));
    check_counters();
  endtask

  // READ DEADLINE

  // The acknowledge comes at least three core edges after the request, 40 ns
  // or more at this period, and the node takes it by byte 11 only if it rises
  // within 30 ns of byte 3. Every read is therefore late.
  localparam realtime LATE_CORE_PERIOD = 20.0;
  localparam realtime SLOW_CORE_PERIOD = 4.0;     // 5 core and 3 ring cycles still fit in 40 ns
  localparam int RESTART_CYCLES = 12;      // ring cycles for a held request to finish at full speed
  localparam int LATE_HANDSHAKE = 40;      // the same at LATE_CORE_PERIOD

  task automatic stop_core_clock();
    core_clock_stopped = 1'b1;
    @(negedge clk);
  endtask

  task automatic set_core_period(input realtime period);
    core_period = period;
    repeat (2) @(negedge clk);
  endtask

  task automatic late_read_expect(input int tag, input string clock_state);
    logic [7:0] status;
    logic [31:0] data;
    ring_wait(tag, status, data);
    if (status != STATUS_BUSY || data != 32'h0)
      fail($sformatf("read with the core clock %s: status %h data %h, expected BUSY and zero",
                     clock_state, status, data));
  endtask

  task automatic back_to_back_reads_expect(input logic [31:0] threshold_value, input string after);
    logic [15:0] addresses [3];
    logic [31:0] expected [3];
    int tags [3];
    logic [7:0] status;
    logic [31:0] data;
    addresses = '{THRESHOLD, ID, THRESHOLD};
    expected = '{threshold_value, 32'(engines), threshold_value};
    foreach (addresses[i])
      ring_frame(8'h00, OP_READ, addresses[i], 32'h0, 16, tags[i]);
    foreach (addresses[i]) begin
      ring_wait(tags[i], status, data);
      if (status != STATUS_OK || data != expected[i])
        fail($sformatf("read %0d of %h after %s: status %h data %h, expected OK and %h",
                       i, addresses[i], after, status, data, expected[i]));
    end
  endtask

  task automatic test_read_deadline();
    logic [7:0] status;
    logic [31:0] data;
    int tag;

    bench_start(20000.0);
    reg_write(THRESHOLD, 32'h7);
    reg_expect(THRESHOLD, 32'h7);

    // Core clock stopped before the frame
    stop_core_clock();
    ring_frame(8'h00, OP_READ, THRESHOLD, 32'h0, 16, tag);
    late_read_expect(tag, "stopped");

    // The unanswered request still holds the node
    access_expect(1'b1, THRESHOLD, 32'h2, STATUS_BUSY);
    access_expect(1'b0, ID, 32'h0, STATUS_BUSY);

    core_clock_stopped = 1'b0;
    repeat (RESTART_CYCLES) @(posedge ring_clk);
    back_to_back_reads_expect(32'h7, "the core clock restarted");

    // Core clock stopped once the request has risen, restarted after byte 11
    ring_frame(8'h00, OP_READ, THRESHOLD, 32'h0, 16, tag);
    wait (sampled_tag == tag && sampled_position == 3);
    stop_core_clock();
    wait (sampled_tag == tag && sampled_position == 12);
    core_clock_stopped = 1'b0;
    late_read_expect(tag, "stopped within the frame");
    repeat (RESTART_CYCLES) @(posedge ring_clk);
    back_to_back_reads_expect(32'h7, "a restart within the frame");

    // Slowed core clock, a late read and a posted write
    set_core_period(LATE_CORE_PERIOD);
    ring_frame(8'h00, OP_READ, ID, 32'h0, 16, tag);
    late_read_expect(tag, "at 20 ns");
    repeat (LATE_HANDSHAKE) @(posedge ring_clk);
    access_expect(1'b1, THRESHOLD, 32'h4, STATUS_OK);
    repeat (LATE_HANDSHAKE) @(posedge ring_clk);

    // A slower clock that still meets byte 11
    set_core_period(SLOW_CORE_PERIOD);
    reg_expect(THRESHOLD, 32'h4);
    reg_expect(ID, 32'(engines));

    set_core_period(clk_period);
    back_to_back_reads_expect(32'h4, "the slowed clock");
  endtask

  // CORE RESET WITH A STOPPED OR SLOW CORE CLOCK

  // The core takes a reset on clk edges, so while clk is stopped or slow after
  // rst_n the core is still in reset. An access then gets CORE_RESET and is
  // not done later.
  localparam int CORE_START_CYCLES = 60;   // ring cycles from the clk restart to the first checked access
  localparam logic [31:0] HELD_WRITE = 32'h6;
  localparam logic [31:0] THRESHOLD_BEFORE = 32'h2;
  localparam logic [31:0] THRESHOLD_RESET = 32'h3;
  localparam logic [15:0] UNMAPPED = 16'h0fff;

  function automatic string held_access_problem(input bit write, input logic [7:0] status, input logic [31:0] data);
    string kind;
    if (status == STATUS_CORE_RESET && data == 32'h0)
      return "";
    kind = write ? "write" : "read";
    return $sformatf("%s of THRESHOLD status %h data %h, expected CORE_RESET and zero", kind, status, data);
  endfunction

  // A ring reset drops a request that the core will never serve, so the
  // cases after a failed one still run.
  task automatic clear_stuck_ring();
    @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    @(ring_reset_ended);
    repeat (4) @(posedge ring_clk);
  endtask

  // One error per case, so that every case shows when several fail.
  task automatic check_served(input string setting, input string problem);
    logic [7:0] status;
    logic [31:0] data;
    int tag;
    bit stuck;
    string later;
    later = "";
    ring_access(1'b0, ID, 32'h0, status, data, tag);
    stuck = status != STATUS_OK || data != 32'(engines);
    if (stuck)
      later = $sformatf("later read of ID status %h data %h, expected OK and %0d", status, data, engines);
    else begin
      ring_access(1'b0, THRESHOLD, 32'h0, status, data, tag);
      if (status != STATUS_OK || data != THRESHOLD_RESET)
        later = $sformatf("later read of THRESHOLD status %h data %h, expected OK and %h", status, data,
                          THRESHOLD_RESET);
    end
    if (problem != "" && later != "")
      fail({setting, ": ", problem, ", then ", later});
    else if (problem != "" || later != "")
      fail({setting, ": ", problem, later});
    if (stuck)
      clear_stuck_ring();
  endtask

  // With `acknowledged` the clock stops inside a read once the core has
  // raised acknowledge, about 4 ns after byte 3, and before request falls at
  // 15 ns, so acknowledge stays high until the restart.
  task automatic stopped_clock_round(input bit ring_reset, input bit acknowledged, input bit write,
                                     input int low_cycles, input string setting);
    logic [7:0] status;
    logic [31:0] data;
    int tag;

    reg_write(THRESHOLD, THRESHOLD_BEFORE);
    reg_expect(THRESHOLD, THRESHOLD_BEFORE);

    // Clock stop
    if (acknowledged) begin
      ring_frame(8'h00, OP_READ, ID, 32'h0, 16, tag);
      wait (sampled_tag == tag && sampled_position == 3);
      #(2.0 * RING_PERIOD);
      stop_core_clock();
      ring_wait(tag, status, data);
      if (status != STATUS_OK || data != 32'(engines))
        fail($sformatf("%s: read of ID with clk stopped after its acknowledge: status %h data %h",
                       setting, status, data));
    end else begin
      repeat (4) @(posedge ring_clk);
      stop_core_clock();
    end

    // Resets and one access
    @(posedge ring_clk);
    #1.7;
    rst_n = 1'b0;
    if (ring_reset)
      ring_rst_n = 1'b0;
    repeat (low_cycles) @(posedge ring_clk);
    #1.7;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    if (ring_reset) begin
      #1.9;
      ring_rst_n = 1'b1;
      @(ring_reset_ended);
    end
    repeat (8) @(posedge ring_clk);
    ring_access(write, THRESHOLD, HELD_WRITE, status, data, tag);

    // Restart at full speed
    core_clock_stopped = 1'b0;
    repeat (CORE_START_CYCLES) @(posedge ring_clk);
    check_served(setting, held_access_problem(write, status, data));
  endtask

  // The write frame starts while rst_n is low, so its byte 7 arrives six
  // ring edges after the edge before the rise.
  task automatic slow_clock_round(input realtime period, input int low_cycles);
    logic [7:0] status;
    logic [31:0] data;
    int tag;
    string setting;
    setting = $sformatf("core reset with clk at %0.0f ns", period);

    reg_write(THRESHOLD, THRESHOLD_BEFORE);
    reg_expect(THRESHOLD, THRESHOLD_BEFORE);
    set_core_period(period);

    @(posedge ring_clk);
    #1.3;
    rst_n = 1'b0;
    repeat (low_cycles - 2) @(posedge ring_clk);
    ring_frame(8'h00, OP_WRITE, THRESHOLD, HELD_WRITE, 16, tag);
    repeat (2) @(posedge ring_clk);
    #1.3;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    ring_wait(tag, status, data);

    set_core_period(clk_period);
    repeat (CORE_START_CYCLES) @(posedge ring_clk);
    check_served(setting, held_access_problem(1'b1, status, data));
  endtask

  task automatic test_reset_handshake();
    logic [7:0] status;
    logic [31:0] data;
    logic [15:0] address;
    realtime offset;
    realtime width;
    int tag;
    int rejected;
    int cut;
    int answered_ok;
    int wrong;
    string first_wrong;

    // Power-up with clk idle, both resets released while only ring_clk runs
    watchdog_limit = 100000.0;
    $readmemh("tests/cases/main/meta.hex", main_meta);
    engines = int'(main_meta[0]);
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    checks_on = 1'b1;
    #1.7;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    #1.9;
    ring_rst_n = 1'b1;
    @(ring_reset_ended);
    repeat (8) @(posedge ring_clk);
    ring_access(1'b1, THRESHOLD, HELD_WRITE, status, data, tag);
    core_clock_stopped = 1'b0;
    repeat (CORE_START_CYCLES) @(posedge ring_clk);
    check_served("clk idle from power-up", held_access_problem(1'b1, status, data));

    // Stopped clock, core reset alone and both resets
    stopped_clock_round(1'b0, 1'b0, 1'b1, 3, "core reset with clk stopped, write");
    stopped_clock_round(1'b0, 1'b0, 1'b0, 4, "core reset with clk stopped, read");
    stopped_clock_round(1'b1, 1'b0, 1'b0, 4, "both resets with clk stopped, read");
    stopped_clock_round(1'b1, 1'b1, 1'b1, 4, "both resets with clk stopped at acknowledge, write");

    // Slow clock
    slow_clock_round(47.0, 2);
    slow_clock_round(100.0, 3);

    // Rejected reads cut by a short core reset, 2.0 to 13.0 ns after byte 3
    rejected = 0;
    cut = 0;
    answered_ok = 0;
    wrong = 0;
    first_wrong = "";
    for (int round = 0; round < 2; round++)
      for (int step = 0; step <= 110; step++) begin
        offset = 2.0 + 0.1 * step;
        width = (1 + step % 4) * clk_period;
        address = UNMAPPED;
        if (round == 1) begin
          enable_ingress();
          address = TREE_WORD_BASE + 16'd128;    // TREE_WORD_LO of engine 1, refused while ingress is enabled
        end
        ring_frame(8'h00, OP_READ, address, 32'h0, 16, tag);
        wait (sampled_tag == tag && sampled_position == 3);
        #(offset);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
        core_rise_time = $realtime;
        ring_wait(tag, status, data);
        if (status == STATUS_REJECTED && data == 32'h0)
          rejected = rejected + 1;
        else if (status == STATUS_CORE_RESET && data == 32'h0)
          cut = cut + 1;
        else begin
          if (status == STATUS_OK)
            answered_ok = answered_ok + 1;
          wrong = wrong + 1;
          if (first_wrong == "")
            first_wrong = $sformatf("read of %h with rst_n low from %0.1f ns for %0.3f ns: status %h data %h",
                                    address, offset, width, status, data);
        end
        repeat (8) @(posedge ring_clk);
      end
    $display("rejected reads cut by a core reset: %0d REJECTED, %0d CORE_RESET, %0d OK, %0d other",
             rejected, cut, answered_ok, wrong - answered_ok);
    if (wrong > 0)
      fail($sformatf("%0d of %0d rejected reads cut by a core reset got neither REJECTED nor CORE_RESET %s, first %s",
                     wrong, rejected + cut + wrong, "with zero data", first_wrong));
    back_to_back_reads_expect(THRESHOLD_RESET, "the rejected reads");
  endtask

  // MBIST

  // Some sequencer faults cannot show at the ports. A BIST read enable that
  // is also raised on write cycles changes no compare, because a compare uses
  // the word of the read cycle before it. The RAM models therefore count
  // their reads, and from the start write to DONE, with ingress off and no
  // records in flight, each word must be read once in each read element and
  // at no other time. The address left behind at the end of a test
  // is not used before the next start sets it. The RAM models inject only
  // bits stuck at 1, which the reads of the first element and of the last
  // both find, so a sequencer that drops the last read element, or every
  // operation of the four middle elements, reports the same result.

  function automatic void check_mbist_reads();
    int lane_rams;
    int total;
    int expected;
    int first_wrong;
    lane_rams = 0;
    for (int macro = 0; macro < fcl_ram_reads::macros && macro < fcl_ram_reads::MACROS; macro++) begin
      if (fcl_ram_reads::macro_words[macro] == 32)
        lane_rams++;
      total = 0;
      first_wrong = -1;
      for (int word = 0; word < fcl_ram_reads::WORDS; word++) begin
        expected = (word < fcl_ram_reads::macro_words[macro]) ? MARCH_READS : 0;
        total += fcl_ram_reads::word_reads[macro][word];
        if (first_wrong < 0 && fcl_ram_reads::word_reads[macro][word] != expected)
          first_wrong = word;
      end
      if (first_wrong >= 0)
        fail($sformatf("MBIST made %0d reads of %s, %0d of word %0d; expected %0d of each of its %0d words",
                       total, fcl_ram_reads::macro_path[macro], fcl_ram_reads::word_reads[macro][first_wrong],
                       first_wrong, MARCH_READS, fcl_ram_reads::macro_words[macro]));
    end
    if (fcl_ram_reads::macros != 8 + engines || lane_rams != 8)
      fail($sformatf("%0d RAM models count reads, %0d of them lane RAMs; expected %0d and 8",
                     fcl_ram_reads::macros, lane_rams, 8 + engines));
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_mbist(output logic [31:0] status_word);
    logic [31:0] data;
    int tag;
    logic [7:0] status;
    longint start;
    longint last_busy;
    fcl_ram_reads::clear_reads();
    ring_access(1'b1, CONTROL, 32'h2, status, data, tag);
    if (status != STATUS_OK)
      fail($sformatf("MBIST_START write: status %h", status));
    start = access_start_cycle[tag];
    last_busy = start;
    status_word = '0;
    for (int poll = 0; poll < 30; poll++) begin
      ring_access(1'b0, STATUS, 32'h0, status, data, tag);
      if (status != STATUS_OK)
        fail($sformatf("STATUS read during MBIST: status %h", status));
      if (data[1] && data[2])
        fail($sformatf("STATUS %h has MBIST_BUSY and MBIST_DONE", data));
      if (data[1] && access_start_cycle[tag] > start + MBIST_CYCLES + 8)
        fail($sformatf("MBIST still busy %0d cycles after its start", access_start_cycle[tag] - start));
      if (poll == 0 && !data[1])
        fail($sformatf("STATUS %h right after MBIST_START, expected MBIST_BUSY", data));
      if (data[1])
        last_busy = access_start_cycle[tag];
      if (data[2]) begin
        status_word = data;
        $display("MBIST done between %0d and %0d cycles after its start", last_busy - start,
                 access_start_cycle[tag] - start);
        check_mbist_reads();
        return;
      end
    end
    fail("MBIST_DONE never set");
  endtask

  task automatic test_mbist(input bit stuck);
    logic [31:0] data;
    logic [31:0] status_word;
    logic [31:0] expected_fail;
    logic [15:0] address;
    logic [7:0] status;
    string setting;
    string part;
    int tag;
    int colon;
    int stuck_bit;
    bit broken_parity;
    longint start;

    bench_start(50000.0);
    load_main();

    // The RAM model sticks the bit in every macro whose path holds the given part.
    expected_fail = 32'h0;
    stuck_bit = -1;
    broken_parity = 1'b0;
    if (stuck) begin
      if (!$value$plusargs("ram_stuck=%s", setting))
        fail("mbist_stuck needs +ram_stuck=<instance>:<bit>");
      colon = -1;
      for (int i = 0; i < setting.len(); i++)
        if (setting[i] == ":")
          colon = i;
      part = setting.substr(0, colon - 1);
      stuck_bit = setting.substr(colon + 1, setting.len() - 1).atoi();
      for (int ram = 0; ram < 8 + engines; ram++)
        if (contains(ram < 8 ? $sformatf("dut.g_lane[%0d].u_ram.u_macro", ram)
                             : $sformatf("dut.g_engine[%0d].u_engine.u_ram.u_macro", ram - 8), part)) begin
          expected_fail[ram] = 1'b1;
          broken_parity = broken_parity || stuck_bit < (ram < 8 ? 36 : 54);
        end
      if (colon < 1 || expected_fail == 32'h0)
        fail($sformatf("+ram_stuck=%s names no RAM", setting));
    end

    // Start is ignored while ingress is enabled
    enable_ingress();
    reg_write(CONTROL, 32'h3);
    reg_expect(STATUS, STATUS_IDLE);
    reg_expect(CONTROL, 32'h1);
    disable_ingress();
    reg_write(LANE_WORD_BASE + 16'd2, 32'h5555_aaaa);
    reg_write(LANE_WORD_BASE + 16'd3, 32'h0000_3c3c);
    reg_expect(LANE_WORD_BASE + 16'd2, 32'h5555_aaaa);

    // Accesses while MBIST runs, all inside the 640 cycles of March C-
    fcl_ram_reads::clear_reads();
    ring_access(1'b1, CONTROL, 32'h2, status, data, tag);
    if (status != STATUS_OK)
      fail($sformatf("MBIST_START write: status %h", status));
    start = access_start_cycle[tag];
    reg_read(STATUS, data);
    if (data != (STATUS_IDLE | STATUS_MBIST_BUSY))
      fail($sformatf("STATUS %h right after MBIST_START, expected IDLE and MBIST_BUSY", data));
    access_expect(1'b0, LANE_WORD_BASE + 16'd2, 32'h0, STATUS_REJECTED);
    access_expect(1'b1, CONTROL, 32'h1, STATUS_OK);
    ingress_allowed = 1'b0;
    reg_expect(CONTROL, 32'h0);
    access_expect(1'b1, TREE_WORD_BASE + 16'(128 * 1 + 2 * 5), 32'h7777_7777, STATUS_OK);
    access_expect(1'b1, TREE_WORD_BASE + 16'(128 * 1 + 2 * 5 + 1), 32'h0012_3456, STATUS_OK);
    ring_access(1'b0, STATUS, 32'h0, status, data, tag);
    for (int poll = 0; poll < 30 && !data[2]; poll++) begin
      ring_access(1'b0, STATUS, 32'h0, status, data, tag);
      if (data[1] && access_start_cycle[tag] > start + MBIST_CYCLES + 8)
        fail($sformatf("MBIST still busy %0d cycles after its start", access_start_cycle[tag] - start));
    end
    if (status != STATUS_OK ||
        data != (STATUS_IDLE | STATUS_MBIST_DONE | (expected_fail != 0 ? STATUS_MBIST_FAIL : 32'h0)))
      fail($sformatf("STATUS %h after MBIST, status %h", data, status));
    check_mbist_reads();
    reg_expect(MBIST_RESULT, expected_fail);
    reg_expect(CONTROL, 32'h0);

    // The first and last word of every RAM, and the two words written before
    // and during the test, read zero afterwards but for the stuck bit.
    for (int ram = 0; ram < 8 + engines; ram++)
      for (int pick = 0; pick < 3; pick++) begin
        if (ram < 8)
          address = LANE_WORD_BASE + 16'(64 * ram + 2 * ((pick == 0) ? 0 : 31));
        else
          address = TREE_WORD_BASE + 16'(128 * (ram - 8) + 2 * ((pick == 0) ? 0 : 63));
        if (pick == 2 && ram == 0)
          address = LANE_WORD_BASE + 16'd2;
        else if (pick == 2 && ram == 9)
          address = TREE_WORD_BASE + 16'(128 * 1 + 2 * 5);
        else if (pick == 2)
          continue;
        reg_expect(address, (expected_fail[ram] && stuck_bit < 32) ? 32'h1 << stuck_bit : 32'h0);
        reg_expect(address + 16'd1, (expected_fail[ram] && stuck_bit >= 32) ? 32'h1 << (stuck_bit - 32) : 32'h0);
      end

    // Classification over zeroed RAMs: the boundaries and nodes were never
    // loaded, so random records read words all over every RAM.
    enable_ingress();
    // A stuck data or parity bit breaks the parity of every word of its RAM.
    if (broken_parity)
      start_traffic(0, 400, EXPECT_EMPTY_PARITY);
    else
      start_traffic(0, 400, EXPECT_EMPTY);
    wait_drained(4000);
    check_counters();

    // A second start clears DONE, and a core reset clears the result
    disable_ingress();
    wait_idle();
    run_mbist(status_word);
    if (status_word[3] != (expected_fail != 0))
      fail($sformatf("second MBIST: STATUS %h", status_word));
    #(0.29 * clk_period);
    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    repeat (10) @(posedge ring_clk);
    reg_expect(STATUS, STATUS_IDLE);
    reg_expect(MBIST_RESULT, 32'h0);

    // Every read-back bit of every RAM at 1, through the shared staging register
    if (!stuck) begin
      reg_write(LANE_WORD_BASE + 16'd2, 32'hffff_ffff);
      for (int ram = 0; ram < 8 + engines; ram++)
        reg_write(ram_base(ram) + 16'd3, 32'hffff_ffff);
      for (int ram = 0; ram < 8 + engines; ram++) begin
        reg_expect(ram_base(ram) + 16'd2, 32'hffff_ffff);
        reg_expect(ram_base(ram) + 16'd3, ram < 8 ? 32'h3fff : 32'hffff_ffff);
      end
    end
  endtask

  // VOTER

  task automatic test_voter();
    int phases;
    int threshold;
    int first;
    int count;
    bench_start(60000.0);
    $readmemh("tests/cases/voter/meta.hex", meta);
    check_meta("voter");
    $readmemh("tests/cases/voter/setup.hex", program_setup);
    $readmemh("tests/cases/voter/records.hex", pool);
    $readmemh("tests/cases/voter/expect.hex", expect_a);
    setup_count = int'(meta[1]);
    pool_count = int'(meta[2]);
    phases = int'(meta[3]);
    run_program(PROGRAM_SETUP, setup_count);
    enable_ingress();
    for (int phase = 0; phase < phases; phase++) begin
      threshold = int'(meta[4 + 3 * phase]);
      first = int'(meta[5 + 3 * phase]);
      count = int'(meta[6 + 3 * phase]);
      reg_write(THRESHOLD, 32'(threshold));
      reg_expect(THRESHOLD, 32'(threshold));
      gap_percent = (phase % 2 == 0) ? 0 : 40;
      start_traffic(first, count, EXPECT_A);
      wait_drained(4000);
    end
    check_counters();
  endtask

  // PARITY ERRORS

  task automatic test_parity();
    logic [31:0] value;
    bench_start(80000.0);
    load_control();
    $readmemh("tests/cases/parity/meta.hex", meta);
    check_meta("parity");
    $readmemh("tests/cases/parity/writes.hex", program_change);
    $readmemh("tests/cases/parity/expect.hex", expect_a);
    change_count = int'(meta[1]);
    run_program(PROGRAM_SETUP, setup_count);
    run_program(PROGRAM_CHANGE, change_count);
    enable_ingress();
    start_traffic(0, int'(meta[2]), EXPECT_A);
    wait_drained(6000);
    check_counters();
    if (bench_count[PARITY_ERRORS] == 0 || bench_count[PARITY_ERRORS] == bench_count[RESULTS_OUT])
      fail($sformatf("%0d parity errors in %0d results: the cases do not separate them",
                     bench_count[PARITY_ERRORS], bench_count[RESULTS_OUT]));
    disable_ingress();
    wait_idle();
    for (int i = 0; i < change_count; i++) begin
      void'(program_value(PROGRAM_CHANGE, change_count, program_change[i][47:32], value));
      reg_expect(program_change[i][47:32], value);
    end
  endtask

  // ACTIVITY DUMP
  // The workload activity build of the final netlist defines ACTIVITY_DUMP.
`ifdef ACTIVITY_DUMP
`include "activity_dump.svh"
`endif

  // MAIN

  initial begin : main
    realtime high;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    core_period = clk_period;
    // This run keeps clk low from power-up until the test starts it.
    core_clock_stopped = test_name == "reset_handshake";
    fork
      forever begin
        wait (!core_clock_stopped);
        high = $floor(core_period * 500.0) / 1000.0;
        #(core_period - high) clk = 1'b1;
        #(high) clk = 1'b0;
      end
      begin
        #1.234;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "rewrite": test_rewrite();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "mbist": test_mbist(1'b0);
      "mbist_stuck": test_mbist(1'b1);
      "voter": test_voter();
      "parity": test_parity();
      "read_deadline": test_read_deadline();
      "reset_handshake": test_reset_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
