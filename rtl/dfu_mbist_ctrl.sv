// Memory BIST run control: drains the traffic, runs the engines and hands the macros back.
module dfu_mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_async,
  output logic       done,
  output logic       part_req,
  input  logic [3:0] part_ack,
  input  logic [3:0] part_done,
  output logic       cmd_hold,
  input  logic       cmd_idle,
  output logic       eng_start,
  output logic       eng_abort,
  input  logic       eng_busy,
  input  logic       eng_done,
  output logic       bank_bist,
  output logic       bank_clear
);

  // RUN BIT EDGE
  // Both the synchronizer and the previous value reset to 1, so that a run bit held high
  // across rst_n is not taken as a new rising edge.
  logic run;
  logic run_previous;
  logic run_rise;

  dfu_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_async),
    .q     (run)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run;
    end
  end

  assign run_rise = run & ~run_previous;

  // RUN SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,      // ports held, waiting for the traffic to stop
    START,      // engine start pulse, whose done from the last run is still valid
    TEST,
    FINISHED,   // done set, waiting for run to fall
    RELEASE,    // waiting for the partitions to drop their acknowledge
    ABORT,      // waiting for the engines and partitions to stop
    CLEAR       // bank clear after an abort, with the banks still held
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      part_req <= 1'b0;
      cmd_hold <= 1'b0;
      eng_start <= 1'b0;
      eng_abort <= 1'b0;
      bank_bist <= 1'b0;
      bank_clear <= 1'b0;
    end else begin
      eng_start <= 1'b0;
      bank_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (run_rise) begin
            state <= DRAIN;
            part_req <= 1'b1;
            cmd_hold <= 1'b1;
          end
        end

        DRAIN: begin
          if (!run) begin
            state <= ABORT;
            part_req <= 1'b0;
            eng_abort <= 1'b1;
          end else if (cmd_idle && &part_ack) begin
            state <= START;
            bank_bist <= 1'b1;
            eng_start <= 1'b1;
          end
        end

        START: begin
          if (!run) begin
            state <= ABORT;
            part_req <= 1'b0;
            eng_abort <= 1'b1;
          end else begin
            state <= TEST;
          end
        end

        TEST: begin
          if (!run) begin
            state <= ABORT;
            part_req <= 1'b0;
            eng_abort <= 1'b1;
          end else if (eng_done && &part_done) begin
            state <= FINISHED;
            bank_clear <= 1'b1;
            done <= 1'b1;
          end
        end

        FINISHED: begin
          if (!run) begin
            state <= RELEASE;
            part_req <= 1'b0;
          end
        end

        RELEASE: begin
          if (part_ack == 4'b0000) begin
            state <= IDLE;
            done <= 1'b0;
            cmd_hold <= 1'b0;
            bank_bist <= 1'b0;
          end
        end

        ABORT: begin
          if (!eng_busy && part_ack == 4'b0000) begin
            state <= CLEAR;
            eng_abort <= 1'b0;
            bank_clear <= 1'b1;
          end
        end

        default: begin  // CLEAR
          state <= IDLE;
          cmd_hold <= 1'b0;
          bank_bist <= 1'b0;
        end
      endcase
    end
  end

endmodule
