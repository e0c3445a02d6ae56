// Lookup pipeline: request input, tag and data macro slots, fill slots, and the data path to the response register.
module dfu_lookup
  import dfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           open,             // configuration and BIST leave the input open
  input  logic                           advance_next,     // next value of advance
  output logic                           idle,

  // CORE REQUEST
  input  logic                           core_req_valid,
  output logic                           request_ready,    // the ready flop, which rst_n gates at the port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                    core_req_data,    // bits 47:36 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // CONTEXT TABLE
  input  logic [N_CTX-1:0]               context_valid,
  input  logic [N_CTX-1:0][42:0]         heap_base,
  input  logic [N_CTX-1:0][31:0]         heap_count,

  // MISS TRACKER
  output logic [35:0]                    match_key_next,   // slot 0 key at the next advancing edge
  input  logic [TRACKER_DEPTH-1:0]       match_vector,
  output logic [TRACKER_DEPTH-1:0]       count_select,     // entries matched by slot 1
  input  logic [2:0]                     match_count,
  output logic                           miss_ready,       // slot 4 misses when it advances
  output logic [35:0]                    miss_key,
  output logic [ID_W-1:0]                miss_id,
  output logic [TRACKER_DEPTH-1:0]       miss_match,
  output logic [TRACKER_DEPTH-1:0]       approach_match,   // entries that requests in slots 2 to 4 will join
  output logic [61:0]                    miss_word,
  input  logic [TRACKER_DEPTH-1:0]       miss_entry,
  input  logic [TRACKER_DEPTH-1:0]       free_vector,
  input  logic [4:0]                     free_entries,     // free after the frees of the last edge
  input  logic                           allocated,        // less one if allocated at the last edge
  output logic                           write_ready,      // slot 0 writes its tag word when it advances
  output logic [61:0]                    tag_write_word,
  input  logic                           token_valid,
  input  logic [TRACKER_DEPTH-1:0]       token_pick,
  input  logic                           planned_write,    // of the token planned at the last edge
  output logic                           token_take,
  output logic [TRACKER_DEPTH-1:0]       plan_pick,
  input  logic [35:0]                    plan_key,
  input  logic [61:0]                    plan_copy,
  input  logic [1:0]                     plan_parity,
  input  logic                           plan_same_set,
  output logic [TRACKER_DEPTH-1:0]       slot3_pick,       // one-hot
  output logic [SLOT_W-1:0]              slot3_entry,
  output logic                           slot3_done,
  output logic                           slot3_write,
  input  logic                           slot3_final,
  input  logic                           slot3_good,
  input  logic                           slot3_respond,
  input  logic [ID_W-1:0]                slot3_id,

  // VALID AND LRU
  output logic                           fill_clear,
  output logic [6:0]                     fill_clear_set,
  output logic                           fill_clear_way,
  output logic                           fill_set,
  output logic [6:0]                     fill_set_set,
  output logic                           fill_set_way,
  output logic                           hit_touch,       // loses to a tag write of the same set
  output logic [6:0]                     hit_touch_set,
  output logic                           hit_touch_way,
  output logic [6:0]                     lookup_set,
  input  logic [1:0]                     lookup_valid,
  output logic [15:0]                    victim_high,      // slot 0 set, predecoded
  output logic [7:0]                     victim_low,
  input  logic [1:0]                     victim_valid,
  input  logic                           victim_lru,

  // FILL BUFFER
  output logic [TRACKER_DEPTH-1:0]       fill_read_select, // one-hot
  output logic                           fill_read_busy,
  input  logic [DESC_W-1:0]              fill_read_data,

  // TAG MACRO
  output logic                           tag_ce,
  output logic                           tag_we,
  output logic [6:0]                     tag_addr,
  output logic [63:0]                    tag_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                    tag_rdata,        // bits 63 and 31 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  // DATA MACROS
  output logic                           data_ce,
  output logic                           data_we,
  output logic [7:0]                     data_addr,
  output logic [DESC_W-1:0]              data_wdata,
  input  logic [DESC_W-1:0]              data_rdata,

  // RESPONSE
  output logic                           response_valid,
  output logic [DESC_W-1:0]              response_data,
  output logic [ID_W-1:0]                response_id,
  output logic                           response_null
);

  localparam int N = TRACKER_DEPTH;

  // PIPELINE ADVANCE
  // The response register's advance flop is repeated here and in the tracker, since it reaches
  // every slot register.
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  // SLOT PLAN
  logic              plan_valid;
  logic              plan_token;
  logic              plan_fresh;         // the planned token was taken at the last edge
  logic              plan_write_q;
  logic              plan_write;
  logic [N-1:0]      plan_pick_q;

  // SLOT 0
  logic              s0_valid;
  logic              s0_token;
  logic              s0_replay;
  logic              s0_write;
  logic [SLOT_W-1:0] s0_entry;
  logic [CTX_W-1:0]  s0_ctx;
  logic [31:0]       s0_index;
  logic [ID_W-1:0]   s0_id;
  logic [61:0]       s0_copy_read;       // tag-word copy of the token's entry, as read
  logic              s0_copy_stale;      // the tag write at the load edge went to its set
  logic [61:0]       last_word;          // the word of the last tag write
  logic [61:0]       s0_copy;
  logic [1:0]        s0_parity;
  logic [15:0]       s0_victim_high;     // the token's set, predecoded for the victim read
  logic [7:0]        s0_victim_low;

  // SLOTS 1 TO 4
  logic              stage_valid [1:4];
  logic              stage_token [1:4];
  logic              s1_replay;
  logic              s1_held_key;         // a held request has the same key
  logic              stage_write [1:4];   // write token
  logic              stage_wrote [1:4];   // the token wrote the tag word
  logic              stage_cancel [1:3];  // a later tag write took its way
  logic              stage_way [1:4];
  logic [SLOT_W-1:0] stage_entry [1:4];
  logic [CTX_W-1:0]  stage_ctx [1:4];
  logic [31:0]       stage_index [1:4];
  logic [ID_W-1:0]   stage_id [1:4];
  logic              stage_null [1:4];
  logic [N-1:0]      stage_match [1:4];
  logic [3:1]        stage_equal [1:4];   // same key as the request d slots ahead
  logic [61:0]       stage_word [2:4];
  logic [1:0]        s2_valid_bits;
  logic              s3_hit;
  logic [1:0]        s3_parity;
  logic [DESC_W-1:0] s3_fill_data;
  logic              s4_hit;
  logic              s4_parity_ok;
  logic              s4_miss;            // the request in slot 4 misses
  logic              s4_respond;
  logic              s4_good;
  logic [ID_W-1:0]   s4_id;
  logic [DESC_W-1:0] s4_data;
  logic [N-1:0]      s2_fill_select;     // stage_entry[2], one-hot
  logic [N-1:0]      s3_pick;            // stage_entry[3], one-hot
  logic [N-1:0]      approach_q;         // entries that requests in slots 2 to 4 will join

  // HELD REQUESTS
  // A ring of three, so that a diverted request is written into the free place at the tail whatever
  // the divert decides, and a replay leaves by moving the head. Three requests can divert before
  // the input closes, since the decision is taken in slot 1.
  localparam int HELD = 3;

  logic [HELD-1:0]             held_valid;
  logic [HELD-1:0]             held_head;   // one-hot
  logic [HELD-1:0]             held_next;   // next place to replay, one-hot
  logic [HELD-1:0]             held_sent;   // replay in flight
  logic [HELD-1:0]             held_plan;   // place of the planned replay, one-hot
  logic [HELD-1:0]             held_tail;   // one-hot
  logic [HELD-1:0][CTX_W-1:0]  held_ctx;
  logic [HELD-1:0][31:0]       held_index;
  logic [HELD-1:0][ID_W-1:0]   held_id;

  logic ready;
  logic accept;
  logic s4_request;
  logic s4_token;
  logic s4_hit_ok;
  logic core_req_ready_q;

  // The flop, not the gated port, decides the accept, since every register behind it is in reset
  // whenever rst_n is low.
  assign accept = core_req_valid && core_req_ready_q;

  // SLOT 0 REQUEST CHECKS
  logic              s0_request;
  logic              context_ok;
  logic [42:0]       s0_heap_base;
  logic [31:0]       s0_heap_count;
  logic              s0_beyond;
  logic              s0_null;
  logic [4:1]        s0_equal;
  logic [HELD-1:0]   s0_held_equal;
  logic              s0_held_key;
  logic              s1_request;
  logic [2:0]        s1_waiting;
  logic              s1_full;
  logic              divert;
  logic              held_push;
  logic              held_pop;

  assign s0_request = s0_valid && !s0_token;

  always_comb begin
    context_ok = 1'b0;
    s0_heap_base = '0;
    s0_heap_count = '0;
    for (int c = 0; c < N_CTX; c++) begin
      if (s0_ctx == CTX_W'(c)) begin
        context_ok = context_valid[c];
        s0_heap_base = heap_base[c];
        s0_heap_count = heap_count[c];
      end
    end
  end

  // Heap base + index reaches 2^43 granules of 32 bytes exactly when index exceeds the base's complement.
  assign s0_beyond = {11'd0, s0_index} > ~s0_heap_base;
  assign s0_null = !context_ok || s0_index >= s0_heap_count || s0_beyond;

  always_comb begin
    for (int d = 1; d <= 4; d++) begin
      s0_equal[d] = stage_valid[d] && !stage_token[d] && !stage_null[d]
                 && stage_ctx[d] == s0_ctx && stage_index[d] == s0_index;
    end
    for (int h = 0; h < HELD; h++) begin
      s0_held_equal[h] = held_valid[h] && held_ctx[h] == s0_ctx && held_index[h] == s0_index;
    end
  end

  // The key compares are made in slot 0 and registered, and the divert is decided in slot 1 from
  // flops. A held request keeps the key held unless its replay leaves the ring at this edge, and
  // the request in slot 1 holds it if it is diverted now.
  assign s0_held_key = !s0_replay
                    && (|(s0_held_equal & ~(held_pop ? held_head : '0)) || (s0_equal[1] && held_push));

  // An entry holds four waiting requesters, so a request that could be a fifth is set aside until
  // the fill has answered one of them. Requests ahead with the same key count as joiners unless
  // slot 4 already knows that its request hits. The one that was in slot 4 at the compare has
  // joined its entry since, and one that was in slot 1 counts only if it was not diverted.
  assign s1_request = stage_valid[1] && !stage_token[1];
  assign count_select = stage_match[1];
  assign s1_waiting = 3'(stage_equal[1][1] && stage_valid[2])
                    + 3'(stage_equal[1][2])
                    + 3'(stage_equal[1][3] && !s4_hit_ok);
  assign s1_full = 4'(match_count) + 4'(s1_waiting) >= 4'd4;
  assign divert = s1_request && !stage_null[1] && (s1_full || s1_held_key);

  // SLOT 0 FILL TOKEN
  logic [28:0] s0_tag;
  logic [6:0]  s0_set;
  logic        own_way0;
  logic        own_way1;
  logic        victim;
  logic [30:0] fill_way_word;
  logic [61:0] fill_word;
  logic        write_now;

  assign s0_tag = {s0_ctx, s0_index[31:7]};
  assign s0_set = s0_index[6:0];
  assign victim_high = s0_victim_high;
  assign victim_low = s0_victim_low;
  // The entry's copy took the tag write of the load edge to its set, so slot 0 takes that word too.
  // It is selected here from flops rather than at the end of the write's own cycle.
  assign s0_copy = s0_copy_stale ? last_word : s0_copy_read;

  always_ff @(posedge clk) begin
    if (write_now) begin
      last_word <= fill_word;
    end
  end

  assign own_way0 = s0_copy[28:0] == s0_tag;
  assign own_way1 = s0_copy[59:31] == s0_tag;

  // A refill of a descriptor whose tag is already in the set replaces that way, which keeps one line in one way.
  always_comb begin
    if (own_way0) begin
      victim = 1'b0;
    end else if (own_way1) begin
      victim = 1'b1;
    end else if (!victim_valid[0]) begin
      victim = 1'b0;
    end else if (!victim_valid[1]) begin
      victim = 1'b1;
    end else begin
      victim = victim_lru;
    end
  end

  assign fill_way_word = {s0_parity[1], s0_parity[0], s0_tag};
  assign fill_word = victim ? {fill_way_word, s0_copy[30:0]} : {s0_copy[61:31], fill_way_word};
  assign write_now = advance && s0_valid && s0_token && s0_write;

  assign write_ready = s0_valid && s0_token && s0_write;
  assign tag_write_word = fill_word;
  assign fill_clear = write_now;
  assign fill_clear_set = s0_set;
  assign fill_clear_way = victim;

  // CANCELLED VALID WRITES
  // A tag write at the edge of slot 3's valid-bit write needs no cancel, since the clear of the
  // victim wins over a set of the same way in the valid flops and in slot 2's copy of them.
  logic [2:1] cancel_now;

  always_comb begin
    for (int k = 1; k <= 2; k++) begin
      cancel_now[k] = write_now && stage_valid[k] && stage_token[k] && stage_wrote[k]
                   && stage_index[k][6:0] == s0_set && stage_way[k] == victim;
    end
  end

  // SLOT 2 HIT COMPARE
  logic [28:0] s2_tag;
  logic        s2_hit_way0;
  logic        s2_hit_way1;
  logic        s2_hit;
  logic        s2_way;

  assign s2_tag = {stage_ctx[2], stage_index[2][31:7]};
  assign s2_hit_way0 = s2_valid_bits[0] && stage_word[2][28:0] == s2_tag;
  assign s2_hit_way1 = s2_valid_bits[1] && stage_word[2][59:31] == s2_tag;
  assign s2_hit = stage_valid[2] && !stage_token[2] && !stage_null[2] && (s2_hit_way0 || s2_hit_way1);
  assign s2_way = !s2_hit_way0;

  // SLOT 3 FILL EVALUATION
  logic s3_token;
  logic s3_parity_ok;

  assign s3_token = stage_valid[3] && stage_token[3];
  assign slot3_pick = s3_pick;
  assign slot3_entry = stage_entry[3];
  assign slot3_done = advance && s3_token;
  assign slot3_write = stage_write[3];
  assign s3_parity_ok = (^data_rdata[127:0] == s3_parity[0]) && (^data_rdata[255:128] == s3_parity[1]);

  assign fill_set = advance && s3_token && stage_write[3] && stage_wrote[3] && slot3_final && slot3_good
                 && !stage_cancel[3];
  assign fill_set_set = stage_index[3][6:0];
  assign fill_set_way = stage_way[3];
  assign hit_touch = advance && s2_hit;
  assign hit_touch_set = stage_index[2][6:0];
  assign hit_touch_way = s2_way;

  // SLOT 4 ANSWER OR MISS
  assign s4_request = stage_valid[4] && !stage_token[4];
  assign s4_token = stage_valid[4] && stage_token[4];
  assign s4_hit_ok = s4_hit && s4_parity_ok;

  assign miss_ready = stage_valid[4] && s4_miss;
  assign miss_key = {stage_ctx[4], stage_index[4]};
  assign miss_id = stage_id[4];
  assign miss_match = stage_match[4];
  assign approach_match = approach_q;
  assign miss_word = stage_word[4];

  assign response_valid = (s4_request && (stage_null[4] || s4_hit_ok)) || (s4_token && s4_respond);
  assign response_null = s4_request ? stage_null[4] : !s4_good;
  assign response_id = s4_request ? stage_id[4] : s4_id;
  assign response_data = response_null ? '0 : s4_data;

  // MACRO PORTS
  // While the pipeline is frozen the waiting slot reads its macro again, since the output holds for one cycle only.
  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = s0_set;
    tag_wdata = {1'b0, fill_word[61:31], 1'b0, fill_word[30:0]};
    if (advance) begin
      tag_ce = write_now || s0_request;
      tag_we = write_now;
    end else begin
      tag_ce = stage_valid[1] && !stage_token[1] && !stage_null[1];
      tag_addr = stage_index[1][6:0];
    end
  end

  assign fill_read_select = s2_fill_select;
  assign fill_read_busy = stage_valid[2] && stage_token[2];

  always_comb begin
    data_ce = 1'b0;
    data_we = 1'b0;
    data_addr = {s2_way, stage_index[2][6:0]};
    data_wdata = fill_read_data;
    if (advance) begin
      if (stage_valid[2] && stage_token[2] && stage_wrote[2]) begin
        data_ce = 1'b1;
        data_we = 1'b1;
        data_addr = {stage_way[2], stage_index[2][6:0]};
      end else begin
        data_ce = s2_hit;
      end
    end else begin
      data_ce = s3_hit;
      data_addr = {stage_way[3], stage_index[3][6:0]};
    end
  end

  assign lookup_set = stage_index[1][6:0];

  // PLANNING
  logic [2:0] claims;
  logic       replay_cancel;
  logic       plan_replay;
  logic       room;

  always_comb begin
    claims = 3'(s0_request) + 3'(plan_valid && !plan_token);
    for (int k = 1; k <= 4; k++) begin
      claims = claims + 3'(stage_valid[k] && !stage_token[k] && !stage_null[k] && stage_match[k] == '0);
    end
  end

  // Every request in flight may still need a new entry, so each one keeps a free entry in reserve.
  // A request accepted at this edge counts too; it selects between two compares made without it,
  // so the core input reaches only the last gate.
  assign room = accept ? 6'(claims) + 6'(allocated) + 6'd1 < 6'(free_entries)
                       : 6'(claims) + 6'(allocated) < 6'(free_entries);
  // Replays follow one a cycle in ring order. A replay diverted again in slot 1 keeps the head, so
  // the replays behind it in slot 0 and in the plan are dropped and start again from the head.
  assign replay_cancel = advance && stage_valid[1] && s1_replay && divert;
  assign token_take = advance && token_valid;
  assign plan_replay = advance && !token_valid && |(held_valid & held_next & ~held_sent) && !replay_cancel && room;
  assign plan_pick = plan_pick_q;

  // The planned entry is encoded here from its one-hot register, off the token pick
  logic [SLOT_W-1:0] plan_entry;

  always_comb begin
    plan_entry = '0;
    for (int e = 0; e < N; e++) begin
      if (plan_pick_q[e]) begin
        plan_entry = plan_entry | SLOT_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (advance) begin
      plan_valid <= token_take || plan_replay;
    end
  end

  // Whether the planned token writes is known from the tracker's flops in the cycle after the
  // pick, and held here while the plan waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_fresh <= 1'b0;
    end else begin
      plan_fresh <= token_take;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_fresh) begin
      plan_write_q <= planned_write;
    end
  end

  assign plan_write = plan_fresh ? planned_write : plan_write_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      plan_token <= token_take;
      plan_pick_q <= token_pick;
    end
  end

  // HELD REQUEST RING
  assign held_push = advance && divert && !s1_replay;
  assign held_pop = advance && stage_valid[1] && s1_replay && !divert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_head <= HELD'(1);
      held_tail <= HELD'(1);
      held_next <= HELD'(1);
      held_sent <= '0;
    end else begin
      held_valid <= (held_valid & ~(held_pop ? held_head : '0)) | (held_push ? held_tail : '0);
      if (held_pop) begin
        held_head <= {held_head[HELD-2:0], held_head[HELD-1]};
      end
      if (held_push) begin
        held_tail <= {held_tail[HELD-2:0], held_tail[HELD-1]};
      end
      if (replay_cancel) begin
        held_next <= held_head;
        held_sent <= '0;
      end else begin
        if (plan_replay) begin
          held_next <= {held_next[HELD-2:0], held_next[HELD-1]};
        end
        held_sent <= (held_sent & ~(held_pop ? held_head : '0)) | (plan_replay ? held_next : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_replay) begin
      held_plan <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HELD; h++) begin
      if (advance && held_tail[h] && !held_valid[h]) begin
        held_ctx[h] <= stage_ctx[1];
        held_index[h] <= stage_index[1];
        held_id[h] <= stage_id[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!held_push || !(|(held_valid & held_tail)));   // the ring never overflows
    end
  end

  logic [CTX_W-1:0] replay_ctx;
  logic [31:0]      replay_index;
  logic [ID_W-1:0]  replay_id;

  always_comb begin
    replay_ctx = '0;
    replay_index = '0;
    replay_id = '0;
    for (int h = 0; h < HELD; h++) begin
      replay_ctx = replay_ctx | (held_ctx[h] & {CTX_W{held_plan[h]}});
      replay_index = replay_index | (held_index[h] & {32{held_plan[h]}});
      replay_id = replay_id | (held_id[h] & {ID_W{held_plan[h]}});
    end
  end

  // The tracker keeps its own copy of the slot-0 key for its 24 compares
  always_comb begin
    if (plan_valid && plan_token) begin
      match_key_next = plan_key;
    end else if (plan_valid) begin
      match_key_next = {replay_ctx, replay_index};
    end else begin
      match_key_next = core_req_data[35:0];
    end
  end

  // INPUT READY
  logic plan_after;
  logic held_after;

  assign plan_after = advance ? (token_take || plan_replay) : plan_valid;
  assign held_after = held_push || |(held_valid & ~(held_pop ? held_head : '0));
  assign ready = open && advance_next && !plan_after && !held_after && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req_ready_q <= 1'b0;
    end else begin
      core_req_ready_q <= ready;
    end
  end

  assign request_ready = core_req_ready_q;

  // SLOT 0 LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= (plan_valid && !(replay_cancel && !plan_token)) || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s0_token <= plan_valid && plan_token;
      s0_replay <= plan_valid && !plan_token;
      s0_write <= plan_write;
      s0_entry <= plan_entry;
      if (plan_valid && plan_token) begin
        s0_ctx <= plan_key[35:32];
        s0_index <= plan_key[31:0];
        s0_parity <= plan_parity;
        for (int h = 0; h < 16; h++) begin
          s0_victim_high[h] <= plan_key[6:3] == 4'(h);
        end
        for (int l = 0; l < 8; l++) begin
          s0_victim_low[l] <= plan_key[2:0] == 3'(l);
        end
        s0_copy_read <= plan_copy;
        s0_copy_stale <= write_now && plan_same_set;
      end else if (plan_valid) begin
        s0_ctx <= replay_ctx;
        s0_index <= replay_index;
        s0_id <= replay_id;
      end else begin
        s0_ctx <= core_req_data[35:32];
        s0_index <= core_req_data[31:0];
        s0_id <= core_req_data[63:48];
      end
    end
  end

  // SLOT VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else if (advance) begin
      stage_valid[1] <= s0_valid && !(replay_cancel && s0_replay);
      stage_valid[2] <= stage_valid[1] && !divert;
      for (int k = 3; k <= 4; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  // SLOT FIELDS
  logic stage_clk;

  dfu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_token[1] <= s0_token;
    stage_write[1] <= s0_write;
    stage_wrote[1] <= write_now;
    stage_cancel[1] <= 1'b0;
    stage_way[1] <= victim;
    stage_entry[1] <= s0_entry;
    stage_ctx[1] <= s0_ctx;
    stage_index[1] <= s0_index;
    stage_id[1] <= s0_id;
    stage_null[1] <= s0_null;
    stage_match[1] <= (match_vector | (s0_equal[4] ? miss_entry : '0)) & ~free_vector;
    stage_equal[1] <= s0_equal[3:1];
    s1_replay <= s0_replay;
    s1_held_key <= s0_held_key;
    for (int k = 2; k <= 3; k++) begin
      stage_cancel[k] <= stage_cancel[k-1] || cancel_now[k-1];
    end

    for (int k = 2; k <= 4; k++) begin
      stage_token[k] <= stage_token[k-1];
      stage_write[k] <= stage_write[k-1];
      stage_wrote[k] <= stage_wrote[k-1];
      stage_entry[k] <= stage_entry[k-1];
      stage_ctx[k] <= stage_ctx[k-1];
      stage_index[k] <= stage_index[k-1];
      stage_id[k] <= stage_id[k-1];
      stage_null[k] <= stage_null[k-1];
      stage_match[k] <= (stage_match[k-1] | (stage_equal[k-1][5-k] ? miss_entry : '0)) & ~free_vector;
      stage_equal[k] <= stage_equal[k-1];
    end

    // Slot 1 to 2: tag word and valid bits, with this edge's tag write and valid write folded in
    for (int w = 0; w < 2; w++) begin
      s2_valid_bits[w] <= lookup_valid[w];
      if (write_now && s0_set == stage_index[1][6:0] && victim == 1'(w)) begin
        s2_valid_bits[w] <= 1'b0;
      end else if (fill_set && fill_set_set == stage_index[1][6:0] && fill_set_way == 1'(w)) begin
        s2_valid_bits[w] <= 1'b1;
      end
    end
    if (write_now && s0_set == stage_index[1][6:0]) begin
      stage_word[2] <= fill_word;
    end else begin
      stage_word[2] <= {tag_rdata[62:32], tag_rdata[30:0]};
    end

    // Later slots keep their word current for the tracker's copy
    for (int k = 3; k <= 4; k++) begin
      if (write_now && s0_set == stage_index[k-1][6:0]) begin
        stage_word[k] <= fill_word;
      end else begin
        stage_word[k] <= stage_word[k-1];
      end
    end

    for (int e = 0; e < N; e++) begin
      s2_fill_select[e] <= stage_entry[1] == SLOT_W'(e);
    end

    // Slot 2 to 3
    s3_pick <= s2_fill_select;
    s3_hit <= s2_hit;
    stage_way[2] <= stage_way[1];
    stage_way[3] <= stage_token[2] ? stage_way[2] : s2_way;
    stage_way[4] <= stage_way[3];
    s3_parity <= s2_way ? stage_word[2][61:60] : stage_word[2][30:29];

    // Slot 3 to 4
    s4_hit <= s3_hit;
    s4_parity_ok <= s3_parity_ok;
    s4_miss <= !stage_token[3] && !stage_null[3] && !(s3_hit && s3_parity_ok);
    s4_respond <= slot3_respond;
    s4_good <= slot3_good;
    s4_id <= slot3_id;
  end

  // REQUESTS ABOUT TO JOIN
  // Registered as the requests move, so that the tracker plans their answers from flops. A request
  // right behind a writing token of its own entry is left out, since it cannot meet its bound. A
  // request diverted in slot 1 is counted for one cycle and costs at most a token.
  logic [N-1:0] write_ahead;
  logic         s1_joins;
  logic         s2_joins;
  logic         s3_joins;

  assign write_ahead = (stage_valid[2] && stage_token[2] && stage_write[2]) ? s2_fill_select : '0;
  assign s1_joins = stage_valid[1] && !stage_token[1] && !stage_null[1];
  assign s2_joins = stage_valid[2] && !stage_token[2] && !stage_null[2] && !s2_hit;
  assign s3_joins = stage_valid[3] && !stage_token[3] && !stage_null[3] && !s3_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      approach_q <= '0;
    end else if (advance) begin
      approach_q <= ((s1_joins ? stage_match[1] & ~write_ahead : '0)
                  | (s2_joins ? stage_match[2] : '0)
                  | (s3_joins ? stage_match[3] : '0)) & ~free_vector;
    end
  end

  // DATA REGISTERS
  logic fill_data_clk;
  logic data_clk;

  dfu_clock_gate u_fill_data_gate (
    .clk         (clk),
    .enable      (advance && stage_valid[2] && stage_token[2]),
    .test_enable (scan_en),
    .gated_clk   (fill_data_clk)
  );

  dfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance && (s3_hit || s3_token)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    s3_fill_data <= fill_read_data;
  end

  always_ff @(posedge data_clk) begin
    s4_data <= s3_token ? s3_fill_data : data_rdata;
  end

  assign idle = !core_req_ready_q && !plan_valid && !s0_valid && !stage_valid[1] && !stage_valid[2] && !stage_valid[3]
             && !stage_valid[4] && held_valid == '0;

endmodule
