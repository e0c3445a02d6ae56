// Context table of heap bounds, aperture and key ID, written only by the configuration port.
module dfu_context_table
  import dfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // WRITE PORT
  input  logic                           write_en,
  input  logic [CTX_W-1:0]               write_ctx,
  input  logic                           write_valid,
  input  logic [42:0]                    write_heap_base,
  input  logic [31:0]                    write_heap_count,
  input  logic [PAGE_W-1:0]              write_aperture_base,
  input  logic [PAGE_W-1:0]              write_aperture_limit,
  input  logic [KEY_W-1:0]               write_key,

  // ENTRIES
  output logic [N_CTX-1:0]               entry_valid,
  output logic [N_CTX-1:0][42:0]         heap_base,
  output logic [N_CTX-1:0][31:0]         heap_count,
  output logic [N_CTX-1:0][PAGE_W-1:0]   aperture_base,
  output logic [N_CTX-1:0][PAGE_W-1:0]   aperture_limit,
  output logic [N_CTX-1:0][KEY_W-1:0]    key
);

  logic [N_CTX-1:0] entry_write;

  for (genvar c = 0; c < N_CTX; c++) begin : g_entry
    logic gated_clk;

    assign entry_write[c] = write_en && (write_ctx == CTX_W'(c));

    // Entry fields are written only here, so each entry sits behind its own clock gate
    dfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[c]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [42:0]       base_q;
    logic [31:0]       count_q;
    logic [PAGE_W-1:0] window_base_q;
    logic [PAGE_W-1:0] window_limit_q;
    logic [KEY_W-1:0]  key_q;

    always_ff @(posedge gated_clk) begin
      base_q <= write_heap_base;
      count_q <= write_heap_count;
      window_base_q <= write_aperture_base;
      window_limit_q <= write_aperture_limit;
      key_q <= write_key;
    end

    assign heap_base[c] = base_q;
    assign heap_count[c] = count_q;
    assign aperture_base[c] = window_base_q;
    assign aperture_limit[c] = window_limit_q;
    assign key[c] = key_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[c] <= 1'b0;
      end else if (entry_write[c]) begin
        entry_valid[c] <= write_valid;
      end
    end
  end

endmodule
