// Memory BIST control of the partition: drains, runs the three macro engines and clears the valid bits.
module dfu_partition_bist (
  input  logic          clk,
  input  logic          rst_n,

  // HANDSHAKE
  input  logic          bist_req,
  output logic          bist_ack,
  output logic          bist_done,
  output logic [2:0]    bist_fail,
  output logic [47:0]   bist_signature,

  // PARTITION
  input  logic          idle,
  input  logic          cfg_request,      // cfg_valid as registered by the configuration port
  input  logic          cfg_active,
  output logic          request,          // bist_req, registered
  output logic          active,
  output logic          clear_all,

  // MACRO PORTS
  output logic          bist_en,
  output logic          lo_ce,
  output logic          lo_we,
  output logic [7:0]    lo_addr,
  output logic [127:0]  lo_wdata,
  input  logic [127:0]  lo_rdata,
  output logic          hi_ce,
  output logic          hi_we,
  output logic [7:0]    hi_addr,
  output logic [127:0]  hi_wdata,
  input  logic [127:0]  hi_rdata,
  output logic          tag_ce,
  output logic          tag_we,
  output logic [6:0]    tag_addr,
  output logic [63:0]   tag_wdata,
  input  logic [63:0]   tag_rdata
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN,
    BIST_FINISH,
    BIST_DONE,
    BIST_ABORT,
    BIST_STOP
  } bist_state_t;

  bist_state_t state;
  logic        start;
  logic        abort;
  logic [2:0]  engine_busy;
  logic [2:0]  engine_done;
  logic [2:0]  finished;
  logic [2:0]  engine_fail;
  logic [47:0] engine_signature;
  logic        ack;
  logic        done;
  logic        drained;
  logic        hand_back;

  // A configuration request goes ahead of the engines, since a packet in progress at the BIST start
  // completes first. It sends the control back to idle, through the abort and a clear of every
  // valid bit once the engines have started, and the March runs again after the change.
  assign hand_back = !request || cfg_request;

  assign active = state != BIST_IDLE;
  assign start = state == BIST_DRAIN && drained && !hand_back;
  assign abort = state == BIST_ABORT;
  assign bist_en = state == BIST_RUN || state == BIST_ABORT;
  assign clear_all = state == BIST_FINISH || state == BIST_STOP;

  // PORT REGISTERS
  // The request level is registered at the spine edge, and the handshake and results leave from
  // registers of their own, since the spine ports have little of the cycle inside the partition.
  // Done rises at least two edges after the last signature update, so the results are settled
  // when it is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= bist_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ack <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_ack <= ack;
      bist_done <= done;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail <= engine_fail;
    bist_signature <= engine_signature;
  end

  // The drain is seen a cycle late from a flop. It is taken only while draining, when the input is
  // closed and idle, which covers the ready flop, can only stay set.
  always_ff @(posedge clk) begin
    drained <= idle && state == BIST_DRAIN;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      ack <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (request && !cfg_request && !cfg_active) begin
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (hand_back) begin
            state <= BIST_IDLE;
          end else if (drained) begin
            state <= BIST_RUN;
            ack <= 1'b1;
          end
        end
        BIST_RUN: begin
          if (hand_back) begin
            state <= BIST_ABORT;
          end else if (&finished) begin
            state <= BIST_FINISH;
          end
        end
        BIST_FINISH: begin
          state <= BIST_DONE;
          done <= 1'b1;
        end
        BIST_DONE: begin
          if (hand_back) begin
            state <= BIST_STOP;
          end
        end
        BIST_ABORT: begin
          if (engine_busy == 3'b000) begin
            state <= BIST_STOP;
          end
        end
        default: begin
          state <= BIST_IDLE;
          ack <= 1'b0;
          done <= 1'b0;
        end
      endcase
    end
  end

  // The engines' done flags are kept here, so that a pulse and a level serve alike.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      finished <= '0;
    end else begin
      finished <= finished | engine_done;
    end
  end

  // ENGINES
  dfu_mbist_macro #(
    .ADDR_W (8),
    .DATA_W (128)
  ) u_mbist_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .abort     (abort),
    .busy      (engine_busy[0]),
    .done      (engine_done[0]),
    .fail      (engine_fail[0]),
    .signature (engine_signature[15:0]),
    .mem_ce    (lo_ce),
    .mem_we    (lo_we),
    .mem_addr  (lo_addr),
    .mem_wdata (lo_wdata),
    .mem_rdata (lo_rdata)
  );

  dfu_mbist_macro #(
    .ADDR_W (8),
    .DATA_W (128)
  ) u_mbist_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .abort     (abort),
    .busy      (engine_busy[1]),
    .done      (engine_done[1]),
    .fail      (engine_fail[1]),
    .signature (engine_signature[31:16]),
    .mem_ce    (hi_ce),
    .mem_we    (hi_we),
    .mem_addr  (hi_addr),
    .mem_wdata (hi_wdata),
    .mem_rdata (hi_rdata)
  );

  dfu_mbist_macro #(
    .ADDR_W (7),
    .DATA_W (64)
  ) u_mbist_tag (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .abort     (abort),
    .busy      (engine_busy[2]),
    .done      (engine_done[2]),
    .fail      (engine_fail[2]),
    .signature (engine_signature[47:32]),
    .mem_ce    (tag_ce),
    .mem_we    (tag_we),
    .mem_addr  (tag_addr),
    .mem_wdata (tag_wdata),
    .mem_rdata (tag_rdata)
  );

endmodule
