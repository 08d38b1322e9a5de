// Flow-feature traffic classifier top level.
module fcl #(
  parameter int ENGINES = 6
) (
  // west
  input  logic [127:0] s_axis_tdata,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // east
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // north
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // south
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // A credit taken by a record transfer at edge 0 returns in time for a transfer at edge 18. The
  // result register loads at 15 and transfers at 16, the east edge registers the handshake at 16,
  // and the credit count and s_axis_tready take it at 17.
  localparam int CREDITS = 18;

  // CORE RESET

  logic port_enable;
  logic reset_n;

  fcl_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .port_enable (port_enable),
    .reset_n     (reset_n)
  );

  // RING AND CONTROL

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_rejected;

  logic        table_write;
  logic [15:0] table_address;
  logic [63:0] table_data;
  logic        ram_read;
  logic [15:0] ram_read_address;
  logic [63:0] ram_read_data;
  logic        ingress_enable;
  logic [2:0]  threshold;
  logic        pipeline_idle;

  logic        count_record_in;
  logic        count_result_out;
  logic        count_unknown;
  logic        count_parity_error;
  logic        count_input_stall;
  logic        count_output_stall;

  logic                  mbist_start;
  logic                  mbist_busy;
  logic                  mbist_done;
  logic [8+ENGINES-1:0]  mbist_fail;
  logic [8+ENGINES-1:0]  ram_fail;
  logic                  bist_active;
  logic                  bist_write;
  logic                  bist_read;
  logic                  bist_clear;
  logic [5:0]            bist_address;
  logic                  bist_data;
  logic                  bist_compare;
  logic                  bist_expect;

  fcl_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_port_enable  (port_enable),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_rejected (response_rejected)
  );

  fcl_csr #(
    .ENGINES (ENGINES)
  ) u_csr (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_rejected  (response_rejected),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .ram_read           (ram_read),
    .ram_read_address   (ram_read_address),
    .ram_read_data      (ram_read_data),
    .ingress_enable     (ingress_enable),
    .threshold          (threshold),
    .pipeline_idle      (pipeline_idle),
    .count_record_in    (count_record_in),
    .count_result_out   (count_result_out),
    .count_unknown      (count_unknown),
    .count_parity_error (count_parity_error),
    .count_input_stall  (count_input_stall),
    .count_output_stall (count_output_stall),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  fcl_mbist #(
    .ENGINES (ENGINES)
  ) u_mbist (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .ram_fail     (ram_fail),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect)
  );

  // INGRESS

  logic         ingress_tready;
  logic         credit_return;
  logic         record_valid;
  logic [127:0] record_features;
  logic [23:0]  record_handle;

  fcl_ingress #(
    .CREDITS (CREDITS)
  ) u_ingress (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (ingress_tready),
    .ingress_enable    (ingress_enable),
    .credit_return     (credit_return),
    .pipeline_idle     (pipeline_idle),
    .record_valid      (record_valid),
    .record_features   (record_features),
    .record_handle     (record_handle),
    .count_record_in   (count_record_in),
    .count_input_stall (count_input_stall)
  );

  assign s_axis_tready = ingress_tready & port_enable;

  // LANES

  logic [7:0]   bin_valid;
  logic [39:0]  bin_vector;
  logic [367:0] lane_words;
  logic [63:0]  lane_read_back [0:7];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    fcl_lane #(
      .LANE (i)
    ) u_lane (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .table_write   (table_write),
      .table_address (table_address),
      .table_data    (table_data),
      .record_valid  (record_valid),
      .feature       (record_features[16 * i +: 16]),
      .bin_valid     (bin_valid[i]),
      .bin           (bin_vector[5 * i +: 5])
    );

    fcl_ram_32x46 #(
      .LANE (i)
    ) u_ram (
      .clk              (clk),
      .reset_n          (reset_n),
      .read_enable      (bin_valid[i]),
      .read_address     (bin_vector[5 * i +: 5]),
      .read_data        (lane_words[46 * i +: 46]),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_data       (table_data),
      .ram_read         (ram_read),
      .ram_read_address (ram_read_address),
      .ram_read_back    (lane_read_back[i]),
      .bist_active      (bist_active),
      .bist_write       (bist_write),
      .bist_read        (bist_read),
      .bist_clear       (bist_clear),
      .bist_address     (bist_address),
      .bist_data        (bist_data),
      .bist_compare     (bist_compare),
      .bist_expect      (bist_expect),
      .bist_fail        (ram_fail[i])
    );
  end

  // MASK

  logic        mask_valid;
  logic [23:0] mask_handle;
  logic [31:0] class_mask;
  logic        lane_parity_error;

  fcl_mask u_mask (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_handle     (record_handle),
    .lane_words        (lane_words),
    .mask_valid        (mask_valid),
    .mask_handle       (mask_handle),
    .class_mask        (class_mask),
    .lane_parity_error (lane_parity_error)
  );

  // ENGINES

  logic [7*ENGINES-1:0] votes;
  logic [63:0]          engine_read_back [0:ENGINES-1];

  for (genvar j = 0; j < ENGINES; j++) begin : g_engine
    fcl_engine #(
      .ENGINE (j)
    ) u_engine (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .bin_valid        (bin_valid[0]),
      .bin_vector       (bin_vector),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_data       (table_data),
      .ram_read         (ram_read),
      .ram_read_address (ram_read_address),
      .ram_read_back    (engine_read_back[j]),
      .bist_active      (bist_active),
      .bist_write       (bist_write),
      .bist_read        (bist_read),
      .bist_clear       (bist_clear),
      .bist_address     (bist_address),
      .bist_data        (bist_data),
      .bist_compare     (bist_compare),
      .bist_expect      (bist_expect),
      .bist_fail        (ram_fail[8 + j]),
      .vote             (votes[7 * j +: 7])
    );
  end

  // RAM READ-BACK

  always_comb begin
    ram_read_data = 64'b0;
    for (int i = 0; i < 8; i++) begin
      ram_read_data = ram_read_data | lane_read_back[i];
    end
    for (int j = 0; j < ENGINES; j++) begin
      ram_read_data = ram_read_data | engine_read_back[j];
    end
  end

  // VOTER

  logic        result_valid;
  logic [23:0] result_handle;
  logic [4:0]  result_class;
  logic        result_unknown;
  logic        result_parity_error;
  logic [31:0] result_mask;

  fcl_voter #(
    .ENGINES (ENGINES)
  ) u_voter (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .votes               (votes),
    .mask_valid          (mask_valid),
    .mask_handle         (mask_handle),
    .class_mask          (class_mask),
    .lane_parity_error   (lane_parity_error),
    .threshold           (threshold),
    .result_valid        (result_valid),
    .result_handle       (result_handle),
    .result_class        (result_class),
    .result_unknown      (result_unknown),
    .result_parity_error (result_parity_error),
    .result_mask         (result_mask)
  );

  // EGRESS

  logic egress_tvalid;

  fcl_egress #(
    .CREDITS (CREDITS)
  ) u_egress (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .result_valid        (result_valid),
    .result_handle       (result_handle),
    .result_class        (result_class),
    .result_unknown      (result_unknown),
    .result_parity_error (result_parity_error),
    .result_mask         (result_mask),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (egress_tvalid),
    .m_axis_tready       (m_axis_tready),
    .credit_return       (credit_return),
    .count_result_out    (count_result_out),
    .count_unknown       (count_unknown),
    .count_parity_error  (count_parity_error),
    .count_output_stall  (count_output_stall)
  );

  assign m_axis_tvalid = egress_tvalid & port_enable;

  // SCAN

  // The chains are stitched after placement and replace this tie.
  assign scan_out = 16'b0;

endmodule
