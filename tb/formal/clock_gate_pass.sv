// The crossbar's only clock gate, in the grant proof: it clocks the write data registers wr_ray and
// wr_raddr, which drive outputs only and feed none of the signals that the proof reads, so the gate is
// taken as passing every edge.
module rqb_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
