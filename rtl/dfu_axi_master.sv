// AXI4 read master for the partitions' descriptor reads and the banks' tag-line reads.
module dfu_axi_master
  import dfu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 scan_en,

  // DESCRIPTOR READS
  input  logic [N_PARTITIONS-1:0]              fetch_valid,
  output logic [N_PARTITIONS-1:0]              fetch_ready,
  input  logic [N_PARTITIONS-1:0][ADDR_W-1:0]  fetch_addr,
  input  logic [N_PARTITIONS-1:0][SLOT_W-1:0]  fetch_slot,

  // TAG-LINE READS
  input  logic [1:0]                           read_valid,
  output logic [1:0]                           read_ready,
  input  logic [1:0][2:0]                      read_slot,
  input  logic [1:0][ADDR_W-1:5]               read_addr,

  // AR CHANNEL
  output logic                                 axi_arvalid,
  input  logic                                 axi_arready,
  output logic [ADDR_W-1:0]                    axi_araddr,
  output logic [ARID_W-1:0]                    axi_arid,

  // R CHANNEL
  input  logic                                 axi_rvalid,
  output logic                                 axi_rready,
  input  logic [DESC_W-1:0]                    axi_rdata,
  input  logic [1:0]                           axi_rresp,
  input  logic [ARID_W-1:0]                    axi_rid,

  // R BEAT AT THE EAST EDGE
  output logic                                 east_valid,
  output logic [ARID_W-1:0]                    east_id,
  output logic                                 east_error,
  output logic [DESC_W-1:0]                    east_data
);

  localparam int SOURCES = N_PARTITIONS + 2;

  // ---------------------------------------------------------------------------------------------
  // DESCRIPTOR READ INPUTS

  // fetch_valid leaves the partition through its reset gating, so every descriptor read is first
  // taken into an input register, and only that register's valid reads it. fetch_ready is low in
  // every cycle after a ready one and while the input register waits, so a partition issues at
  // most one read every second cycle.
  logic [N_PARTITIONS-1:0]              input_valid;
  logic [N_PARTITIONS-1:0][ADDR_W-1:5]  input_addr;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0]  input_slot;
  logic [N_PARTITIONS-1:0]              taken;
  logic [N_PARTITIONS-1:0]              input_next;

  assign taken = fetch_valid & fetch_ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      if (fetch_ready[p]) begin
        input_addr[p] <= (ADDR_W - 5)'(fetch_addr[p] >> 5);
        input_slot[p] <= fetch_slot[p];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SOURCES

  logic [SOURCES-1:0]                request_valid;
  logic [SOURCES-1:0][ADDR_W-1:5]    request_addr;
  logic [SOURCES-1:0][ARID_W-1:0]    request_id;

  always_comb begin
    for (int s = 0; s < N_PARTITIONS; s++) begin
      request_valid[s] = input_valid[s];
      request_addr[s] = input_addr[s];
      request_id[s] = {3'(s), input_slot[s]};
    end
    for (int b = 0; b < 2; b++) begin
      request_valid[N_PARTITIONS+b] = read_valid[b];
      request_addr[N_PARTITIONS+b] = read_addr[b];
      request_id[N_PARTITIONS+b] = {SOURCE_BANK0 + 3'(b), 2'b00, read_slot[b]};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // GRANT

  // Every source is a register, so one is granted in the cycle that it waits, round robin, and
  // moves into the AR buffer at the edge. The buffer is granted into only while one of its two
  // places is sure to be free. The sources after the last grant are kept as a mask, so that the
  // turn is two short priority picks.
  logic [SOURCES-1:0]  grant;
  logic [SOURCES-1:0]  after_last;
  logic                incoming;
  logic                pop;
  logic                main_valid;
  logic                skid_valid;
  logic                space;

  assign pop = main_valid & axi_arready;
  assign space = ~(main_valid & skid_valid);
  assign incoming = |grant;

  always_comb begin
    logic [SOURCES-1:0] later;

    later = request_valid & after_last;
    if (|later) begin
      grant = later & (~later + SOURCES'(1));
    end else begin
      grant = request_valid & (~request_valid + SOURCES'(1));
    end
    if (!space) begin
      grant = '0;
    end
    for (int p = 0; p < N_PARTITIONS; p++) begin
      input_next[p] = (input_valid[p] & ~grant[p]) | taken[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      fetch_ready <= '1;
      after_last <= '0;
    end else begin
      input_valid <= input_next;
      fetch_ready <= ~fetch_ready & ~(input_valid & ~grant[N_PARTITIONS-1:0]);
      if (incoming) begin
        after_last <= ~((grant << 1) - SOURCES'(1));
      end
    end
  end

  assign read_ready = grant[SOURCES-1:N_PARTITIONS];

  // ---------------------------------------------------------------------------------------------
  // AR BUFFER, MAIN REGISTER DRIVES THE PORT

  logic [ADDR_W-1:5] incoming_addr;
  logic [ARID_W-1:0] incoming_id;
  logic [ADDR_W-1:5] main_addr;
  logic [ARID_W-1:0] main_id;
  logic [ADDR_W-1:5] skid_addr;
  logic [ARID_W-1:0] skid_id;
  logic              main_load;

  always_comb begin
    incoming_addr = '0;
    incoming_id = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        incoming_addr = request_addr[s];
        incoming_id = request_id[s];
      end
    end
  end

  assign main_load = ~main_valid | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | incoming;
      skid_valid <= skid_valid & incoming;
    end else if (incoming) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        main_addr <= skid_addr;
        main_id <= skid_id;
      end else begin
        main_addr <= incoming_addr;
        main_id <= incoming_id;
      end
    end
    if (incoming && (skid_valid || !main_load)) begin
      skid_addr <= incoming_addr;
      skid_id <= incoming_id;
    end
  end

  assign axi_arvalid = main_valid & port_rst_n;
  assign axi_araddr = {main_addr, 5'b0};
  assign axi_arid = main_id;

  // ---------------------------------------------------------------------------------------------
  // R BEAT AT THE EAST EDGE

  logic east_clk;

  assign axi_rready = port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= axi_rvalid;
    end
  end

  dfu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_id <= axi_rid;
    east_error <= axi_rresp != 2'b00;
    east_data <= axi_rdata;
  end

endmodule
