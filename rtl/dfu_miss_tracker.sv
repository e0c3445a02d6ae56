// Miss tracker: merges misses on one descriptor, keeps each entry's tag-word copy and follows its fill to the responses.
module dfu_miss_tracker
  import dfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           advance_next,     // next value of the lookup pipeline's advance

  // CONTEXT TABLE
  input  logic [N_CTX-1:0][42:0]         heap_base,
  input  logic [N_CTX-1:0][KEY_W-1:0]    context_key,

  // MATCH FOR SLOT 0, COUNT FOR SLOT 1
  input  logic [35:0]                    match_key_next,   // loaded as slot 0 is
  output logic [TRACKER_DEPTH-1:0]       match_vector,
  input  logic [TRACKER_DEPTH-1:0]       count_select,     // slot 1's registered match
  output logic [2:0]                     match_count,      // requesters still waiting on it

  // MISS LEAVING SLOT 4
  input  logic                           miss_ready,       // slot 4 misses when it advances
  input  logic [35:0]                    miss_key,
  input  logic [ID_W-1:0]                miss_id,
  input  logic [TRACKER_DEPTH-1:0]       miss_match,
  input  logic [TRACKER_DEPTH-1:0]       approach_match,   // a request in slots 2 to 4 will join it, registered
  input  logic [61:0]                    miss_word,
  output logic [TRACKER_DEPTH-1:0]       miss_entry,
  output logic [TRACKER_DEPTH-1:0]       free_vector,
  output logic [4:0]                     free_entries,     // free after the frees of the last edge
  output logic                           allocated,        // an entry was allocated at the last edge
  output logic                           busy_any,

  // TAG WRITE
  input  logic                           write_ready,      // slot 0 writes its tag word when it advances
  input  logic [61:0]                    tag_write_word,

  // TOKEN PLANNING
  output logic                           token_valid,
  output logic [TRACKER_DEPTH-1:0]       token_pick,       // token_entry, one-hot
  output logic                           planned_write,    // the token planned at the last edge writes
  input  logic                           token_take,       // strobe, the token is planned at this edge
  input  logic [TRACKER_DEPTH-1:0]       plan_pick,        // entry of the planned token, one-hot
  output logic [35:0]                    plan_key,
  output logic [61:0]                    plan_copy,
  output logic [1:0]                     plan_parity,
  output logic                           plan_same_set,    // the planned entry's set is slot 0's

  // TOKEN IN SLOT 3
  input  logic [TRACKER_DEPTH-1:0]       slot2_pick,       // entry of the token in slot 2, one-hot
  input  logic [TRACKER_DEPTH-1:0]       slot3_pick,       // entry of the token in slot 3, one-hot
  input  logic [SLOT_W-1:0]              slot3_entry,      // the same entry, encoded
  input  logic                           slot3_done,       // strobe, the token enters slot 4
  input  logic                           slot3_write,
  output logic                           slot3_final,
  output logic                           slot3_good,
  output logic                           slot3_respond,
  output logic [ID_W-1:0]                slot3_id,         // requester that slot 3 answers

  // R BEAT
  input  logic                           fill_valid,
  input  logic [SLOT_W-1:0]              fill_slot,
  output logic [TRACKER_DEPTH-1:0]       fill_write,       // the staged beat's slot, written at this edge
  output logic                           fill_landed,      // a beat was taken at the last edge
  output logic [N_CTX-1:0]               check_ctx,        // context of that beat's entry, one-hot
  input  logic                           check_valid,
  input  logic [SLOT_W-1:0]              check_slot,
  input  logic                           check_null,
  input  logic [1:0]                     check_parity,
  input  logic [PAGE_W-1:0]              check_page,

  // DESCRIPTOR READ
  output logic                           fetch_valid,
  input  logic                           fetch_ready,
  output logic [ADDR_W-1:0]              fetch_addr,
  output logic [SLOT_W-1:0]              fetch_slot,

  // TAG LOOKUP
  output logic                           tagq_valid,
  input  logic                           tagq_ready,
  output logic [PAGE_W-1:0]              tagq_page,
  output logic [SLOT_W-1:0]              tagq_slot,
  output logic                           tagq_resend,
  output logic [1:0]                     tagq_extra,       // requesters after the first, at the send
  input  logic                           resend_hold,      // a fill slot is in slot 2
  output logic [TRACKER_DEPTH-1:0]       page_select,
  input  logic [PAGE_W-1:0]              page_data,
  output logic [TRACKER_DEPTH-1:0]       line_select,      // entry answered at the last edge
  input  logic [TRACKER_DEPTH-1:0]       same_line,        // entries on its tag line

  // TAG RESULT
  input  logic [1:0]                     tagr_valid,
  input  logic [2*SLOT_W-1:0]            tagr_slot,
  input  logic [3:0]                     tagr_status,
  input  logic [2*KEY_W-1:0]             tagr_tag,
  input  logic [1:0]                     tagr_room,
  input  logic [1:0]                     tagr_notice,      // the result follows at the next edge or later
  input  logic [2*SLOT_W-1:0]            tagr_notice_slot,

  // JOIN REPORT
  output logic                           tagu_valid,
  output logic [SLOT_W-1:0]              tagu_slot,
  output logic [1:0]                     tagu_extra,       // requesters after the first, with the join
  output logic                           tagu_bank
);

  localparam int N = TRACKER_DEPTH;

  // The lookup pipeline's advance flop, repeated near the entries
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  function automatic logic [N-1:0] lowest(input logic [N-1:0] request);
    lowest = request & (~request + N'(1));
  endfunction

  // Round-robin pick from a registered mask of the entries above the last pick. The requests
  // above it stand below the others in a vector of twice the width, so that one carry chain gives
  // the pick, in the low half of the result, and the entries above it, the next mask, in the high.
  function automatic logic [2*N-1:0] rotate(input logic [N-1:0] request, input logic [N-1:0] after);
    logic [2*N-1:0] both;
    logic [2*N-1:0] negated;
    logic [2*N-1:0] first;
    logic [2*N-1:0] beyond;

    both = {request, request & after};
    negated = ~both + (2*N)'(1);
    first = both & negated;
    beyond = (both | negated) & ~first;
    rotate = {|(request & after) ? beyond[N-1:0] : beyond[2*N-1:N], first[2*N-1:N] | first[N-1:0]};
  endfunction

  function automatic logic [N-1:0] decode(input logic [SLOT_W-1:0] entry);
    decode = '0;
    for (int e = 0; e < N; e++) begin
      decode[e] = entry == SLOT_W'(e);
    end
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [N-1:0] one_hot);
    encode = '0;
    for (int e = 0; e < N; e++) begin
      if (one_hot[e]) begin
        encode = encode | SLOT_W'(e);
      end
    end
  endfunction

  // ENTRY STATE
  logic [N-1:0]                busy;
  logic [N-1:0]                fetch_pending;
  logic [N-1:0]                issued;
  logic [N-1:0]                arrived;
  logic [N-1:0]                fill_null;
  logic [N-1:0]                first_pending;
  logic [N-1:0]                look_pending;
  logic [N-1:0]                look_resend;
  logic [N-1:0]                result_final;
  logic [N-1:0]                result_good;
  logic [N-1:0]                settled;
  logic [N-1:0]                queued;           // waited in the bank's miss queue for its tag line
  logic [N-1:0]                noticed;          // its answer from the bank is on its way
  logic [N-1:0]                landed;           // R beat taken at the last edge
  logic [N-1:0]                write_out;
  logic [N-1:0]                bank;
  logic [N-1:0][2:0]           count;
  logic [N-1:0][2:0]           answered;
  logic [N-1:0][2:0]           tokens_out;
  logic [N-1:0][1:0]           parity;
  logic [35:0]                 key [N];
  logic [KEY_W-1:0]            key_id [N];       // the context's key ID, fixed while the entry is busy
  logic [N_CTX-1:0]            key_ctx [N];      // the key's context, one-hot
  logic [ID_W-1:0]             requester [N][4];
  logic [61:0]                 copy [N];

  // Requesters sit in a ring of four slots: the count of joins and of answers run modulo 8,
  // and at most four requesters wait at any time. Their difference is kept in flops of its own,
  // so that the match count and the lookup's requesters start from flops.
  logic [N-1:0][2:0] waiting;

  // Waiting requesters less the tokens out, kept as a signed count of its own so that the token
  // pick compares a flop with a constant. A write token can take it below zero.
  logic [N-1:0][3:0] unplanned;

  // MATCH
  // The slot-0 key is registered here beside its compares, apart from the lookup's own copy.
  logic [35:0] match_key;

  always_ff @(posedge clk) begin
    if (advance) begin
      match_key <= match_key_next;
    end
  end

  // Strobes of the lookup pipeline, gated by the advance flop kept here
  logic       miss_valid;
  logic       tag_write;
  logic [6:0] tag_write_set;

  assign miss_valid = advance && miss_ready;
  assign tag_write = advance && write_ready;
  assign tag_write_set = match_key[6:0];

  always_comb begin
    match_vector = '0;
    match_count = '0;
    for (int e = 0; e < N; e++) begin
      match_vector[e] = busy[e] && key[e] == match_key;
      match_count = match_count | (waiting[e] & {3{count_select[e]}});
    end
  end

  // JOIN OR ALLOCATE
  logic [N-1:0] join_entry;
  logic [N-1:0] alloc_entry;
  logic         joining;

  assign joining = |miss_match;
  assign join_entry = miss_valid ? miss_match : '0;
  assign alloc_entry = (miss_valid && !joining) ? lowest(~busy) : '0;
  assign miss_entry = join_entry | alloc_entry;

  // COPY BUS
  // Every entry loads its tag-word copy from one bus. A tag write takes the bus, and a new
  // entry of another set waits in a parking register that drops when its set is written,
  // since the entry then takes the written word itself. Each slot makes at most one bus
  // event, at edge +1 for a tag write or +5 for an allocation, so four registers suffice.
  localparam int PARK = 4;

  logic [PARK-1:0]              park_valid;
  logic [PARK-1:0][N-1:0]       park_entry;
  logic [PARK-1:0][6:0]         park_set;
  logic [PARK-1:0][61:0]        park_word;
  logic [PARK-1:0]              park_pop;
  logic [PARK-1:0]              park_push;
  logic                         allocating;
  logic                         park_new;
  logic [61:0]                  queued_word;
  logic [61:0]                  bus_word;
  logic [N-1:0]                 bus_load;
  logic [N-1:0]                 copy_ready;

  // A miss always finds a free entry, so an allocation is known without the free-entry pick.
  assign allocating = miss_valid && !joining;
  assign park_pop = tag_write ? '0 : (park_valid & (~park_valid + PARK'(1)));
  assign park_new = allocating && (tag_write ? tag_write_set != miss_key[6:0] : |park_valid);

  // The tag write's word, which depends on the victim late in the cycle, passes one multiplexer
  // to the copies, and a parked word never takes the bus while a tag write does.
  always_comb begin
    logic [PARK-1:0] park_free;

    park_free = ~park_valid | park_pop;
    park_push = park_new ? (park_free & (~park_free + PARK'(1))) : '0;
    queued_word = miss_word;
    bus_load = (allocating && !park_new) ? alloc_entry : '0;
    for (int p = 0; p < PARK; p++) begin
      if (park_pop[p]) begin
        queued_word = park_word[p];
        bus_load = park_entry[p];
      end
    end
    bus_word = tag_write ? tag_write_word : queued_word;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_entry[e]) begin
        copy_ready[e] <= !park_new;
      end else if (bus_load[e] || (tag_write && key[e][6:0] == tag_write_set)) begin
        copy_ready[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARK; p++) begin
      if (!rst_n) begin
        park_valid[p] <= 1'b0;
      end else if (park_push[p]) begin
        park_valid[p] <= 1'b1;
      end else if (park_pop[p] || (tag_write && park_set[p] == tag_write_set)) begin
        park_valid[p] <= 1'b0;
      end
    end
  end

  for (genvar p = 0; p < PARK; p++) begin : g_park
    logic              park_clk;
    logic [N-1:0]      entry_q;
    logic [6:0]        set_q;
    logic [61:0]       word_q;

    dfu_clock_gate u_park_gate (
      .clk         (clk),
      .enable      (park_push[p]),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      entry_q <= alloc_entry;
      set_q <= miss_key[6:0];
      word_q <= miss_word;
    end

    assign park_entry[p] = entry_q;
    assign park_set[p] = set_q;
    assign park_word[p] = word_q;
  end

  // TAG RESULT REGISTER
  // The answered entry is registered one-hot, which costs one decode gate at the input and takes
  // the decode out of the token pick. The entry of a final result is registered apart, so that
  // the pick reads it from a flop of each entry rather than through the fanout of the status flop.
  logic [N-1:0]            result_hit [2];
  logic [N-1:0]            final_hit [2];    // result_hit of a hit or an error
  logic [1:0]              result_valid;
  logic [1:0][SLOT_W-1:0]  result_slot;
  logic [1:0][1:0]         result_status;
  logic [1:0]              status_final;     // hit or error
  logic [1:0]              tagr_final;
  logic [1:0][KEY_W-1:0]   result_tag;
  logic [1:0]              room;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tagr_final[b] = tagr_status[2*b +: 2] == TAG_HIT || tagr_status[2*b +: 2] == TAG_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit[0] <= '0;
      result_hit[1] <= '0;
      final_hit[0] <= '0;
      final_hit[1] <= '0;
      result_valid <= '0;
      room <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        result_hit[b] <= tagr_valid[b] ? decode(tagr_slot[SLOT_W*b +: SLOT_W]) : '0;
        final_hit[b] <= (tagr_valid[b] && tagr_final[b]) ? decode(tagr_slot[SLOT_W*b +: SLOT_W]) : '0;
      end
      result_valid <= tagr_valid;
      room <= tagr_room;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      result_slot[b] <= tagr_slot[SLOT_W*b +: SLOT_W];
      result_status[b] <= tagr_status[2*b +: 2];
      status_final[b] <= tagr_final[b];
      result_tag[b] <= tagr_tag[KEY_W*b +: KEY_W];
    end
  end

  // A result is final on hit or error, and good when the region tag equals the context's key ID.
  // An entry has arrived only while it is busy, so arrived alone qualifies it.
  logic [1:0]        lane_final;
  logic [1:0]        lane_good;
  logic [1:0]        lane_retry;
  logic [1:0]        lane_queued;
  logic [N-1:0]      lane_entry [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [KEY_W-1:0] lane_key;

      lane_key = '0;
      for (int e = 0; e < N; e++) begin
        lane_entry[b][e] = result_hit[b][e] && arrived[e];
        lane_key = lane_key | (key_id[e] & {KEY_W{result_hit[b][e]}});
      end
      lane_final[b] = status_final[b];
      lane_good[b] = result_status[b] == TAG_HIT && result_tag[b] == lane_key;
      lane_retry[b] = result_status[b] == TAG_RETRY;
      lane_queued[b] = result_status[b] == TAG_MISS;
    end
  end

  // NOTICE
  // The bank announces an answer a cycle before its result. Both lanes are decoded into one
  // register, as the results are, and the flag that the entry keeps follows an edge later.
  logic [N-1:0] notice_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_hit <= '0;
    end else begin
      notice_hit <= (tagr_notice[0] ? decode(tagr_notice_slot[0 +: SLOT_W]) : '0)
                  | (tagr_notice[1] ? decode(tagr_notice_slot[SLOT_W +: SLOT_W]) : '0);
    end
  end

  // TOKEN CANDIDATES
  logic [N-1:0] now_final;
  logic [N-1:0] now_good;
  logic [N-1:0] answer_known;
  logic [N-1:0] open_answers;
  logic [N-1:0] want_write;
  logic [N-1:0] want_response;
  logic [N-1:0] wanting;
  logic [N-1:0] first_pick;
  logic [N-1:0] more_pick;

  // A picked token changes its entry's state one edge later, from the planned registers below, so
  // that the pick ends in flops. Until then the planned entry is counted here. Each entry has its
  // own planned flops, so that no single flop fans out to every entry.
  logic [N-1:0] planned;              // picked at the last edge
  logic [N-1:0] planned_first;        // picked as its first slot
  logic [N-1:0] planned_writes;       // picked as a first slot or while its entry wanted a write
  logic [N-1:0] first_open;           // first_pending less a planned first slot
  logic [N-1:0] write_busy;           // write_out or a planned write

  // An entry that a request in slots 2 to 4 is about to join plans one answer ahead, which the join
  // fills, so that a request accepted just after its descriptor's beat meets its bound. A settled
  // entry plans none, which also keeps a token off an entry that is being freed.
  logic [N-1:0] approaching;

  assign approaching = approach_match & ~settled;
  assign planned_write = |planned_writes;
  assign first_open = first_pending & ~planned_first;
  assign write_busy = write_out | planned_writes;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      now_final[e] = arrived[e] && (final_hit[0][e] || final_hit[1][e]);
      now_good[e] = (lane_entry[0][e] && lane_good[0]) || (lane_entry[1][e] && lane_good[1]);
      answer_known[e] = result_final[e] || now_final[e] || noticed[e] || notice_hit[e];
      open_answers[e] = (planned[e] && !approaching[e] && $signed(unplanned[e]) > 4'sd1)
                     || (planned[e] == approaching[e] && $signed(unplanned[e]) > 4'sd0)
                     || (!planned[e] && approaching[e] && $signed(unplanned[e]) > -4'sd1);
      want_write[e] = arrived[e] && !first_open[e] && !settled[e] && !write_busy[e] && answer_known[e];
      want_response[e] = arrived[e] && !first_open[e] && open_answers[e]
                      && (fill_null[e] || write_busy[e] || answer_known[e]);
    end
    wanting = want_write | want_response;
  end

  // ANSWER ORDER
  // Responses leave in the order of their bounds, and of their ranks where bounds are equal. The
  // first response of a fill is bound 11 edges after it lands when its own beat completes it, and
  // 11 edges after its first notice when a tag line completes it, and each further requester of
  // its entry one edge later at the next rank. An entry takes its place when it lands and again at
  // its first notice, and each token planned for it moves it to its next response. A direct result
  // keeps the place of the landing, except for a resent lookup, whose fill has no bound and is
  // placed anew. Bit (i, j) of the upper triangle records that entry i comes before j.
  //
  // Each entry counts the cycles since it was placed less its tokens (late), so that of two
  // entries the later count is due first, and the rank of its next response. Only the pairs of the
  // last token's entry and of a placed entry change, and each is judged from flops. An entry
  // placed in this cycle is due after every other response except one of that same bound and a
  // later rank, and of entries placed together a landing or result goes ahead of a notice.
  localparam logic [3:0] LATE_MAX = 4'd15;

  logic [N-1:0] earlier [N];
  logic [N-1:0] ahead [N];            // the order that the pick sees
  logic [N-1:0] prior [N];            // the same order over every pair, i before j
  logic [N-1:0] placed;               // placed in this cycle
  logic [N-1:0] placed_result;
  logic [N-1:0][3:0] late;            // before the last token
  logic [N-1:0][1:0] rank;            // before the last token
  logic [3:0]   token_late;           // the last token's entry
  logic [1:0]   token_rank;
  logic [N-1:0] stays;                // the last token's entry is still due before this one
  logic [N-1:0] ties_later;           // due with a placement of this cycle, at a later rank
  logic [N-1:0] more_oldest;

  always_comb begin
    token_late = '0;
    token_rank = '0;
    for (int e = 0; e < N; e++) begin
      placed_result[e] = ((final_hit[0][e] || final_hit[1][e]) && !noticed[e] && look_resend[e]) || landed[e];
      placed[e] = placed_result[e] || (notice_hit[e] && !noticed[e]);
      token_late = token_late | (late[e] & {4{planned[e]}});
      token_rank = token_rank | (rank[e] & {2{planned[e]}});
    end
    for (int e = 0; e < N; e++) begin
      stays[e] = {1'b0, token_late} > {1'b0, late[e]} + 5'd1
              || ({1'b0, token_late} == {1'b0, late[e]} + 5'd1 && token_rank < rank[e]);
      ties_later[e] = planned[e] && late[e] == 4'd0;
    end
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        ahead[i][j] = 1'b0;
        if (j > i) begin
          if (placed[i] && placed[j]) begin
            ahead[i][j] = !placed_result[i] || placed_result[j];
          end else if (placed[i]) begin
            ahead[i][j] = ties_later[j];
          end else if (placed[j]) begin
            ahead[i][j] = !ties_later[i];
          end else if (planned[i]) begin
            ahead[i][j] = stays[j];
          end else if (planned[j]) begin
            ahead[i][j] = !stays[i];
          end else begin
            ahead[i][j] = earlier[i][j];
          end
        end
      end
    end
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        prior[i][j] = i < j ? ahead[i][j] : (i > j && !ahead[j][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (j > i) begin
          earlier[i][j] <= (alloc_entry[i] || alloc_entry[j]) ? alloc_entry[j] : ahead[i][j];
        end
      end
    end
  end

  // A token holds its entry's count, as it moves the entry on by one cycle as time does
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n || alloc_entry[e] || placed[e]) begin
        late[e] <= '0;
        rank[e] <= '0;
      end else if (planned[e]) begin
        rank[e] <= rank[e] + 2'(rank[e] != 2'd3);
      end else begin
        late[e] <= late[e] + 4'(late[e] != LATE_MAX);
      end
    end
  end

  // An entry whose lookup was sent again has no bound, so it waits while any other entry wants a
  // token. The oldest is taken over every candidate in an order that puts the resent entries
  // behind the others, which picks the same entry as a pick among the bounded ones alone and keeps
  // the test for any bounded entry off the order.
  //
  // Once a resent entry has wanted a token for RESENT_WAIT cycles in a row, every resent entry
  // takes its place in the order by its result, as a bounded one does, so that a steady stream of
  // bounded fills cannot hold it back for ever. The order reads its own flops (resent_last), which
  // keeps the pick as deep as before.
  localparam logic [5:0] RESENT_WAIT = 6'd47;

  logic [N-1:0] resent_last;        // a resent entry still behind the bounded ones
  logic         resent_wants;
  logic [5:0]   resent_waited;
  logic         resent_release;

  assign resent_release = resent_wants && resent_waited == RESENT_WAIT;

  always_ff @(posedge clk) begin
    resent_wants <= |(wanting & resent_last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !resent_wants || resent_release) begin
      resent_waited <= '0;
    end else begin
      resent_waited <= resent_waited + 6'd1;
    end
  end

  // DISPLACED NOTICE
  // A token planned before its entry's answer is known can take the cycle of another entry's
  // first notice. The announced fill then goes ahead of the order in the next cycle, since the
  // line's next waiter in another partition is planned from its own notice and would otherwise
  // leave first. Not so while the token's entry still has a response to plan, or had a token at
  // the edge before as well, since the lane then serves that entry's responses, whose bounds are no
  // later. The token of the last edge is judged from flops of that edge, so that nothing here waits
  // for the pick.
  logic [N-1:0] unknown_before;     // arrived, not null and no answer known, at the last edge
  logic [N-1:0] again_before;       // planned at the last edge, not as a first slot
  logic [N-1:0] notice_before;      // lowest first notice at the last edge
  logic         unknown_planned;    // the token planned at the last edge had no known answer
  logic         displaced;          // that notice's fill wants a response and the token's entry none

  always_ff @(posedge clk) begin
    unknown_before <= arrived & ~fill_null & ~answer_known;
    again_before <= planned & ~planned_first;
  end

  // With no first slot planned at the last edge, an entry wants a response as below, which leaves
  // the planned first-slot flops out of this test.
  logic [N-1:0] response_open;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      response_open[e] = arrived[e] && !first_pending[e] && open_answers[e] && !look_resend[e]
                      && (fill_null[e] || write_busy[e] || answer_known[e]);
    end
  end

  assign unknown_planned = |(planned & unknown_before & ~again_before) && !(|planned_first);
  assign displaced = unknown_planned && |(notice_before & response_open) && !(|(planned & response_open));

  // TOKEN PICK
  // Open first slots and wanting entries are taken in one answer order, so a first slot waits
  // only for responses due before it. A resent entry's first slot keeps the place of its landing.
  // The order is total over the candidates, so at most one is the oldest and no priority pick is
  // needed.
  logic [N-1:0] candidate;
  logic [N-1:0] order_last;         // resent entries behind the bounded ones

  assign candidate = wanting | first_open;
  assign order_last = resent_last & ~first_open;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      more_oldest[j] = candidate[j];
      for (int i = 0; i < N; i++) begin
        if (i != j && candidate[i] && (order_last[i] == order_last[j] ? prior[i][j] : !order_last[i])) begin
          more_oldest[j] = 1'b0;
        end
      end
    end
    more_pick = displaced ? notice_before : more_oldest;
  end

  assign first_pick = more_pick & first_open;
  assign token_valid = |candidate;
  assign token_pick = more_pick;

  // Every pick is empty while no token is valid, so the planned flops load on the advance flop kept
  // here, which equals the lookup's. The lookup's token_take, which waits for the valid flag, then
  // reaches none of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planned <= '0;
      planned_first <= '0;
      planned_writes <= '0;
    end else if (advance) begin
      planned <= token_pick;
      planned_first <= first_pick;
      planned_writes <= more_pick & (first_open | want_write);
    end else begin
      planned <= '0;
      planned_first <= '0;
      planned_writes <= '0;
    end
  end

  // ANSWER HOLD
  // A token planned before its tag result may still answer in slot 3 from the result of that very
  // cycle. When the answer of another entry on its tag line, with a final result or a notice, is
  // planned behind it, its own result comes later, so the tokens then in flight only write and give
  // their answers back, and the entry answers again behind. A null fill sent no lookup and waits
  // for no result, although its base may lie on the line, so it is never held.
  logic [N-1:0][2:0] hold_count;
  logic [N-1:0]      answer_hold;
  logic              answer_behind;
  logic [N-1:0]      answer_direct;   // final result from the bank's pipeline
  logic [N-1:0]      line_answer;     // noticed since its allocation

  // Only an answer released by a tag line's beat holds the others, since a lookup that hit a
  // cached line completes with its own descriptor beat and leaves in a group of its own. Every
  // noticed answer was released by a beat.
  assign answer_behind = |(planned & ~planned_first & ((result_final & queued) | noticed));
  assign line_select = planned;

  // A lookup answered from the directory or the line buffer is a tag hit and leaves in a group of
  // its own, so a final result that no notice announced drops the hold and its token answers. A
  // notice clears its flag when a token leaves before the result, so the entry keeps a flag of its
  // own for it here.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_entry[e]) begin
        line_answer[e] <= 1'b0;
      end else if (notice_hit[e]) begin
        line_answer[e] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      answer_direct[e] = now_final[e] && !line_answer[e] && !notice_hit[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n || alloc_entry[e] || answer_direct[e]) begin
        hold_count[e] <= '0;
      end else if (answer_behind && same_line[e] && !planned[e] && tokens_out[e] != 3'd0 && !result_final[e]
                   && !noticed[e] && !fill_null[e]) begin
        hold_count[e] <= tokens_out[e] - 3'(slot3_done && slot3_pick[e]);
      end else if (slot3_done && slot3_pick[e] && answer_hold[e]) begin
        hold_count[e] <= hold_count[e] - 3'd1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      answer_hold[e] = hold_count[e] != 3'd0;
    end
  end

  // NOTICE HOLD
  // The tokens that an entry has in flight at its first notice were planned before it. One of them
  // could meet the result and answer ahead of an earlier waiter of the line in another partition,
  // which plans from its own notice, so they only write and the entry answers again from the notice.
  // The count is kept apart from the answer hold, whose load is the tracker's longest path.
  logic [N-1:0][2:0] notice_count;
  logic [N-1:0]      notice_hold;
  logic [N-1:0]      first_notice;

  assign first_notice = notice_hit & ~line_answer;

  always_ff @(posedge clk) begin
    notice_before <= lowest(first_notice);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n || alloc_entry[e]) begin
        notice_count[e] <= '0;
      end else if (first_notice[e]) begin
        notice_count[e] <= tokens_out[e] - 3'(slot3_done && slot3_pick[e]);
      end else if (slot3_done && slot3_pick[e] && notice_hold[e]) begin
        notice_count[e] <= notice_count[e] - 3'd1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      notice_hold[e] = notice_count[e] != 3'd0;
    end
  end

  // TOKEN READS
  // Entry reads are AND-OR multiplexers on a one-hot or decoded entry number. The planned token
  // reads its key and tag-word copy here, so that the copy is registered into slot 0.
  logic                slot3_null;
  logic                slot3_result_final;
  logic                slot3_result_good;
  logic [2:0]          slot3_answered;
  logic [2:0]          slot3_count;
  logic [3:0][ID_W-1:0] slot3_ids;


  // The key read has its own copy of the planned entry, loaded as the lookup's is, so that the
  // copy read and the key read share no select.
  logic [N-1:0] plan_key_pick;

  always_ff @(posedge clk) begin
    if (advance) begin
      plan_key_pick <= token_pick;
    end
  end

  always_comb begin
    plan_key = '0;
    plan_copy = '0;
    plan_parity = '0;
    plan_same_set = 1'b0;
    slot3_answered = '0;
    slot3_count = '0;
    slot3_ids = '0;
    for (int e = 0; e < N; e++) begin
      plan_key = plan_key | (key[e] & {36{plan_key_pick[e]}});
      plan_copy = plan_copy | (copy[e] & {62{plan_pick[e]}});
      plan_parity = plan_parity | (parity[e] & {2{plan_pick[e]}});
      plan_same_set = plan_same_set | (plan_key_pick[e] && key[e][6:0] == tag_write_set);
      slot3_answered = slot3_answered | (answered[e] & {3{slot3_pick[e]}});
      slot3_count = slot3_count | (count[e] & {3{slot3_pick[e]}});
      for (int r = 0; r < 4; r++) begin
        slot3_ids[r] = slot3_ids[r] | (requester[e][r] & {ID_W{slot3_pick[e]}});
      end
    end
  end

  // The requester is read in slot 3 and registered with the token, since a join never writes the
  // ring place that is being answered.
  assign slot3_id = slot3_ids[slot3_answered[1:0]];

  // The result that reaches the partition in this very cycle is taken from the result register.
  // Its entry is compared encoded, and the key ID of the token in slot 3 is registered as the
  // token enters, so that the valid-bit write starts from flops. The key ID of a busy entry
  // never changes.
  logic [KEY_W-1:0] slot2_key_id;
  logic [KEY_W-1:0] slot3_key_id;
  logic             slot3_bypass_final;
  logic             slot3_bypass_good;

  always_comb begin
    slot2_key_id = '0;
    for (int e = 0; e < N; e++) begin
      slot2_key_id = slot2_key_id | (key_id[e] & {KEY_W{slot2_pick[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot3_key_id <= slot2_key_id;
    end
  end

  always_comb begin
    slot3_bypass_final = 1'b0;
    slot3_bypass_good = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (result_valid[b] && result_slot[b] == slot3_entry && lane_final[b]) begin
        slot3_bypass_final = 1'b1;
        slot3_bypass_good = result_status[b] == TAG_HIT && result_tag[b] == slot3_key_id;
      end
    end
  end

  // The null flag and the final result of the token entering slot 3 are registered from slot 2,
  // and those of a token held in slot 3 are registered again, with the result of this cycle in
  // both, so that the valid-bit write starts from flops.
  logic next2_null;
  logic next2_final;
  logic next2_good;
  logic next3_null;
  logic next3_final;
  logic next3_good;

  always_comb begin
    next2_null = 1'b0;
    next2_final = 1'b0;
    next2_good = 1'b0;
    next3_null = 1'b0;
    next3_final = 1'b0;
    next3_good = 1'b0;
    for (int e = 0; e < N; e++) begin
      next2_null = next2_null | (fill_null[e] && slot2_pick[e]);
      next2_final = next2_final | ((result_final[e] || now_final[e]) && slot2_pick[e]);
      next2_good = next2_good | ((result_final[e] ? result_good[e] : now_good[e]) && slot2_pick[e]);
      next3_null = next3_null | (fill_null[e] && slot3_pick[e]);
      next3_final = next3_final | ((result_final[e] || now_final[e]) && slot3_pick[e]);
      next3_good = next3_good | ((result_final[e] ? result_good[e] : now_good[e]) && slot3_pick[e]);
    end
  end

  always_ff @(posedge clk) begin
    slot3_null <= advance ? next2_null : next3_null;
    slot3_result_final <= advance ? next2_final : next3_final;
    slot3_result_good <= advance ? next2_good : next3_good;
  end

  assign slot3_final = slot3_null || slot3_result_final || slot3_bypass_final;
  assign slot3_good = !slot3_null && (slot3_result_final ? slot3_result_good : slot3_bypass_good);
  assign slot3_respond = slot3_final && slot3_answered != slot3_count
                       && !(|(((answer_hold & ~answer_direct) | notice_hold) & slot3_pick));

  // R BEAT
  // Each entry decodes the beat's slot for itself into the landing flops, which then write the
  // staged beat into its fill slot and select its context. An entry that has just landed is not
  // expecting any more, so that a stray beat on its ID in the next cycle is dropped.
  logic [N-1:0] expecting;
  logic [N-1:0] fill_landing;

  assign expecting = busy & issued & ~arrived & ~landed;
  assign fill_landing = fill_valid ? (decode(fill_slot) & expecting) : '0;
  assign fill_write = landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
    end else begin
      landed <= fill_landing;
    end
  end

  assign fill_landed = |landed;

  always_comb begin
    check_ctx = '0;
    for (int e = 0; e < N; e++) begin
      for (int c = 0; c < N_CTX; c++) begin
        check_ctx[c] = check_ctx[c] | (landed[e] && key_ctx[e][c]);
      end
    end
  end

  // DESCRIPTOR READ
  // A read is picked, then its key and heap base are read, then the base is added, each in its own
  // cycle. It goes to the output register, or to a skid register while the output waits, so
  // fetch_ready drives only the output's load and the transfer flop.
  logic                fetch_out_valid;
  logic                fetch_skid_valid;
  logic [42:0]         fetch_skid_addr;      // granule of 32 bytes
  logic [SLOT_W-1:0]   fetch_skid_slot;
  logic                fetch_free;
  logic [42:0]         fetch_next_addr;
  logic                fetch_pick_valid;
  logic [N-1:0]        fetch_pick_select;
  logic [SLOT_W-1:0]   fetch_pick_entry;
  logic                fetch_pick_load;
  logic [N-1:0]        fetch_pick;
  logic                fetch_key_valid;
  logic [31:0]         fetch_index;
  logic [SLOT_W-1:0]   fetch_key_entry;
  logic                fetch_key_load;
  logic                fetch_move;
  logic [35:0]         fetch_key;
  logic [42:0]         fetch_heap_base;
  logic [42:0]         fetch_base_q;
  logic                fetch_done;
  logic [SLOT_W-1:0]   fetch_done_slot;

  assign fetch_free = !fetch_out_valid || fetch_ready;
  assign fetch_move = fetch_key_valid && !fetch_skid_valid;
  assign fetch_key_load = !fetch_key_valid || fetch_move;
  assign fetch_pick_load = !fetch_pick_valid || fetch_key_load;
  // An entry reads its descriptor only once its tag-word copy is loaded. The reads go round robin,
  // because a freed low entry is allocated again at once and a fixed priority starves the high ones
  // while the AR channel is busy.
  logic [N-1:0] fetch_want;
  logic [N-1:0] fetch_after;
  logic [N-1:0] fetch_next;
  logic [N-1:0] fetch_next_after;

  assign fetch_want = fetch_pending & copy_ready;
  assign fetch_pick = fetch_pick_load ? fetch_next : '0;

  assign {fetch_next_after, fetch_next} = rotate(fetch_want, fetch_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_after <= '0;
    end else if (fetch_pick_load && |fetch_want) begin
      fetch_after <= fetch_next_after;
    end
  end

  // The heap base is selected by the entries' decoded contexts rather than by the key's context
  // field, which saves the decode after the entry read. With no entry picked the key reads as zero,
  // so context 0 is selected then.
  logic [N_CTX-1:0] fetch_ctx;

  always_comb begin
    fetch_key = '0;
    fetch_ctx = '0;
    fetch_ctx[0] = !(|fetch_pick_select);
    for (int e = 0; e < N; e++) begin
      fetch_key = fetch_key | (key[e] & {36{fetch_pick_select[e]}});
      fetch_ctx = fetch_ctx | (key_ctx[e] & {N_CTX{fetch_pick_select[e]}});
    end
  end

  always_comb begin
    fetch_heap_base = '0;
    for (int c = 0; c < N_CTX; c++) begin
      fetch_heap_base = fetch_heap_base | (heap_base[c] & {43{fetch_ctx[c]}});
    end
  end

  assign fetch_next_addr = fetch_base_q + 43'(fetch_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pick_valid <= 1'b0;
      fetch_key_valid <= 1'b0;
      fetch_out_valid <= 1'b0;
      fetch_skid_valid <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      if (fetch_pick_load) begin
        fetch_pick_valid <= |fetch_want;
      end
      if (fetch_key_load) begin
        fetch_key_valid <= fetch_pick_valid;
      end
      if (fetch_free) begin
        fetch_out_valid <= fetch_skid_valid || fetch_move;
        fetch_skid_valid <= 1'b0;
      end else if (fetch_move) begin
        fetch_skid_valid <= 1'b1;
      end
      fetch_done <= fetch_out_valid && fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pick_load) begin
      fetch_pick_entry <= encode(fetch_pick);
      fetch_pick_select <= fetch_pick;
    end
    if (fetch_key_load) begin
      fetch_index <= fetch_key[31:0];
      fetch_base_q <= fetch_heap_base;
      fetch_key_entry <= fetch_pick_entry;
    end
    if (fetch_free) begin
      fetch_addr <= {fetch_skid_valid ? fetch_skid_addr : fetch_next_addr, 5'd0};
      fetch_slot <= fetch_skid_valid ? fetch_skid_slot : fetch_key_entry;
    end
    if (!fetch_skid_valid) begin
      fetch_skid_addr <= fetch_next_addr;
      fetch_skid_slot <= fetch_key_entry;
    end
    fetch_done_slot <= fetch_slot;
  end

  // TAG LOOKUP
  // A first lookup goes to the output register, or to a skid register while the output waits, so
  // that tagq_ready does not reach the aperture check. Lookups waiting in the entries go only
  // straight to a free output, which keeps them behind first lookups.
  logic                lookup_out_valid;
  logic                skid_valid;
  logic [PAGE_W-1:0]   skid_page;
  logic [SLOT_W-1:0]   skid_slot;
  logic                skid_resend;
  logic [1:0]          skid_extra;
  logic                tagq_free;
  logic                first_lookup;
  logic [N-1:0]        lookup_ready;
  logic [N-1:0]        lookup_pick;
  logic                pending_lookup;
  logic                lookup_send;
  logic [PAGE_W-1:0]   send_page;
  logic [SLOT_W-1:0]   send_slot;
  logic                send_resend;
  logic [1:0]          send_extra;

  assign tagq_free = !lookup_out_valid || tagq_ready;
  assign first_lookup = check_valid && !check_null;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      lookup_ready[e] = look_pending[e] && (!look_resend[e] || room[bank[e]]);
    end
  end

  // The lowest ready waiting lookup is registered every cycle, and its one-hot entry reads the page
  // from the fill buffer in the next. It is sent if that entry is still ready, the output is free
  // and no staged beat takes the output. Resends still wait while a fill slot is in slot 2, since
  // letting them pass reorders the responses released together.
  // The sent entry leaves the waiting set an edge later, from flops, so that tagq_ready reaches
  // only the sent flag; until then it is masked here.
  // A resend is picked in the one cycle that room is seen, so the send checks only that the pick
  // still waits. The spine gives room one cycle in four, so checking room again never sends it.
  //
  // A resend that three other resends have gone ahead of is picked by turn, so that new retries in
  // lower entries cannot hold it back for ever. Each bank has its own turn over the entries whose
  // lookup goes to it, so that a resend waiting for one bank's room never holds the other bank's
  // turn, which a bank that keeps its entries for certain retried lookups relies on. The resend
  // whose turn it is goes ahead of the other resends, though not of a waiting first lookup, and
  // the two banks' turns go first in alternation. A turn moves to the next entry when that resend
  // is sent, or at once when the entry holds no such resend for its bank. Any other resend keeps
  // the lowest-entry pick, since its fill can still meet its bound if it goes at once.
  logic [N-1:0]         page_pick;
  logic [SLOT_W-1:0]    page_slot;
  logic                 page_resend;
  logic                 page_valid;
  logic [N-1:0]         page_next;
  logic                 sent_valid;
  logic [N-1:0]         sent_pick;
  logic [N-1:0]         waiting_ready;
  logic [1:0][N-1:0]    resend_turn;     // one-hot, by bank
  logic [1:0][N-1:0]    turn_held;       // the turn's entry holds a passed resend of its bank
  logic [1:0]           turn_ready;
  logic                 turn_bank;       // bank whose turn goes first
  logic                 turn_choice;
  logic [N-1:0][1:0]    resend_passes;   // other resends sent while this one waited, up to three
  logic [N-1:0]         resend_passed;
  logic                 turn_first;

  assign lookup_pick = sent_valid ? sent_pick : '0;
  assign waiting_ready = lookup_ready & ~lookup_pick;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      turn_held[b] = resend_turn[b] & look_pending & look_resend & resend_passed & (b == 1 ? bank : ~bank);
      turn_ready[b] = |(turn_held[b] & waiting_ready);
    end
  end

  assign turn_first = |turn_ready && !(|(waiting_ready & ~look_resend));
  assign turn_choice = turn_ready[turn_bank] ? turn_bank : ~turn_bank;
  assign page_next = turn_first ? resend_turn[turn_choice] : lowest(waiting_ready);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        resend_turn[b] <= N'(1);
      end else if (!(|turn_held[b]) || |(lookup_pick & resend_turn[b])) begin
        resend_turn[b] <= {resend_turn[b][N-2:0], resend_turn[b][N-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_bank <= 1'b0;
    end else if (|(lookup_pick & turn_held[turn_bank])) begin
      turn_bank <= ~turn_bank;
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      resend_passed[e] = resend_passes[e] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n || !(look_pending[e] && look_resend[e]) || lookup_pick[e]) begin
        resend_passes[e] <= '0;
      end else if (|(lookup_pick & look_resend) && !resend_passed[e]) begin
        resend_passes[e] <= resend_passes[e] + 2'd1;
      end
    end
  end
  assign page_valid = |(page_pick & look_pending & ~lookup_pick);
  assign page_select = page_pick;

  always_ff @(posedge clk) begin
    page_pick <= page_next;
    page_slot <= encode(page_next);
    page_resend <= |(look_resend & page_next);
    sent_pick <= page_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= pending_lookup;
    end
  end

  // A staged beat takes the output data whatever its check gives, so the check reaches only the
  // valid flops. A null beat then leaves this cycle to the waiting lookups unused.
  assign pending_lookup = page_valid && tagq_free && !skid_valid && !resend_hold && !check_valid;
  assign lookup_send = !skid_valid && (first_lookup || pending_lookup);
  assign send_page = check_valid ? check_page : page_data;
  assign send_slot = check_valid ? check_slot : page_slot;
  assign send_resend = !check_valid && page_resend;

  // The lookup carries the requesters merged on its entry after the first, so that the bank holds
  // the line's next answer for a cycle each while they leave.
  logic [N-1:0] send_pick;

  assign send_pick = check_valid ? decode(check_slot) : page_pick;

  always_comb begin
    logic [2:0]   requesters;

    requesters = '0;
    for (int e = 0; e < N; e++) begin
      requesters = requesters | (waiting[e] & {3{send_pick[e]}});
    end
    send_extra = requesters == 3'd0 ? 2'd0 : 2'(requesters - 3'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (tagq_free) begin
      lookup_out_valid <= skid_valid || lookup_send;
      skid_valid <= 1'b0;
    end else if (lookup_send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tagq_free) begin
      tagq_page <= skid_valid ? skid_page : send_page;
      tagq_slot <= skid_valid ? skid_slot : send_slot;
      tagq_resend <= skid_valid ? skid_resend : send_resend;
      tagq_extra <= skid_valid ? skid_extra : send_extra;
    end
    if (!skid_valid) begin
      skid_page <= send_page;
      skid_slot <= send_slot;
      skid_resend <= send_resend;
      skid_extra <= send_extra;
    end
  end

  // The spine side registers both requests and is reset with the partition, so the outputs come
  // straight from their flops.
  assign fetch_valid = fetch_out_valid;
  assign tagq_valid = lookup_out_valid;

  // JOIN REPORT
  // A request that joins an entry after its lookup was sent, and before its answer is announced, is
  // reported to the bank that holds the lookup with the entry's new requester count, so that the
  // line's next answer waits for this requester too.
  // The send is registered first and marks its entry an edge later, since the aperture check
  // reaches lookup_send late. Until then the registered send is counted here.
  logic [N-1:0] lookup_out;
  logic [N-1:0] lookup_out_now;
  logic         sent_lookup;
  logic [N-1:0] sent_entry;
  logic [N-1:0] report;
  logic [1:0]   report_extra;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_lookup <= 1'b0;
    end else begin
      sent_lookup <= lookup_send;
    end
    sent_entry <= send_pick;
  end

  assign lookup_out_now = lookup_out | (sent_lookup ? sent_entry : '0);

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_entry[e]) begin
        lookup_out[e] <= 1'b0;
      end else if (sent_lookup && sent_entry[e]) begin
        lookup_out[e] <= 1'b1;
      end
    end
  end

  always_comb begin
    report = join_entry & lookup_out_now & ~result_final & ~noticed & ~notice_hit;
    report_extra = '0;
    for (int e = 0; e < N; e++) begin
      report_extra = report_extra | (waiting[e][1:0] & {2{join_entry[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagu_valid <= 1'b0;
    end else begin
      tagu_valid <= |report;
    end
  end

  always_ff @(posedge clk) begin
    tagu_slot <= encode(join_entry);
    tagu_extra <= report_extra;
    tagu_bank <= |(join_entry & bank);
  end

  // CHECKS
  logic [N-1:0] entry_full;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!park_new || |park_push);                      // parking registers never overflow
      assert (!(miss_valid && !joining) || |alloc_entry);    // a miss always finds a free entry
      assert (!(|(join_entry & entry_full)));                // no fifth requester joins
      assert ($onehot0(more_pick));                          // one oldest among the candidates
      assert (!token_valid || |token_pick);                  // no cycle in the answer order
      assert (token_take == (advance && token_valid));       // the planned flops load on advance
      assert (!(advance && displaced) || token_pick == notice_before);   // a displaced fill goes next
      assert (!(lookup_send && |(send_pick & alloc_entry))); // a sending entry is never allocated
      for (int e = 0; e < N; e++) begin
        assert (!busy[e] || unplanned[e] == 4'(waiting[e]) - 4'(tokens_out[e]));
        assert (busy[e] || !arrived[e]);
        assert (!busy[e] || waiting[e] == count[e] - answered[e]);
      end
    end
  end

  // FREE ENTRIES
  // The free count is registered with the frees of the same edge, and the allocation of that edge
  // apart, so the lookup has the present count without a count over the entries. A freed entry was
  // busy, so the frees and the idle entries are counted in one sum.
  logic [N-1:0] finished;
  logic [4:0]   free_next;

  always_comb begin
    free_next = '0;
    for (int e = 0; e < N; e++) begin
      finished[e] = busy[e] && settled[e] && !write_busy[e] && !planned[e] && tokens_out[e] == 3'd0
                 && answered[e] == count[e] && !join_entry[e];
      free_next = free_next + 5'(!busy[e] || free_vector[e]);
      entry_full[e] = waiting[e] == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 5'(N);
      allocated <= 1'b0;
    end else begin
      free_entries <= free_next;
      allocated <= allocating;
    end
  end

  assign free_vector = advance ? finished : '0;
  assign busy_any = |busy;

  // ENTRY CONTROL
  // Flags that a free or a reset clears are kept apart from the counts that only an allocation
  // sets, and from the check results, so that neither rst_n nor the free reaches the latter.
  logic [N-1:0] take;
  logic [N-1:0] done;
  logic [N-1:0] checked;
  logic [N-1:0] checked_before;     // checked at the last edge
  logic         null_before;        // its check result
  logic         wait_before;        // its first lookup found the skid full
  logic [N-1:0] result_now;
  logic [N-1:0] retry_now;
  logic [N-1:0] queued_now;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      take[e] = planned[e];
      done[e] = slot3_done && slot3_pick[e];
      checked[e] = landed[e];
      result_now[e] = lane_entry[0][e] || lane_entry[1][e];
      retry_now[e] = (lane_entry[0][e] && lane_retry[0]) || (lane_entry[1][e] && lane_retry[1]);
      queued_now[e] = (lane_entry[0][e] && lane_queued[0]) || (lane_entry[1][e] && lane_queued[1]);
    end
  end

  // The null flag and a blocked first lookup are written an edge after the check, since nothing
  // reads them sooner, so the aperture check reaches only the lookup's valid flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_before <= '0;
    end else begin
      checked_before <= checked;
    end
    null_before <= check_null;
    wait_before <= first_lookup && skid_valid;
  end

  // The fill buffer compares a written slot's line with the others an edge after the write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(line_select & checked_before)));
    end
  end

  // A token that leaves slot 3 without an answer gives its place back, which is known late, so
  // both sums are made ahead.
  logic [N-1:0][3:0] unplanned_kept;
  logic [N-1:0][3:0] unplanned_returned;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      unplanned_kept[e] = unplanned[e] + 4'(join_entry[e]) - 4'(take[e]);
      unplanned_returned[e] = unplanned_kept[e] + 4'd1;
    end
  end

  // rst_n is a reset of its own, so that it reaches each flag through one gate
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n) begin
        busy[e] <= 1'b0;
        fetch_pending[e] <= 1'b0;
        issued[e] <= 1'b0;
        arrived[e] <= 1'b0;
        first_pending[e] <= 1'b0;
        look_pending[e] <= 1'b0;
        write_out[e] <= 1'b0;
        tokens_out[e] <= '0;
        unplanned[e] <= '0;
      end else if (free_vector[e]) begin
        busy[e] <= 1'b0;
        fetch_pending[e] <= 1'b0;
        issued[e] <= 1'b0;
        arrived[e] <= 1'b0;
        first_pending[e] <= 1'b0;
        look_pending[e] <= 1'b0;
        write_out[e] <= 1'b0;
        tokens_out[e] <= '0;
        unplanned[e] <= '0;
      end else if (alloc_entry[e]) begin
        busy[e] <= 1'b1;
        fetch_pending[e] <= 1'b1;
        issued[e] <= 1'b0;
        arrived[e] <= 1'b0;
        first_pending[e] <= 1'b0;
        look_pending[e] <= 1'b0;
        look_resend[e] <= 1'b0;
        resent_last[e] <= 1'b0;
        write_out[e] <= 1'b0;
        tokens_out[e] <= '0;
        unplanned[e] <= 4'd1;
      end else begin
        // Descriptor read
        if (fetch_pick[e]) begin
          fetch_pending[e] <= 1'b0;
        end
        // An R beat cannot follow its read within a cycle, so the transfer is taken from a flop
        if (fetch_done && fetch_done_slot == SLOT_W'(e)) begin
          issued[e] <= 1'b1;
        end
        if (landed[e]) begin
          arrived[e] <= 1'b1;
        end

        // Tag lookup
        if (resent_release) begin
          resent_last[e] <= 1'b0;
        end
        if (checked_before[e] && wait_before) begin
          look_pending[e] <= 1'b1;
          look_resend[e] <= 1'b0;
          resent_last[e] <= 1'b0;
        end else if (lookup_pick[e]) begin
          look_pending[e] <= 1'b0;
        end else if (retry_now[e]) begin
          look_pending[e] <= 1'b1;
          look_resend[e] <= 1'b1;
          resent_last[e] <= 1'b1;
        end

        // Tokens
        if (checked[e]) begin
          first_pending[e] <= 1'b1;
        end
        if (planned_first[e]) begin
          first_pending[e] <= 1'b0;
        end
        if (planned_writes[e]) begin
          write_out[e] <= 1'b1;
        end else if (done[e] && slot3_write) begin
          write_out[e] <= 1'b0;
        end
        tokens_out[e] <= tokens_out[e] + 3'(take[e]) - 3'(done[e]);
        unplanned[e] <= (done[e] && !slot3_respond) ? unplanned_returned[e] : unplanned_kept[e];
      end
    end
  end

  // NOTICED ANSWERS
  // A token that leaves slot 3 before the answer gives its place back, and the entry waits for the
  // result or a new notice.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_entry[e] || (done[e] && !slot3_final)) begin
        noticed[e] <= 1'b0;
      end else if (notice_hit[e]) begin
        noticed[e] <= 1'b1;
      end
    end
  end

  // RESULTS AND COUNTS
  // A join and an answer are both known late, so both steps of the waiting count are made ahead
  logic [N-1:0][2:0] waiting_up;
  logic [N-1:0][2:0] waiting_down;
  logic [N-1:0]      answering;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      waiting_up[e] = waiting[e] + 3'd1;
      waiting_down[e] = waiting[e] - 3'd1;
      answering[e] = done[e] && slot3_respond;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_entry[e]) begin
        fill_null[e] <= 1'b0;
        result_final[e] <= 1'b0;
        result_good[e] <= 1'b0;
        settled[e] <= 1'b0;
        queued[e] <= 1'b0;
        count[e] <= 3'd1;
        answered[e] <= '0;
        waiting[e] <= 3'd1;
      end else begin
        if (join_entry[e] != answering[e]) begin
          waiting[e] <= join_entry[e] ? waiting_up[e] : waiting_down[e];
        end
        if (checked_before[e]) begin
          fill_null[e] <= null_before;
        end
        if (result_now[e] && now_final[e]) begin
          result_final[e] <= 1'b1;
          result_good[e] <= now_good[e];
        end
        if (queued_now[e]) begin
          queued[e] <= 1'b1;
        end
        if (join_entry[e]) begin
          count[e] <= count[e] + 3'd1;
        end
        if (done[e] && slot3_respond) begin
          answered[e] <= answered[e] + 3'd1;
        end
        if (done[e] && slot3_write && slot3_final) begin
          settled[e] <= 1'b1;
        end
      end
    end
  end

  // CHECK RESULTS
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (checked[e]) begin
        parity[e] <= check_parity;
        bank[e] <= check_page[6];
      end
    end
  end

  // KEY, REQUESTERS AND TAG-WORD COPY
  // A context never changes under an entry in flight, so its key ID is taken with the key. The
  // context is also kept decoded, since the aperture check selects by it late in its cycle.
  logic [KEY_W-1:0] miss_key_id;
  logic [N_CTX-1:0] miss_ctx;

  always_comb begin
    miss_key_id = '0;
    for (int c = 0; c < N_CTX; c++) begin
      miss_ctx[c] = miss_key[35:32] == CTX_W'(c);
      if (miss_key[35:32] == CTX_W'(c)) begin
        miss_key_id = context_key[c];
      end
    end
  end

  // These are written rarely, so each sits behind a clock gate and takes its bus without a hold multiplexer.
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic key_clk;
    logic copy_clk;
    logic copy_load;

    assign copy_load = bus_load[e] || (busy[e] && tag_write && key[e][6:0] == tag_write_set);

    dfu_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    dfu_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    logic [35:0]      key_q;
    logic [KEY_W-1:0] key_id_q;
    logic [N_CTX-1:0] key_ctx_q;
    logic [61:0]      copy_q;

    always_ff @(posedge key_clk) begin
      key_q <= miss_key;
      key_id_q <= miss_key_id;
      key_ctx_q <= miss_ctx;
    end

    always_ff @(posedge copy_clk) begin
      copy_q <= bus_word;
    end

    assign key[e] = key_q;
    assign key_id[e] = key_id_q;
    assign key_ctx[e] = key_ctx_q;
    assign copy[e] = copy_q;

    for (genvar r = 0; r < 4; r++) begin : g_requester
      logic requester_clk;
      logic requester_load;

      assign requester_load = (r == 0 && alloc_entry[e]) || (join_entry[e] && count[e][1:0] == 2'(r));

      dfu_clock_gate u_requester_gate (
        .clk         (clk),
        .enable      (requester_load),
        .test_enable (scan_en),
        .gated_clk   (requester_clk)
      );

      logic [ID_W-1:0] id_q;

      always_ff @(posedge requester_clk) begin
        id_q <= miss_id;
      end

      assign requester[e][r] = id_q;
    end
  end

endmodule
