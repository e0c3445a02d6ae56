// Command-link decoder for configuration packets, with the tag base register.
module dfu_cmd_decoder
  import dfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  // COMMAND LINK
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [63:0]              cmd_data,

  // PARTITION CONFIGURATION
  output logic [N_PARTITIONS-1:0]  cfg_valid,
  input  logic [N_PARTITIONS-1:0]  cfg_ack,
  output logic [1:0]               cfg_op,
  output logic [CTX_W-1:0]         cfg_ctx,
  output logic                     cfg_entry_valid,
  output logic [ADDR_W-1:5]        cfg_heap_base,
  output logic [31:0]              cfg_heap_count,
  output logic [PAGE_W-1:0]        cfg_aperture_base,
  output logic [PAGE_W-1:0]        cfg_aperture_limit,
  output logic [KEY_W-1:0]         cfg_key,

  // TAG BANKS
  output logic [ADDR_W-1:5]        tag_base,
  output logic                     tag_clear,
  input  logic [1:0]               bank_idle,

  // MEMORY BIST
  input  logic                     cmd_hold,
  output logic                     cmd_idle
);

  typedef enum logic [2:0] {
    HEADER,       // waiting for a header, ready low while it is decoded
    HEADER_TAKE,  // header decoded, taken in this cycle
    PAYLOAD,      // payload beats taken as they come
    LAST,         // last beat of an applied packet, ready low while it is read
    START,        // previous configuration handshake still closing
    APPLY,        // configuration valid, waiting for every acknowledgement
    CLEAR,        // banks drained, then cleared
    RELEASE       // configuration dropped, last beat taken in this cycle
  } state_t;

  state_t                    state;
  state_t                    state_next;
  logic                      ready_q;
  logic [7:0]                remaining;
  logic [1:0]                beat;
  logic                      apply;
  logic                      tag_barrier;
  logic                      load_base;
  logic [N_PARTITIONS-1:0]   named;

  // ---------------------------------------------------------------------------------------------
  // HEADER DECODE

  logic [7:0]              header_target;
  logic [7:0]              header_opcode;
  logic [7:0]              header_length;
  logic [N_PARTITIONS-1:0] header_mask;
  logic [CTX_W-1:0]        header_ctx;
  logic                    header_all;
  logic                    header_apply;
  logic                    header_tags;
  logic [1:0]              header_op;

  assign header_target = cmd_data[63:56];
  assign header_opcode = cmd_data[55:48];
  assign header_length = cmd_data[47:40];
  assign header_mask = cmd_data[39:36];
  assign header_ctx = cmd_data[35:32];
  assign header_all = cmd_data[31];

  always_comb begin
    header_apply = 1'b0;
    header_tags = 1'b0;
    header_op = CFG_INVALIDATE_ALL;
    unique case (header_opcode)
      OP_CONTEXT_WRITE: begin
        header_apply = (header_length == 8'd4) & (|header_mask) & (header_ctx < CTX_W'(N_CTX));
        header_op = CFG_CONTEXT_WRITE;
      end
      OP_INVALIDATE_DESC: begin
        header_apply = (header_length == 8'd0) & (|header_mask);
        header_op = header_all ? CFG_INVALIDATE_ALL : CFG_INVALIDATE_CTX;
      end
      OP_INVALIDATE_TAGS: begin
        header_apply = header_length == 8'd0;
        header_tags = 1'b1;
      end
      OP_SET_TAG_BASE: begin
        header_apply = header_length == 8'd1;
        header_tags = 1'b1;
      end
      default: begin
      end
    endcase
    header_apply = header_apply & (header_target == CMD_TARGET);
  end

  // ---------------------------------------------------------------------------------------------
  // FRAMING

  logic transfer;
  logic peek;
  logic header_peek;
  logic acknowledged;

  // cmd_ready is a register, so a header and the last beat of an applied packet are read while
  // ready is low and taken one cycle later or once the change is applied. A held link starts no
  // new packet, but the packet in progress runs to its last beat.
  assign transfer = cmd_valid & ready_q;
  assign peek = cmd_valid & ~ready_q;
  assign header_peek = peek & ~cmd_hold;
  assign acknowledged = (cfg_ack & named) == named;

  always_comb begin
    state_next = state;
    unique case (state)
      HEADER: begin
        if (header_peek && header_apply && header_length == 8'd0) begin
          state_next = START;
        end else if (header_peek) begin
          state_next = HEADER_TAKE;
        end
      end
      HEADER_TAKE: begin
        if (remaining == 8'd0) begin
          state_next = HEADER;
        end else if (apply && remaining == 8'd1) begin
          state_next = LAST;
        end else begin
          state_next = PAYLOAD;
        end
      end
      PAYLOAD: begin
        if (transfer) begin
          if (remaining == 8'd1) begin
            state_next = HEADER;
          end else if (apply && remaining == 8'd2) begin
            state_next = LAST;
          end
        end
      end
      LAST: begin
        if (peek) begin
          state_next = START;
        end
      end
      START: begin
        if (cfg_ack == '0) begin
          state_next = APPLY;
        end
      end
      APPLY: begin
        if (acknowledged && tag_barrier) begin
          state_next = CLEAR;
        end else if (acknowledged) begin
          state_next = RELEASE;
        end
      end
      CLEAR: begin
        if (tag_clear) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        state_next = HEADER;
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      ready_q <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= (state_next == HEADER_TAKE)
               | (state_next == RELEASE)
               | (state_next == PAYLOAD);
    end
  end

  assign cmd_ready = ready_q & port_rst_n;

  // A held link is idle once it waits for a header and no configuration handshake is open.
  assign cmd_idle = cmd_hold
                  & (state == HEADER)
                  & (cfg_ack == '0);

  // ---------------------------------------------------------------------------------------------
  // PACKET FIELDS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
      tag_barrier <= 1'b0;
      load_base <= 1'b0;
      named <= '0;
      remaining <= '0;
      beat <= '0;
    end else begin
      if (state == HEADER && header_peek) begin
        apply <= header_apply;
        tag_barrier <= header_tags;
        load_base <= header_opcode == OP_SET_TAG_BASE;
        named <= header_tags ? '1 : header_mask;
        remaining <= header_length;
        beat <= '0;
      end else if (transfer && state == PAYLOAD) begin
        remaining <= remaining - 8'd1;
        beat <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && header_peek && header_apply) begin
      cfg_op <= header_op;
      cfg_ctx <= header_ctx;
    end
  end

  // Payload beat k fills its fields. The set-tag-base beat uses the heap base field, which the
  // partitions ignore for an invalidate. Each beat's fields sit behind their own clock gate, since
  // they change only once a packet.
  logic       capture;
  logic [3:0] beat_capture;
  logic [3:0] beat_clk;

  assign capture = apply & ((transfer & (state == PAYLOAD)) | (peek & (state == LAST)));

  for (genvar k = 0; k < 4; k++) begin : g_beat
    assign beat_capture[k] = capture & (beat == 2'(k));

    dfu_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_capture[k]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[k])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    cfg_heap_base <= cmd_data[ADDR_W-1:5];
    cfg_key <= cmd_data[51:48];
    cfg_entry_valid <= cmd_data[63];
  end

  always_ff @(posedge beat_clk[1]) begin
    cfg_heap_count <= cmd_data[31:0];
  end

  always_ff @(posedge beat_clk[2]) begin
    cfg_aperture_base <= cmd_data[PAGE_W-1:0];
  end

  always_ff @(posedge beat_clk[3]) begin
    cfg_aperture_limit <= cmd_data[PAGE_W-1:0];
  end

  // ---------------------------------------------------------------------------------------------
  // HANDSHAKE AND BARRIER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      tag_clear <= 1'b0;
      tag_base <= '0;
    end else begin
      if (state_next == APPLY || state_next == CLEAR) begin
        cfg_valid <= named;
      end else begin
        cfg_valid <= '0;
      end

      // The banks clear at the edge where cfg_valid falls, before any partition reopens.
      tag_clear <= (state == CLEAR) & (bank_idle == 2'b11) & ~tag_clear;
      if (state == CLEAR && bank_idle == 2'b11 && !tag_clear && load_base) begin
        tag_base <= cfg_heap_base;
      end
    end
  end

endmodule
