`timescale 1ns / 10ps

`include "dfu_partition_scan.svh"
`ifdef TOP_LEVEL
`include "chitwan_dfu_scan.svh"
`define LEVEL chitwan_dfu
`define LEVEL_CHAINS `SCAN_CHAINS_chitwan_dfu
`else
`define LEVEL dfu_partition
`define LEVEL_CHAINS `SCAN_CHAINS_dfu_partition
`endif

module scan_shift_tb;

  localparam int CHAINS = `LEVEL_CHAINS;
  localparam int PARTITION_CHAINS = `SCAN_CHAINS_dfu_partition;
  localparam int PATTERN = 256;       // bits checked after each chain's first known bit
  localparam int LONGEST = 4000;      // chain length at which a chain counts as broken

  // SHIFT AT 100 MHZ
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  `LEVEL dut (
`ifdef TOP_LEVEL
`include "chitwan_dfu_ports.svh"
`else
`include "dfu_partition_ports.svh"
`endif
  );

  // SHIFT AND COMPARE
  // Every flop starts unknown, so a chain's first known bit at scan_out marks its length. SDFHx1 has
  // only QN, so a chain of odd length returns the pattern inverted.
  logic [CHAINS-1:0] shifted [LONGEST + PATTERN];
  int length   [CHAINS];
  int checked  [CHAINS];
  int mismatch [CHAINS];
  int passed = 0;
  int failed = 0;
  int first, last, flops, sum;
  bit done = 0;

  task automatic result(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // Level that holds chain c: a partition copy for the first 32 chains of the top.
  function automatic string owner(input int c);
`ifdef TOP_LEVEL
    if (c < 4 * PARTITION_CHAINS) return $sformatf("u_part%0d", c / PARTITION_CHAINS);
    return "chitwan_dfu";
`else
    return "dfu_partition";
`endif
  endfunction

  function automatic string polarity(input int stages);
    string words;
    words = stages % 2 ? "inverted" : "unchanged";
    return words;
  endfunction

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      checked[c] = 0;
      mismatch[c] = -1;
    end

    for (int cycle = 0; cycle < LONGEST + PATTERN && !done; cycle++) begin
      @(negedge clk);
      done = 1;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && !$isunknown(scan_out[c])) length[c] = cycle;
        if (length[c] >= 0 && checked[c] < PATTERN) begin
          if (scan_out[c] !== (shifted[cycle - length[c]][c] ^ length[c][0]) && mismatch[c] < 0) mismatch[c] = cycle;
          checked[c]++;
        end
        if (checked[c] < PATTERN) done = 0;
      end
      for (int word = 0; word < CHAINS; word += 32) shifted[cycle][word +: 32] = $urandom;
      scan_in = shifted[cycle];
    end

    // CHAINS
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0)
        result($sformatf("chain/%0d", c), 0, $sformatf("scan_out[%0d] still unknown after %0d cycles", c, LONGEST + PATTERN));
      else if (length[c] == 0 || mismatch[c] >= 0)
        result($sformatf("chain/%0d", c), 0, $sformatf("length %0d in %s, pattern differs first at cycle %0d", length[c], owner(c), mismatch[c]));
      else
        result($sformatf("chain/%0d", c), 1, $sformatf("length %0d in %s, %0d bits out %s exactly %0d cycles after they went in",
               length[c], owner(c), PATTERN, polarity(length[c]), length[c]));
    end

    // FLOPS ON THE CHAINS
    // The chains of each level add up to its scan flops only when none is left out or counted twice.
`ifdef TOP_LEVEL
    for (int part = 0; part <= 4; part++) begin
      first = part * PARTITION_CHAINS;
      last = part < 4 ? first + PARTITION_CHAINS - 1 : CHAINS - 1;
      flops = part < 4 ? `SCAN_FLOPS_dfu_partition : `SCAN_FLOPS_chitwan_dfu;
      sum = 0;
      for (int c = first; c <= last; c++) sum += length[c];
      result($sformatf("flops/%s", owner(first)), sum == flops,
             $sformatf("chains %0d to %0d hold %0d flops, the netlist %0d scan flops", first, last, sum, flops));
    end
`else
    sum = 0;
    for (int c = 0; c < CHAINS; c++) sum += length[c];
    result("flops/dfu_partition", sum == `SCAN_FLOPS_dfu_partition,
           $sformatf("chains 0 to %0d hold %0d flops, the netlist %0d scan flops", CHAINS - 1, sum, `SCAN_FLOPS_dfu_partition));
`endif

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
