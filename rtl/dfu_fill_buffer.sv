// Fill buffer: one 256-bit slot for each miss-tracker entry, written straight from the R beat.
module dfu_fill_buffer
  import dfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  // WRITE
  input  logic [TRACKER_DEPTH-1:0] write_en,
  input  logic [DESC_W-1:0]        write_data,

  // DESCRIPTOR READ
  input  logic [TRACKER_DEPTH-1:0] read_select,       // one-hot
  output logic [DESC_W-1:0]        read_data,

  // PAGE READ
  input  logic [TRACKER_DEPTH-1:0] page_select,
  output logic [PAGE_W-1:0]        page_data,

  // TAG LINE COMPARE
  input  logic [TRACKER_DEPTH-1:0] line_select,       // one-hot
  output logic [TRACKER_DEPTH-1:0] same_line
);

  logic [TRACKER_DEPTH-1:0][DESC_W-1:0] slot_data;

  // SLOTS
  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_slot
    logic gated_clk;

    dfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_en[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [DESC_W-1:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= write_data;
    end

    assign slot_data[e] = data_q;
  end

  // READ MULTIPLEXERS
  logic [ADDR_W-19:0] line_data;

  always_comb begin
    read_data = '0;
    page_data = '0;
    line_data = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      read_data = read_data | (slot_data[e] & {DESC_W{read_select[e]}});
      page_data = page_data | (slot_data[e][ADDR_W-1:12] & {PAGE_W{page_select[e]}});
      line_data = line_data | (slot_data[e][ADDR_W-1:18] & {(ADDR_W - 18){line_select[e]}});
    end
  end

  // A tag line holds the tags of 64 pages, so descriptors on one line share base bits 47:18
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      same_line[e] = slot_data[e][ADDR_W-1:18] == line_data;
    end
  end

endmodule
