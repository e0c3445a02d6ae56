// IEEE 1149.1 test access port with the memory BIST control and status registers.
module dfu_tap #(
  parameter logic [31:0] IDCODE = 32'h1DF0_0001
) (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         run,
  input  logic         done_async,
  input  logic [15:0]  fail,
  input  logic [255:0] signature
);

  // INSTRUCTIONS
  // There is no boundary-scan register, so EXTEST and SAMPLE/PRELOAD select BYPASS like every
  // other unused code.
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int STATUS_W = 273;

  // CONTROLLER
  // State diagram of the TAP controller in "Picture set for lectures Diagnostic of Digital
  // Systems II", section 16
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;  // UPDATE_IR
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and the run bit change on the falling edge of tck in their Update state, as
  // IEEE 1149.1 requires. A run bit that changed half a tck cycle later could rise after an rst_n
  // that software started behind its write had ended, and so start a run.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DONE SYNCHRONIZER
  logic done_sync;

  dfu_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (done_async),
    .q     (done_sync)
  );

  // DATA REGISTERS
  // One shift register serves every instruction, with TDI entering at the selected length.
  // Fail flags and signatures come from the clk domain and are held while done is set, so
  // they are captured only when the synchronized done is seen.
  logic [STATUS_W-1:0] dr_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift[31:0] <= IDCODE;
        IR_MBIST_CTRL:   dr_shift[0] <= run;
        IR_MBIST_STATUS: dr_shift <= done_sync ? {signature, fail, 1'b1} : '0;
        default:         dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[STATUS_W-1:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // RUN BIT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      run <= dr_shift[0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
