`timescale 1ns/10ps

// DELAYED FLOPS
// Each one is the cell's own model with its output 10 ps late.
`define DELAYED_SCAN(cell) \
module delayed_``cell (output QN, input D, SE, SI, CLK); \
  wire state; \
  cell flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #0.01 QN = state; \
endmodule

`define DELAYED_FLOP(cell) \
module delayed_``cell (output QN, input D, CLK); \
  wire state; \
  cell flop (.QN(state), .D(D), .CLK(CLK)); \
  assign #0.01 QN = state; \
endmodule

`define DELAYED_SET_RESET(cell) \
module delayed_``cell (output QN, input D, RESETN, SETN, CLK); \
  wire state; \
  cell flop (.QN(state), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK)); \
  assign #0.01 QN = state; \
endmodule

`DELAYED_SCAN(SDFHx1_ASAP7_75t_R)
`DELAYED_SCAN(SDFHx2_ASAP7_75t_R)
`DELAYED_SCAN(SDFHx3_ASAP7_75t_R)
`DELAYED_SCAN(SDFHx4_ASAP7_75t_R)
`DELAYED_FLOP(DFFHQNx1_ASAP7_75t_R)
`DELAYED_FLOP(DFFHQNx2_ASAP7_75t_R)
`DELAYED_FLOP(DFFHQNx3_ASAP7_75t_R)
`DELAYED_SET_RESET(DFFASRHQNx1_ASAP7_75t_R)
