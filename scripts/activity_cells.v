// Zero-delay models of the sequential cells of the final netlist, for the workload activity run in Verilator.

module SDFHx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      CLK
);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      CLK
);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      CLK
);
  always @(posedge CLK) QN <= !D;
endmodule

// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end
endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
