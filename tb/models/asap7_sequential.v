`timescale 1ns/1ps

// sequential cells for zero-delay netlist simulation, named for the RVT library
// Outputs change a short delay after the clock edge, because a flop behind a clock gate sees the edge a few delta
// cycles late and would otherwise take its neighbour's new value.
`define ASAP7_SCAN_FLOP(name, edge_kind) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge_kind CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`define ASAP7_FLOP_QN(name, edge_kind) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge_kind CLK) QN <= #0.02 ~D; \
endmodule

`define ASAP7_FLOP_Q(name, edge_kind) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(edge_kind CLK) Q <= #0.02 D; \
endmodule

`define ASAP7_LATCH(name, level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK == level) Q <= #0.02 D; \
endmodule

`define ASAP7_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)
`ASAP7_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx3_ASAP7_75t_R, 1'b0)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// reset asserts QN high, set asserts it low
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= #0.02 1'b1;
    else if (!SETN)
      QN <= #0.02 1'b0;
    else
      QN <= #0.02 ~D;
  end
endmodule
