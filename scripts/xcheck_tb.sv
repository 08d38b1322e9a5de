`timescale 1ns/1ps

`ifdef RTL_ENGINES
  `define FCL_PARAMETERS #(.ENGINES(`RTL_ENGINES))
`else
  `define FCL_PARAMETERS
`endif

module xcheck_tb;

  localparam realtime CLK_PERIOD = 0.941;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime CHECK_FROM = 25.0;     // both resets have acted by then
  localparam realtime RING_RELEASE = 60.0;
  localparam realtime CORE_RELEASE = 62.3;
  localparam realtime FRAMES_FROM = 150.0;
  localparam realtime TRAFFIC_FROM = 400.0;
  localparam int      TRAFFIC_CYCLES = 80;
  localparam int      DRAIN_CYCLES = 60;
  localparam int      OUTPUTS = 11;

  // PORTS
  // Every input is known from time 0, and every flop starts unknown.

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  logic [23:0]  s_axis_tuser = 24'h5a_0001;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  wire  [15:0]  scan_out;

  fcl `FCL_PARAMETERS dut (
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // RING DRIVER

  logic [8:0] ring_queue [$];   // {frame strobe, byte}

  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      {ring_in_frame, ring_in_data} = ring_queue.pop_front();
    end else begin
      {ring_in_frame, ring_in_data} = 9'h000;
    end
  end

  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] opcode, input logic [15:0] address,
                            input logic [31:0] data);
    logic [7:0] bytes [16];
    bytes[0] = hop;
    bytes[1] = opcode;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
    for (int i = 8; i < 16; i++) bytes[i] = 8'h00;
    for (int i = 0; i < 16; i++) ring_queue.push_back({i == 0, bytes[i]});
  endtask

  // RECORDS AND RESULTS
  // A record is held until its transfer, and m_axis_tready drops one cycle
  // in five during traffic.

  int accepted = 0;
  int results = 0;
  int ring_frames = 0;
  bit traffic = 1'b0;
  int traffic_cycle = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      accepted++;
      s_axis_tdata <= {s_axis_tdata[126:0], s_axis_tdata[127] ^ s_axis_tdata[100]};
      s_axis_tuser <= s_axis_tuser + 24'd1;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) results++;
  end

  always @(negedge clk) begin
    if (traffic) begin
      traffic_cycle++;
      m_axis_tready = (traffic_cycle % 5) != 3;
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if ($realtime > FRAMES_FROM && ring_out_frame === 1'b1) ring_frames++;
  end

  // UNKNOWN OUTPUTS

  // scan_out is left out, because it is not defined in function: after the
  // flow stitches the chains, each bit follows the unreset flop at a chain end.
  string   port_name [4] = '{"s_axis_tready", "m_axis_tvalid", "ring_out_frame", "ring_out_data"};
  int      port_first [4] = '{0, 1, 2, 3};
  int      port_width [4] = '{1, 1, 1, 8};
  string   output_name [OUTPUTS];
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int      samples = 0;
  logic    [OUTPUTS-1:0] watched;

  assign watched = {ring_out_data, ring_out_frame, m_axis_tvalid, s_axis_tready};

  initial begin
    output_name[0] = "s_axis_tready";
    output_name[1] = "m_axis_tvalid";
    output_name[2] = "ring_out_frame";
    for (int i = 0; i < 8; i++) output_name[3 + i] = $sformatf("ring_out_data[%0d]", i);
    for (int i = 0; i < OUTPUTS; i++) unknown_count[i] = 0;
  end

  always @(negedge clk) begin
    if ($realtime >= CHECK_FROM) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
          if (unknown_count[i] == 0) first_unknown[i] = $realtime;
          last_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end
    end
  end

  // SEQUENCE
  // Both resets are held, then released apart. A ring write sets
  // INGRESS_ENABLE, a frame for another node and a read of ID pass, and
  // records flow with backpressure while the tables are still unknown.

  initial begin
    #(RING_RELEASE);
    ring_rst_n = 1'b1;
    #(CORE_RELEASE - RING_RELEASE);
    rst_n = 1'b1;
    #(FRAMES_FROM - $realtime);
    ring_frame(8'h00, 8'h02, 16'h0000, 32'h0000_0001);
    ring_frame(8'h03, 8'h01, 16'h0004, 32'h0000_0000);
    ring_frame(8'h00, 8'h01, 16'h0004, 32'h0000_0000);
    #(TRAFFIC_FROM - $realtime);
    @(negedge clk);
    traffic = 1'b1;
    s_axis_tvalid = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    s_axis_tvalid = 1'b0;
    traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    report();
    $finish;
  end

  // RESULT

  task automatic report();
    string failed;
    failed = "";
    $display("checked from %0.1f ns to %0.1f ns at every falling clk edge, %0d samples", CHECK_FROM, $realtime, samples);
    $display("ring_rst_n released at %0.1f ns, rst_n at %0.1f ns, traffic from %0.1f ns", RING_RELEASE, CORE_RELEASE,
             TRAFFIC_FROM);
    foreach (port_name[p]) begin
      int    bits_unknown;
      string bits;
      bits_unknown = 0;
      bits = "";
      for (int i = port_first[p]; i < port_first[p] + port_width[p]; i++) begin
        if (unknown_count[i] != 0) begin
          $display("%-18s unknown in %0d samples, from %0.1f ns to %0.1f ns", output_name[i], unknown_count[i],
                   first_unknown[i], last_unknown[i]);
          bits = {bits, " ", output_name[i]};
          bits_unknown++;
        end
      end
      if (bits_unknown == 0) begin
        $display("%-18s known", port_name[p]);
      end else if (bits_unknown == port_width[p] && port_width[p] > 1) begin
        failed = {failed, " ", $sformatf("%s[%0d:0]", port_name[p], port_width[p] - 1)};
      end else begin
        failed = {failed, bits};
      end
    end
    $display("records accepted %0d, results taken %0d, ring frame strobes out %0d", accepted, results, ring_frames);
    if (failed != "") begin
      $display("XCHECK FAIL: unknown%s", failed);
    end else if (accepted == 0 || results == 0 || ring_frames < 3) begin
      $display("XCHECK FAIL: the stimulus did not reach traffic (%0d records, %0d results, %0d frames)", accepted,
               results, ring_frames);
    end else begin
      $display("XCHECK PASS: %0d control output bits known in %0d samples", OUTPUTS, samples);
    end
  endtask

endmodule
