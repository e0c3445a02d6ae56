// Fill-time checks: the R beat is staged, then its read status and aperture are checked.
module dfu_validate
  import dfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // R BEAT
  input  logic                           fill_valid,
  input  logic [SLOT_W-1:0]              fill_slot,
  input  logic [DESC_W-1:0]              fill_data,
  input  logic                           fill_error,
  input  logic                           fill_accept,

  // CONTEXT OF THE BEAT'S SLOT
  input  logic [CTX_W-1:0]               fill_ctx,
  input  logic [N_CTX-1:0][PAGE_W-1:0]   aperture_base,
  input  logic [N_CTX-1:0][PAGE_W-1:0]   aperture_limit,

  // CHECK RESULT
  output logic                           check_valid,
  output logic [SLOT_W-1:0]              check_slot,
  output logic                           check_null,
  output logic [1:0]                     check_parity,
  output logic [PAGE_W-1:0]              check_page
);

  logic                staged_valid;
  logic [SLOT_W-1:0]   staged_slot;
  logic                staged_error;
  logic [ADDR_W-1:0]   staged_base;
  logic [31:0]         staged_size;
  logic [1:0]          staged_parity;
  logic [PAGE_W-1:0]   window_base;
  logic [PAGE_W-1:0]   window_limit;

  // STAGE
  // Even parity of each half and the context's aperture are taken here with the beat, so the
  // check after the stage starts from flops and never reads the slot or the context table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= fill_valid && fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    staged_slot <= fill_slot;
    staged_error <= fill_error;
    staged_base <= fill_data[ADDR_W-1:0];
    staged_size <= fill_data[95:64];
    staged_parity[0] <= ^fill_data[127:0];
    staged_parity[1] <= ^fill_data[255:128];
    window_base <= '0;
    window_limit <= '0;
    for (int c = 0; c < N_CTX; c++) begin
      if (fill_ctx == CTX_W'(c)) begin
        window_base <= aperture_base[c];
        window_limit <= aperture_limit[c];
      end
    end
  end

  // APERTURE
  logic [31:0]       size_less_one;
  logic [ADDR_W:0]   last_byte;
  logic              extent_bad;

  assign size_less_one = staged_size - 32'd1;
  assign last_byte = {1'b0, staged_base} + {17'd0, size_less_one};

  assign extent_bad = (staged_size == 32'd0)
                   || last_byte[ADDR_W]
                   || (staged_base[ADDR_W-1:12] < window_base)
                   || (last_byte[ADDR_W-1:12] > window_limit);

  // RESULT
  assign check_valid = staged_valid;
  assign check_slot = staged_slot;
  assign check_null = staged_error || extent_bad;
  assign check_parity = staged_parity;
  assign check_page = staged_base[ADDR_W-1:12];

endmodule
