// Fill-time checks: the R beat is staged, then its read status and aperture are checked.
module dfu_validate
  import dfu_pkg::*;
(
  input  logic                           clk,

  // R BEAT
  input  logic [SLOT_W-1:0]              fill_slot,
  input  logic [DESC_W-1:0]              fill_data,
  input  logic                           fill_error,

  // TRACKER ENTRY OF THE STAGED BEAT
  input  logic                           fill_landed,      // the staged beat was taken
  input  logic [N_CTX-1:0]               check_ctx,        // one-hot
  input  logic [N_CTX-1:0][PAGE_W-1:0]   aperture_base,
  input  logic [N_CTX-1:0][PAGE_W-1:0]   aperture_limit,

  // CHECK RESULT
  output logic                           check_valid,
  output logic [SLOT_W-1:0]              check_slot,
  output logic                           check_null,
  output logic [1:0]                     check_parity,
  output logic [PAGE_W-1:0]              check_page,
  output logic [DESC_W-1:0]              staged_data       // the beat, written into its fill slot
);

  logic [SLOT_W-1:0]      staged_slot;
  logic                   staged_error;
  logic [ADDR_W-1:0]      staged_base;
  logic [31:0]            size_less_one;
  logic                   size_zero;

  // STAGE
  // The whole beat goes to flops at the spine edge, and its fill slot is written from here at the
  // next edge, so each R input drives one flop; only the size is also decremented on the way in.
  // The context and its aperture are picked after the stage from the tracker's landing flops.
  always_ff @(posedge clk) begin
    staged_slot <= fill_slot;
    staged_error <= fill_error;
    staged_data <= fill_data;
    size_less_one <= fill_data[95:64] - 32'd1;
    size_zero <= fill_data[95:64] == 32'd0;
  end

  assign staged_base = staged_data[ADDR_W-1:0];

  // APERTURE
  // The beat is compared with the aperture of every context at once, and the context picks a
  // result, since the context is known only late in the cycle from the landing flops.
  logic [ADDR_W:0]   last_byte;
  logic [N_CTX-1:0]  outside;
  logic              extent_bad;

  assign last_byte = {1'b0, staged_base} + {17'd0, size_less_one};

  always_comb begin
    for (int c = 0; c < N_CTX; c++) begin
      outside[c] = (staged_base[ADDR_W-1:12] < aperture_base[c]) || (last_byte[ADDR_W-1:12] > aperture_limit[c]);
    end
  end

  assign extent_bad = size_zero || last_byte[ADDR_W] || |(outside & check_ctx);

  // RESULT
  assign check_valid = fill_landed;
  assign check_slot = staged_slot;
  assign check_null = staged_error || extent_bad;
  assign check_parity[0] = ^staged_data[127:0];
  assign check_parity[1] = ^staged_data[255:128];
  assign check_page = staged_base[ADDR_W-1:12];

endmodule
