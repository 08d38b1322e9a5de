// Register ring node on ring_clk, holding the request side of the core handshake.
module fcl_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_port_enable,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_rejected
);

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;

  localparam logic [2:0] STATUS_NONE = 3'd0;
  localparam logic [2:0] STATUS_OK = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd3;
  localparam logic [2:0] STATUS_REJECTED = 3'd4;

  localparam logic [4:0] BYTE_OPCODE = 5'd1;
  localparam logic [4:0] BYTE_ADDRESS_HIGH = 5'd2;
  localparam logic [4:0] BYTE_ADDRESS_LOW = 5'd3;
  localparam logic [4:0] BYTE_DATA_FIRST = 5'd4;
  localparam logic [4:0] BYTE_DATA_LAST = 5'd7;
  localparam logic [4:0] BYTE_STATUS = 5'd11;
  localparam logic [4:0] BYTE_LAST = 5'd15;
  localparam logic [4:0] OUTSIDE_FRAME = 5'd16;

  logic        port_enable;
  logic        reset_n;
  logic        core_ready;
  logic        acknowledge_sync;

  logic [4:0]  byte_count;         // position of the byte on ring_in when no strobe
  logic        owner;
  logic        owned_byte;
  logic        opcode_read;
  logic        opcode_write;
  logic [7:0]  address_high;
  logic [7:0]  address_low;
  logic [23:0] write_data;

  logic        read_start;
  logic        write_start;
  logic        access_start;
  logic        previous_open;
  logic        start_rejected;
  logic        start_core_reset;
  logic        start_busy;
  logic        request_load;
  logic        request_cut;
  logic        response_taken;

  logic [2:0]  status;
  logic [2:0]  status_next;
  logic        own_access;         // the request in flight belongs to this frame
  logic        own_access_next;
  logic        read_wait;          // this frame's read data not yet taken
  logic        read_wait_next;
  logic        read_valid;
  logic        read_valid_next;
  logic [31:0] read_data;

  logic        fill_byte;
  logic [7:0]  fill_data;
  logic [7:0]  out_data_next;
  logic        out_frame;
  logic [7:0]  out_data;

  // RESETS AND SYNCHRONIZERS
  fcl_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .port_enable (port_enable),
    .reset_n     (reset_n)
  );

  // The core's port gate falls with rst_n and rises only once the core has
  // left its reset on clk edges, so core_ready stays low while clk is stopped
  // or slow after rst_n. Only the synchronous output is used, because this
  // copy is a status, not a reset of this domain.
  fcl_reset_sync u_core_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (core_port_enable),
    .port_enable (),
    .reset_n     (core_ready)
  );

  fcl_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // FRAME POSITION
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      byte_count <= OUTSIDE_FRAME;
    end
    else if (ring_in_frame) begin
      byte_count <= 5'd1;
    end
    else if (byte_count != OUTSIDE_FRAME) begin
      byte_count <= byte_count + 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      owner <= 1'b0;
    end
    else if (ring_in_frame) begin
      owner <= ring_in_data == 8'h00;
    end
  end

  assign owned_byte = owner & !ring_in_frame;

  // FRAME FIELDS
  always_ff @(posedge ring_clk) begin
    if (owned_byte && byte_count == BYTE_OPCODE) begin
      opcode_read <= ring_in_data == OPCODE_READ;
      opcode_write <= ring_in_data == OPCODE_WRITE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (owned_byte && byte_count == BYTE_ADDRESS_HIGH) begin
      address_high <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (owned_byte && byte_count == BYTE_ADDRESS_LOW) begin
      address_low <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (owned_byte && byte_count >= BYTE_DATA_FIRST && byte_count < BYTE_DATA_LAST) begin
      write_data <= {write_data[15:0], ring_in_data};
    end
  end

  // ACCESS START
  // A read starts on its last address byte and a write on its last data
  // byte. An unknown opcode is answered at the read's start point.
  assign read_start = owned_byte && byte_count == BYTE_ADDRESS_LOW && !opcode_write;
  assign write_start = owned_byte && byte_count == BYTE_DATA_LAST && opcode_write;
  assign access_start = read_start | write_start;
  assign previous_open = request | acknowledge_sync;

  assign start_rejected = read_start & !opcode_read;
  assign start_core_reset = access_start & !start_rejected & !core_ready;
  assign start_busy = access_start & !start_rejected & core_ready & previous_open;
  assign request_load = access_start & !start_rejected & core_ready & !previous_open;

  // HANDSHAKE
  assign request_cut = request & !core_ready;
  assign response_taken = request & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end
    else if (request_load) begin
      request <= 1'b1;
    end
    else if (request_cut || response_taken) begin
      request <= 1'b0;
    end
  end

  // The request registers have no reset, so a ring reset that drops the
  // request cannot change what the core may still be reading.
  always_ff @(posedge ring_clk) begin
    if (request_load) begin
      request_write <= write_start;
      request_address <= {address_high, write_start ? address_low : ring_in_data};
      request_data <= {write_data, ring_in_data};
    end
  end

  // FRAME STATUS
  always_comb begin
    status_next = status;
    own_access_next = own_access;
    read_wait_next = read_wait;
    read_valid_next = read_valid;

    // outcome of this frame's access
    if (own_access && request_cut) begin
      status_next = STATUS_CORE_RESET;
      read_wait_next = 1'b0;
    end
    else if (read_wait && response_taken) begin
      status_next = response_rejected ? STATUS_REJECTED : STATUS_OK;
      read_wait_next = 1'b0;
      read_valid_next = !response_rejected;
    end

    // read deadline
    if (owned_byte && byte_count == BYTE_STATUS && read_wait_next) begin
      status_next = STATUS_BUSY;
      read_wait_next = 1'b0;
    end

    // start
    if (start_rejected) begin
      status_next = STATUS_REJECTED;
    end
    if (start_core_reset) begin
      status_next = STATUS_CORE_RESET;
    end
    if (start_busy) begin
      status_next = STATUS_BUSY;
    end
    if (request_load) begin
      status_next = write_start ? STATUS_OK : STATUS_NONE;
      own_access_next = 1'b1;
      read_wait_next = read_start;
    end

    // new frame
    if (ring_in_frame) begin
      status_next = STATUS_NONE;
      own_access_next = 1'b0;
      read_wait_next = 1'b0;
      read_valid_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      status <= STATUS_NONE;
      own_access <= 1'b0;
      read_wait <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      status <= status_next;
      own_access <= own_access_next;
      read_wait <= read_wait_next;
      read_valid <= read_valid_next;
    end
  end

  // The response is stable while the synchronized acknowledge is high.
  always_ff @(posedge ring_clk) begin
    if (read_wait && response_taken) begin
      read_data <= response_data;
    end
  end

  // OUTPUT BYTES
  assign fill_byte = owned_byte && byte_count >= BYTE_STATUS && byte_count <= BYTE_LAST;

  // bytes 11 to 15 by their low bits
  always_comb begin
    case (byte_count[2:0])
      3'd3: fill_data = {5'd0, status_next};
      3'd4: fill_data = read_data[31:24] & {8{read_valid}};
      3'd5: fill_data = read_data[23:16] & {8{read_valid}};
      3'd6: fill_data = read_data[15:8] & {8{read_valid}};
      default: fill_data = read_data[7:0] & {8{read_valid}};
    endcase
  end

  always_comb begin
    if (ring_in_frame) begin
      out_data_next = ring_in_data - 8'd1;
    end
    else if (fill_byte) begin
      out_data_next = fill_data;
    end
    else begin
      out_data_next = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      out_frame <= 1'b0;
      out_data <= 8'h00;
    end
    else begin
      out_frame <= ring_in_frame;
      out_data <= out_data_next;
    end
  end

  // The port gate forces a strobe with hop count 0xFF from the moment
  // ring_rst_n falls, so the downstream node abandons any frame cut here.
  assign ring_out_frame = out_frame | !port_enable;
  assign ring_out_data = out_data | {8{!port_enable}};

endmodule
