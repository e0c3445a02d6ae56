// March sequencer with read compare and signature register for one SRAM macro.
module dfu_mbist_macro #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 128
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              abort,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [15:0]       signature,
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam int SLICES = DATA_W / 16;
  localparam int SLICE_W = $clog2(SLICES);
  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  // Feedback taps of g(x) = x^16 + x^9 + x^7 + x^4 + 1 ("Picture set for lectures Diagnostic of
  // Digital Systems II", section 13.3), applied inside the register so that it divides by g(x).
  localparam logic [15:0] FEEDBACK_TAPS = 16'h0291;

  typedef enum logic [1:0] {
    BG_ZEROS,
    BG_ONES,
    BG_CHECKER
  } background_t;

  // March passes of the same document, section 8.8
  typedef enum logic [1:0] {
    PASS_FILL,   // write background, ascending
    PASS_UP,     // read background, write inverse, ascending
    PASS_DOWN    // read inverse, write background, descending
  } pass_t;

  // SEQUENCE STATE
  logic              running;
  logic              draining;
  background_t       background;
  pass_t             pass;
  logic              write_phase;
  logic [ADDR_W-1:0] address;

  // COMMAND DECODE
  logic is_write;
  logic is_read;
  logic last_step;
  logic inverse;
  logic background_even;
  logic background_odd;
  logic pattern_even;
  logic pattern_odd;

  assign is_write = running & ((pass == PASS_FILL) | write_phase);
  assign is_read = running & (pass != PASS_FILL) & ~write_phase;
  assign last_step = is_write & (pass == PASS_DOWN) & (address == '0) & (background == BG_CHECKER);
  assign inverse = ((pass == PASS_UP) & write_phase) | ((pass == PASS_DOWN) & ~write_phase);

  // Checkerboard bit i of word a is i[0] ^ a[0]
  assign background_even = (background == BG_ONES) | ((background == BG_CHECKER) & address[0]);
  assign background_odd = (background == BG_ONES) | ((background == BG_CHECKER) & ~address[0]);
  assign pattern_even = background_even ^ inverse;
  assign pattern_odd = background_odd ^ inverse;

  assign mem_ce = running;
  assign mem_we = is_write;
  assign mem_addr = address;
  assign mem_wdata = {(DATA_W / 2){pattern_odd, pattern_even}};

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running <= 1'b0;
      background <= BG_ZEROS;
      pass <= PASS_FILL;
      write_phase <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      background <= BG_ZEROS;
      pass <= PASS_FILL;
      write_phase <= 1'b0;
      address <= '0;
    end else if (running) begin
      case (pass)
        PASS_FILL: begin
          address <= address + 1'b1;
          if (address == LAST_ADDR) begin
            pass <= PASS_UP;
          end
        end

        PASS_UP: begin
          write_phase <= ~write_phase;
          if (write_phase && address == LAST_ADDR) begin
            pass <= PASS_DOWN;
          end else if (write_phase) begin
            address <= address + 1'b1;
          end
        end

        default: begin
          write_phase <= ~write_phase;
          if (write_phase && address == '0) begin
            pass <= PASS_FILL;
            running <= ~last_step;
            if (background == BG_ZEROS) begin
              background <= BG_ONES;
            end else begin
              background <= BG_CHECKER;
            end
          end else if (write_phase) begin
            address <= address - 1'b1;
          end
        end
      endcase
    end
  end

  // READ PIPELINE
  // The word read at edge n is on mem_rdata between edges n and n + 1. Stage 1 holds what was
  // expected of it, stage 2 the per-slice compare and the slice chosen for the signature.
  logic                           read_valid_1;
  logic                           expect_even_1;
  logic                           expect_odd_1;
  logic [SLICE_W-1:0]             slice_index_1;
  logic                           read_valid_2;
  logic [SLICES-1:0]              slice_error_2;
  logic [15:0]                    slice_word_2;
  logic [SLICES-1:0][15:0]        read_slices;
  logic [15:0]                    expect_slice;

  assign read_slices = mem_rdata;
  assign expect_slice = {8{expect_odd_1, expect_even_1}};

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= is_read;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_even_1 <= pattern_even;
    expect_odd_1 <= pattern_odd;
    slice_index_1 <= address[SLICE_W-1:0];
    slice_word_2 <= read_slices[slice_index_1];
    for (int s = 0; s < SLICES; s++) begin
      slice_error_2[s] <= |(read_slices[s] ^ expect_slice);
    end
  end

  // RESULTS
  // Only a start clears them. After rst_n the TAP's done synchronizer, which trst_n alone resets,
  // reads 1 for two more tck edges, and a capture in them must see the finished run's results.
  always_ff @(posedge clk) begin
    if (start) begin
      fail <= 1'b0;
      signature <= '0;
    end else if (read_valid_2) begin
      fail <= fail | (|slice_error_2);
      signature <= {signature[14:0], 1'b0} ^ (signature[15] ? FEEDBACK_TAPS : 16'h0000) ^ slice_word_2;
    end
  end

  // Done waits for the last read to reach the signature.
  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      draining <= 1'b0;
      done <= 1'b0;
    end else if (last_step) begin
      draining <= 1'b1;
    end else if (draining && !read_valid_1 && !read_valid_2) begin
      draining <= 1'b0;
      done <= 1'b1;
    end
  end

  assign busy = running | draining;

endmodule
