`timescale 1ns / 1ps

module chitwan_dfu_four_state_tb;

  // CLOCKS AND RESETS
  // Every flop and memory starts at X. Both resets fall from X just after time 0, so that the
  // asynchronous resets see an edge, and are held for the specification's minimum lengths: rst_n
  // for 4 clk cycles and trst_n for one tck cycle.
  reg clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'bx;
  reg trst_n = 1'bx;

  initial begin
    #0.001;
    rst_n = 1'b0;
    trst_n = 1'b0;
  end

  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #10.0 tck = ~tck;

  // INPUTS
  // Handshake inputs are idle; data inputs stay unknown.
  reg          req_valid = 1'b0;
  reg          rsp_ready = 1'b1;
  reg  [63:0]  req_data = 64'bx;
  reg          cmd_valid = 1'b0;
  reg  [63:0]  cmd_data = 64'bx;
  reg          axi_arready = 1'b1;
  reg          axi_rvalid = 1'b0;
  reg  [255:0] axi_rdata = 256'bx;
  reg  [1:0]   axi_rresp = 2'bx;
  reg  [7:0]   axi_rid = 8'bx;
  reg          tms = 1'b1;
  reg          tdi = 1'bx;

  wire         tdo;
  wire [35:0]  scan_out;
  wire [3:0]   req_ready;
  wire [3:0]   rsp_valid;
  wire [255:0] rsp_data [0:3];
  wire [15:0]  rsp_id [0:3];
  wire [3:0]   rsp_null;
  wire         cmd_ready;
  wire         axi_arvalid;
  wire [47:0]  axi_araddr;
  wire [7:0]   axi_arid;
  wire         axi_rready;

  chitwan_dfu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (36'h0),
    .scan_out        (scan_out),
    .core0_req_valid (req_valid),
    .core0_req_ready (req_ready[0]),
    .core0_req_data  (req_data),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready),
    .core0_rsp_data  (rsp_data[0]),
    .core0_rsp_id    (rsp_id[0]),
    .core0_rsp_null  (rsp_null[0]),
    .core1_req_valid (req_valid),
    .core1_req_ready (req_ready[1]),
    .core1_req_data  (req_data),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready),
    .core1_rsp_data  (rsp_data[1]),
    .core1_rsp_id    (rsp_id[1]),
    .core1_rsp_null  (rsp_null[1]),
    .core2_req_valid (req_valid),
    .core2_req_ready (req_ready[2]),
    .core2_req_data  (req_data),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready),
    .core2_rsp_data  (rsp_data[2]),
    .core2_rsp_id    (rsp_id[2]),
    .core2_rsp_null  (rsp_null[2]),
    .core3_req_valid (req_valid),
    .core3_req_ready (req_ready[3]),
    .core3_req_data  (req_data),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready),
    .core3_rsp_data  (rsp_data[3]),
    .core3_rsp_id    (rsp_id[3]),
    .core3_rsp_null  (rsp_null[3]),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rid         (axi_rid)
  );

  // CONTROL SIGNALS
  // Top ports, then the control ports of each partition in both directions, which the netlists
  // keep as the ports of the hardened block. The BIST fail flags are left out: they hold the last
  // run's results through rst_n and are unknown until the first run starts, and the TAP reads them
  // only behind done.
  localparam integer SIGNALS = 6 + 15 * 4;

  reg [SIGNALS-1:0] unknown;
  reg [8*40-1:0]    signal_name [0:SIGNALS-1];

  function known;
    input [63:0] value;
    known = (^value) !== 1'bx;
  endfunction

  `define PARTITION_SIGNALS(p, base) \
    unknown[base + 0]  = !known(dut.u_part``p``.core_req_ready); \
    unknown[base + 1]  = !known(dut.u_part``p``.core_rsp_valid); \
    unknown[base + 2]  = !known(dut.u_part``p``.fetch_valid); \
    unknown[base + 3]  = !known(dut.u_part``p``.tagq_valid); \
    unknown[base + 4]  = !known(dut.u_part``p``.cfg_ack); \
    unknown[base + 5]  = !known(dut.u_part``p``.bist_ack); \
    unknown[base + 6]  = !known(dut.u_part``p``.bist_done); \
    unknown[base + 7]  = !known(dut.u_part``p``.tagu_valid); \
    unknown[base + 8]  = !known(dut.u_part``p``.fetch_ready); \
    unknown[base + 9]  = !known(dut.u_part``p``.fill_valid); \
    unknown[base + 10] = !known(dut.u_part``p``.tagq_ready); \
    unknown[base + 11] = !known(dut.u_part``p``.tagr_valid); \
    unknown[base + 12] = !known(dut.u_part``p``.tagr_room); \
    unknown[base + 13] = !known(dut.u_part``p``.cfg_valid); \
    unknown[base + 14] = !known(dut.u_part``p``.bist_req);

  task sample;
    begin
      unknown[0] = !known(req_ready);
      unknown[1] = !known(rsp_valid);
      unknown[2] = !known(cmd_ready);
      unknown[3] = !known(axi_arvalid);
      unknown[4] = !known(axi_rready);
      unknown[5] = 1'b0;
      `PARTITION_SIGNALS(0, 6)
      `PARTITION_SIGNALS(1, 21)
      `PARTITION_SIGNALS(2, 36)
      `PARTITION_SIGNALS(3, 51)
    end
  endtask

  integer n;
  integer base;

  initial begin
    signal_name[0] = "coreN_req_ready";
    signal_name[1] = "coreN_rsp_valid";
    signal_name[2] = "cmd_ready";
    signal_name[3] = "axi_arvalid";
    signal_name[4] = "axi_rready";
    signal_name[5] = "tdo";
    for (n = 0; n < 4; n = n + 1) begin
      base = 6 + 15 * n;
      signal_name[base + 0]  = "core_req_ready";
      signal_name[base + 1]  = "core_rsp_valid";
      signal_name[base + 2]  = "fetch_valid";
      signal_name[base + 3]  = "tagq_valid";
      signal_name[base + 4]  = "cfg_ack";
      signal_name[base + 5]  = "bist_ack";
      signal_name[base + 6]  = "bist_done";
      signal_name[base + 7]  = "tagu_valid";
      signal_name[base + 8]  = "fetch_ready";
      signal_name[base + 9]  = "fill_valid";
      signal_name[base + 10] = "tagq_ready";
      signal_name[base + 11] = "tagr_valid";
      signal_name[base + 12] = "tagr_room";
      signal_name[base + 13] = "cfg_valid";
      signal_name[base + 14] = "bist_req";
    end
  end

  // CHECKS
  // Judging starts at the last reset edge, the second clk edge after rst_n rises, and covers 64
  // clk cycles. tdo is judged at every rising tck edge from the first one after trst_n rises.
  integer failures = 0;
  integer clk_edges = 0;
  reg     judging = 1'b0;
  reg     tdo_judging = 1'b0;

  task report;
    input integer index;
    begin
      failures = failures + 1;
      if (failures <= 20) begin
        if (index < 6)
          $display("FOUR-STATE unknown %0s at %0.3f ns", signal_name[index], $realtime);
        else
          $display("FOUR-STATE unknown u_part%0d.%0s at %0.3f ns", (index - 6) / 15, signal_name[index], $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) clk_edges = clk_edges + 1;
    if (clk_edges == 2) judging = 1'b1;
    if (judging) begin
      sample;
      for (n = 0; n < SIGNALS; n = n + 1) if (unknown[n]) report(n);
    end
  end

  always @(posedge tck) begin
    if (tdo_judging && (tdo === 1'bx || tdo === 1'bz)) report(5);
    if (trst_n) tdo_judging = 1'b1;
  end

  // SEQUENCE
  initial begin
    #0.001;
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
  end

  initial begin
    #0.001;
    @(posedge tck);
    @(negedge tck);
    #1.0 trst_n = 1'b1;
  end

  initial begin
    wait (judging);
    repeat (64) @(posedge clk);
    repeat (4) @(posedge tck);
    #1.0;
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d control signals known for 64 clk cycles after reset and tdo for 4 tck cycles", SIGNALS);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
