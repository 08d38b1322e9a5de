// Simulation model of the fakeregfile_32x46 two-port register file macro.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        wclk
);

  import fcl_ram_reads::add_macro;
  import fcl_ram_reads::add_read;

  reg [45:0] memory [0:31];
  reg [45:0] stuck_mask;
  int        read_slot;

  initial begin
    read_slot = add_macro($sformatf("%m"), 32);
  end

  // +ram_stuck=<instance substring>:<bit> reads that data bit as 1 in every instance whose path contains the substring
  initial begin : stuck_setting
    string setting;
    string pattern;
    string path;
    string number;
    int    colon;
    int    stuck_bit;
    stuck_mask = 46'b0;
    colon = -1;
    path = $sformatf("%m");
    if ($value$plusargs("ram_stuck=%s", setting)) begin
      for (int i = 0; i < setting.len(); i++) begin
        if (setting[i] == ":") begin
          colon = i;
        end
      end
      pattern = setting.substr(0, colon - 1);
      number = setting.substr(colon + 1, setting.len() - 1);
      stuck_bit = number.atoi();
      for (int i = 0; colon > 0 && i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          stuck_mask[stuck_bit] = 1'b1;
        end
      end
    end
  end

  // WRITE

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= 46'bx;
    end
  end

  // READ

  // A read and a write of one address at the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in] | stuck_mask;
      add_read(read_slot, {1'b0, raddr_in});
    end else begin
      rdata_out <= 46'bx;
    end
  end

endmodule
