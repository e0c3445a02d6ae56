// Behavioural models of the kit's sequential cells for Verilator gate-level runs.
// The kit's own models build flops from primitives, which Verilator evaluates as combinational
// logic: two flops in a chain then take a value at one edge. These models keep the kit's cell
// and pin names and use processes, so that every flop samples before any flop changes.

`define DFF_POSITIVE_QN(name) \
module name (output logic QN, input logic D, input logic CLK); \
  always_ff @(posedge CLK) QN <= ~D; \
endmodule

`define DFF_NEGATIVE_QN(name) \
module name (output logic QN, input logic D, input logic CLK); \
  always_ff @(negedge CLK) QN <= ~D; \
endmodule

`define SCAN_DFF(name, edge_kind) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule

`define LATCH(name, open_level) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (CLK == open_level) Q = D; \
endmodule

`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic open_q; \
  always_latch if (!CLK) open_q = ENA | SE; \
  assign GCLK = CLK & open_q; \
endmodule

// FLIP-FLOPS
`DFF_POSITIVE_QN(DFFHQNx1_ASAP7_75t_R)
`DFF_POSITIVE_QN(DFFHQNx2_ASAP7_75t_R)
`DFF_POSITIVE_QN(DFFHQNx3_ASAP7_75t_R)
`DFF_NEGATIVE_QN(DFFLQNx1_ASAP7_75t_R)
`DFF_NEGATIVE_QN(DFFLQNx2_ASAP7_75t_R)
`DFF_NEGATIVE_QN(DFFLQNx3_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always_ff @(posedge CLK) Q <= D;
endmodule

module DFFLQx4_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always_ff @(negedge CLK) Q <= D;
endmodule

// The clear wins when both asynchronous inputs are low, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

// SCAN FLIP-FLOPS
`SCAN_DFF(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_DFF(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_DFF(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_DFF(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_DFF(SDFLx4_ASAP7_75t_R, negedge)

// LATCHES
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
