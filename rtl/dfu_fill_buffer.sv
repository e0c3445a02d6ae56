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
  always_comb begin
    read_data = '0;
    page_data = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      read_data = read_data | (slot_data[e] & {DESC_W{read_select[e]}});
      page_data = page_data | (slot_data[e][ADDR_W-1:12] & {PAGE_W{page_select[e]}});
    end
  end

  // TAG LINE PAIRS
  // A tag line holds the tags of 64 pages, so descriptors on one line share base bits 47:18.
  // The compare of every pair of slots is kept in flops and redone for the slot written at the
  // last edge, so that the line select only reads a flop per pair. A slot is selected no sooner
  // than two edges after its write, when its pairs are up to date.
  localparam int N = TRACKER_DEPTH;

  logic [N-1:0]       written;
  logic [ADDR_W-19:0] written_line;
  logic [N-1:0]       written_same;
  logic [N-1:0]       pair_same [N];

  always_ff @(posedge clk) begin
    written <= write_en;
  end

  always_comb begin
    written_line = '0;
    for (int e = 0; e < N; e++) begin
      written_line = written_line | (slot_data[e][ADDR_W-1:18] & {(ADDR_W - 18){written[e]}});
    end
    for (int e = 0; e < N; e++) begin
      written_same[e] = slot_data[e][ADDR_W-1:18] == written_line;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (written[i]) begin
          pair_same[i][j] <= written_same[j];
        end else if (written[j]) begin
          pair_same[i][j] <= written_same[i];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      same_line[e] = line_select[e];
      for (int i = 0; i < N; i++) begin
        if (i < e) begin
          same_line[e] = same_line[e] | (line_select[i] && pair_same[i][e]);
        end
        if (i > e) begin
          same_line[e] = same_line[e] | (line_select[i] && pair_same[e][i]);
        end
      end
    end
  end

endmodule
