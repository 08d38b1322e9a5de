// Core side of the ring handshake with control registers, counters and the table write bus.
module fcl_csr #(
  parameter int ENGINES = 6
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 request,
  input  logic                 request_write,
  input  logic [15:0]          request_address,
  input  logic [31:0]          request_data,
  output logic                 acknowledge,
  output logic [31:0]          response_data,
  output logic                 response_rejected,
  output logic                 table_write,
  output logic [15:0]          table_address,
  output logic [63:0]          table_data,
  output logic                 ram_read,
  output logic [15:0]          ram_read_address,
  input  logic [63:0]          ram_read_data,
  output logic                 ingress_enable,
  output logic [2:0]           threshold,
  input  logic                 pipeline_idle,
  input  logic                 count_record_in,
  input  logic                 count_result_out,
  input  logic                 count_unknown,
  input  logic                 count_parity_error,
  input  logic                 count_input_stall,
  input  logic                 count_output_stall,
  output logic                 mbist_start,
  input  logic                 mbist_busy,
  input  logic                 mbist_done,
  input  logic [8+ENGINES-1:0] mbist_fail
);

  localparam int COUNTERS = 6;
  localparam int LOW_BITS = 24;     // counter carry is split here and looked ahead one cycle
  localparam logic [2:0] THRESHOLD_RESET = 3'd3;

  logic                request_sync;
  logic                armed;
  logic                access_start;
  logic                access_clk;
  logic                execute;
  logic                ram_capture;
  logic                respond;

  logic                hit_control;
  logic                hit_threshold;
  logic                hit_status;
  logic                hit_mbist_result;
  logic                hit_id;
  logic                hit_counter;
  logic                hit_table;
  logic                hit_lane_word;
  logic                hit_tree_word;
  logic                hit_ram;
  logic                hit_readable;
  logic [COUNTERS-1:0] hit_counter_index;

  logic                access_write;
  logic                select_control;
  logic                select_threshold;
  logic                select_status;
  logic                select_mbist_result;
  logic                select_id;
  logic [COUNTERS-1:0] select_counter_low;
  logic [COUNTERS-1:0] select_counter_high;
  logic                select_table;
  logic                select_ram;
  logic                select_ram_high;
  logic                select_unreadable;

  logic [31:0]         staging;
  logic                staging_load;
  logic                staging_clk;
  logic [31:0]         write_data;
  logic                do_write;
  logic                do_read;
  logic                ram_allowed;
  logic                ram_issue;
  logic                mbist_start_taken;

  logic [COUNTERS-1:0] counter_event;
  logic [47:0]         counter_value [COUNTERS];
  logic [COUNTERS-1:0] counter_write_low;
  logic [COUNTERS-1:0] counter_write_high;
  logic [31:0]         counter_read_data;
  logic [15:0]         counter_upper_data;
  logic [15:0]         counter_high_latch;

  logic [31:0]         register_read_data;
  logic [31:0]         ram_read_word;
  logic                response_load;
  logic                response_clk;

  // HANDSHAKE
  fcl_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // After a reset the core waits for the request to be low, so a request
  // that was already served before a short core reset is never replayed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end
    else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign access_start = armed & request_sync & !acknowledge & !execute & !ram_read & !ram_capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      execute <= 1'b0;
      ram_capture <= 1'b0;
    end
    else begin
      execute <= access_start;
      ram_capture <= ram_read;
    end
  end

  assign respond = (execute & !ram_issue) | ram_capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end
    else if (respond) begin
      acknowledge <= 1'b1;
    end
    else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ADDRESS DECODE
  assign hit_control = request_address == 16'h0000;
  assign hit_threshold = request_address == 16'h0001;
  assign hit_status = request_address == 16'h0002;
  assign hit_mbist_result = request_address == 16'h0003;
  assign hit_id = request_address == 16'h0004;
  assign hit_counter = request_address[15:4] == 12'h001 && request_address[3:1] < 3'(COUNTERS);
  assign hit_table = (request_address[15:8] == 8'h10 && request_address[4:0] != 5'd31)
                   || (request_address[15:12] == 4'h2 && request_address[11:6] < 6'(ENGINES) && request_address[5:0] != 6'd0);
  assign hit_lane_word = request_address[15:9] == 7'h18;
  assign hit_tree_word = request_address[15:12] == 4'h4 && request_address[11:7] < 5'(ENGINES);
  assign hit_ram = hit_lane_word | hit_tree_word;
  assign hit_readable = hit_control | hit_threshold | hit_status | hit_mbist_result | hit_id | hit_counter | hit_ram;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      hit_counter_index[k] = hit_counter && request_address[3:1] == 3'(k);
    end
  end

  // ACCESS CAPTURE
  // The request registers of the ring domain are held while request is
  // high, and this gate opens only on the synchronized request.
  fcl_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    select_control <= hit_control;
    select_threshold <= hit_threshold;
    select_status <= hit_status;
    select_mbist_result <= hit_mbist_result;
    select_id <= hit_id;
    select_counter_low <= hit_counter_index & {COUNTERS{!request_address[0]}};
    select_counter_high <= hit_counter_index & {COUNTERS{request_address[0]}};
    select_table <= hit_table;
    select_ram <= hit_ram;
    select_ram_high <= request_address[0];
    select_unreadable <= !hit_readable;
    table_address <= request_address;
    table_data[63:32] <= request_data;
    table_data[31:0] <= (hit_ram && request_address[0]) ? staging : request_data;
  end

  assign ram_read_address = table_address;
  assign write_data = table_data[31:0];

  // EXECUTE
  assign do_write = execute & access_write;
  assign do_read = execute & !access_write;
  assign ram_allowed = !ingress_enable & pipeline_idle & !mbist_busy;
  assign ram_issue = do_read & select_ram & ram_allowed;
  assign mbist_start_taken = do_write & select_control & write_data[1] & !ingress_enable & pipeline_idle & !mbist_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write <= 1'b0;
      ram_read <= 1'b0;
      mbist_start <= 1'b0;
    end
    else begin
      table_write <= do_write & (select_table | (select_ram & select_ram_high & !mbist_busy));
      ram_read <= ram_issue;
      mbist_start <= mbist_start_taken;
    end
  end

  // MBIST holds INGRESS_ENABLE clear from the write that starts it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_enable <= 1'b0;
    end
    else if (do_write && select_control) begin
      ingress_enable <= write_data[0] & !mbist_busy & !mbist_start_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= THRESHOLD_RESET;
    end
    else if (do_write && select_threshold) begin
      threshold <= write_data[2:0];
    end
  end

  // STAGING REGISTER
  assign staging_load = do_write & select_ram & !select_ram_high & !mbist_busy;

  fcl_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= write_data;
  end

  // COUNTERS
  assign counter_event = {
    count_output_stall,
    count_input_stall,
    count_parity_error,
    count_unknown,
    count_result_out,
    count_record_in
  };
  assign counter_write_low = select_counter_low & {COUNTERS{do_write}};
  assign counter_write_high = select_counter_high & {COUNTERS{do_write}};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [47:0] value;
    logic        low_full;         // value[23:0] is all ones

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        value <= 48'd0;
        low_full <= 1'b0;
      end
      else if (counter_write_low[k]) begin
        value[31:0] <= write_data;
        low_full <= &write_data[LOW_BITS-1:0];
      end
      else if (counter_write_high[k]) begin
        value[47:32] <= write_data[15:0];
      end
      else if (counter_event[k]) begin
        value[LOW_BITS-1:0] <= value[LOW_BITS-1:0] + 1'b1;
        value[47:LOW_BITS] <= value[47:LOW_BITS] + {{(47-LOW_BITS){1'b0}}, low_full};
        low_full <= value[LOW_BITS-1:0] == {{(LOW_BITS-1){1'b1}}, 1'b0};
      end
    end

    assign counter_value[k] = value;
  end

  always_comb begin
    counter_read_data = 32'd0;
    counter_upper_data = 16'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      counter_read_data = counter_read_data | ({32{select_counter_low[k]}} & counter_value[k][31:0]);
      counter_upper_data = counter_upper_data | ({16{select_counter_low[k]}} & counter_value[k][47:32]);
    end
  end

  // A LO read copies the upper bits at the same edge, so the pair is one
  // value even when the counter steps in that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_high_latch <= 16'd0;
    end
    else if (do_read && select_counter_low != '0) begin
      counter_high_latch <= counter_upper_data;
    end
  end

  // READ DATA
  assign register_read_data = ({32{select_control}} & {31'd0, ingress_enable})
                            | ({32{select_threshold}} & {29'd0, threshold})
                            | ({32{select_status}} & {28'd0, |mbist_fail, mbist_done, mbist_busy, pipeline_idle})
                            | ({32{select_mbist_result}} & 32'(mbist_fail))
                            | ({32{select_id}} & 32'(ENGINES))
                            | ({32{select_counter_high != '0}} & {16'd0, counter_high_latch})
                            | counter_read_data;

  // A lane word arrives zero-extended from 46 bits, so its HI half needs no mask.
  assign ram_read_word = select_ram_high ? ram_read_data[63:32] : ram_read_data[31:0];

  assign response_load = (do_read & !ram_issue) | ram_capture;

  fcl_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= ram_capture ? ram_read_word : register_read_data;
  end

  // Like response_data, the rejected flag has no reset, so a core reset that
  // begins while the ring node takes the response cannot change it.
  always_ff @(posedge clk) begin
    if (respond) begin
      response_rejected <= do_read & (select_unreadable | (select_ram & !ram_allowed));
    end
  end

endmodule
