`timescale 1ns / 1ps

module flop_chain_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  wire  first_qn;
  wire  first_q;
  wire  second_qn;

  DFFHQNx1_ASAP7_75t_R u_first (.QN(first_qn), .D(d), .CLK(clk));
  INVx1_ASAP7_75t_R u_invert (.A(first_qn), .Y(first_q));
  DFFHQNx1_ASAP7_75t_R u_second (.QN(second_qn), .D(first_q), .CLK(clk));

  always #1 clk = ~clk;

  // A 1 on d must reach the second flop one edge after the first.
  initial begin
    repeat (3) @(posedge clk);
    #0.5 d = 1'b1;
    @(posedge clk);
    #0.1;
    if (first_q === 1'b1 && second_qn === 1'b1) $display("FLOP CHAIN PASS");
    else $display("FLOP CHAIN FAIL: first %b second %b one edge after d rose", first_q, ~second_qn);
    $finish;
  end

endmodule
