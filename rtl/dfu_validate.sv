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
  logic [31:0]            staged_size;

  // STAGE
  // The whole beat goes to flops at the spine edge, and its fill slot is written from here at the
  // next edge, so each R input drives one flop. The context and its aperture are picked after the
  // stage from the tracker's landing flops.
  always_ff @(posedge clk) begin
    staged_slot <= fill_slot;
    staged_error <= fill_error;
    staged_data <= fill_data;
  end

  assign staged_base = staged_data[ADDR_W-1:0];
  assign staged_size = staged_data[95:64];

  // APERTURE
  // The context is known only late in the cycle, from the landing flops, so its aperture is selected
  // first and the extent is compared with it in one carry chain. The last byte lies beyond the limit
  // granule exactly when base + size exceeds the first byte after it, which is when base + size and
  // the complement of that byte, added in carry-save form, carry out of 49 bits.
  logic [ADDR_W:0]   extent_end;       // base + size, one past the last byte
  logic [PAGE_W-1:0] check_base;
  logic [PAGE_W:0]   check_after;      // the granule after the limit
  logic [ADDR_W:0]   after_byte;
  logic [ADDR_W:0]   sum_bits;
  logic [ADDR_W+1:0] carry_bits;
  logic [ADDR_W+2:0] total;
  logic              known;            // a context was selected
  logic              outside;
  logic              extent_bad;

  assign extent_end = {1'b0, staged_base} + {17'd0, staged_size};

  always_comb begin
    known = 1'b0;
    check_base = '0;
    check_after = '0;
    for (int c = 0; c < N_CTX; c++) begin
      known = known | check_ctx[c];
      check_base = check_base | (aperture_base[c] & {PAGE_W{check_ctx[c]}});
      check_after = check_after | (({1'b0, aperture_limit[c]} + 1'b1) & {(PAGE_W + 1){check_ctx[c]}});
    end
  end

  assign after_byte = {check_after, 12'd0};
  assign sum_bits = {1'b0, staged_base} ^ {17'd0, staged_size} ^ ~after_byte;
  assign carry_bits = {({1'b0, staged_base} & {17'd0, staged_size}) | ({1'b0, staged_base} & ~after_byte)
                       | ({17'd0, staged_size} & ~after_byte), 1'b0};
  assign total = {2'b00, sum_bits} + {1'b0, carry_bits};
  assign outside = known && ((staged_base[ADDR_W-1:12] < check_base) || |total[ADDR_W+2:ADDR_W+1]);

  // A size of zero has no last byte, and a last byte at or past 2^48 wraps the address space.
  assign extent_bad = (staged_size == 32'd0)
                   || (extent_end[ADDR_W] && |extent_end[ADDR_W-1:0])
                   || outside;

  // RESULT
  assign check_valid = fill_landed;
  assign check_slot = staged_slot;
  assign check_null = staged_error || extent_bad;
  assign check_parity[0] = ^staged_data[127:0];
  assign check_parity[1] = ^staged_data[255:128];
  assign check_page = staged_base[ADDR_W-1:12];

endmodule
