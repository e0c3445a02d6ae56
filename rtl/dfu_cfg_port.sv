// Configuration port: closes the input, drains, writes the context entry and walks the tag macro.
module dfu_cfg_port
  import dfu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // HANDSHAKE
  input  logic             cfg_valid,
  output logic             cfg_ack,
  input  logic [1:0]       cfg_op,
  input  logic [CTX_W-1:0] cfg_ctx,

  // PARTITION
  input  logic             idle,
  input  logic             bist_active,
  output logic             request,             // cfg_valid, registered
  output logic             active,
  output logic             context_write,
  output logic [CTX_W-1:0] context_entry,       // cfg_ctx, registered
  output logic             clear_all,

  // SET WALK
  output logic             walk_read,
  output logic [6:0]       walk_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      tag_rdata,           // only the context fields of the two tags
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             walk_clear,
  output logic [6:0]       walk_clear_set,
  output logic [1:0]       walk_clear_ways
);

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_DRAIN,
    CFG_APPLY,
    CFG_WALK,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t       state;
  logic [1:0]       op;
  logic [CTX_W-1:0] ctx;
  logic             walk_last;
  logic             compare_valid;
  logic [7:0]       walk_count;

  // PORT REGISTERS
  // The request and its operation are registered at the spine edge. The entry payload goes straight
  // to the context table, since it is held with cfg_valid until the acknowledgement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    op <= cfg_op;
    ctx <= cfg_ctx;
  end

  // The drain is seen a cycle late from a flop. It is taken only while draining, when the input is
  // closed and idle, which covers the ready flop, can only stay set.
  logic drained;

  always_ff @(posedge clk) begin
    drained <= idle && state == CFG_DRAIN;
  end

  assign context_entry = ctx;
  assign active = state != CFG_IDLE;
  assign context_write = state == CFG_APPLY && op == CFG_CONTEXT_WRITE;
  assign clear_all = state == CFG_APPLY && op == CFG_INVALIDATE_ALL;
  assign walk_read = state == CFG_WALK && !walk_count[7];
  assign walk_last = walk_count[7] && compare_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CFG_IDLE;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        CFG_IDLE: begin
          if (request && !bist_active) begin
            state <= CFG_DRAIN;
          end
        end
        CFG_DRAIN: begin
          if (drained) begin
            state <= CFG_APPLY;
          end
        end
        CFG_APPLY: begin
          if (op == CFG_INVALIDATE_ALL) begin
            state <= CFG_ACK;
            cfg_ack <= 1'b1;
          end else begin
            state <= CFG_WALK;
          end
        end
        CFG_WALK: begin
          if (walk_last) begin
            state <= CFG_ACK;
            cfg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= CFG_IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // SET WALK
  // Each set is read in one cycle and its ways of the named context are cleared in the next.
  assign walk_set = walk_count[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n || state != CFG_WALK) begin
      walk_count <= '0;
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= walk_read;
      if (walk_read) begin
        walk_count <= walk_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_clear_set <= walk_set;
  end

  assign walk_clear = state == CFG_WALK && compare_valid;
  assign walk_clear_ways[0] = tag_rdata[28:25] == ctx;
  assign walk_clear_ways[1] = tag_rdata[60:57] == ctx;

endmodule
