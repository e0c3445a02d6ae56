// Tag-cache bank with its directory, line macro, valid and LRU flops and miss queue.
module dfu_tagbank
  import dfu_pkg::*;
#(
  parameter bit BANK = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // LOOKUP
  input  logic                           lookup_valid,
  input  logic [1:0]                     lookup_partition,
  input  logic [SLOT_W-1:0]              lookup_slot,
  input  logic [LINE_OFFSET_W-1:0]       lookup_offset,
  input  logic [BANK_SET_W-1:0]          lookup_set,
  input  logic [BANK_TAG_W-1:0]          lookup_tag,
  input  logic [1:0]                     lookup_extra,    // requesters after the first
  input  logic                           lookup_resend,   // sent again after the miss queue was full
  input  logic                           update_valid,    // a requester joined the entry after its lookup
  input  logic [1:0]                     update_partition,
  input  logic [SLOT_W-1:0]              update_slot,
  input  logic [1:0]                     update_extra,    // requesters after the first, with the join
  output logic                           lookup_block,    // no grant in the next cycle, the directory is written then
  output logic [N_PARTITIONS-1:0]        room,            // by partition, a free entry that it may take

  // RESULTS, ONE LANE PER PARTITION
  output logic [N_PARTITIONS-1:0]        result_valid,
  output logic [N_PARTITIONS-1:0][SLOT_W-1:0] result_slot,
  output logic [N_PARTITIONS-1:0][1:0]   result_status,
  output logic [N_PARTITIONS-1:0][KEY_W-1:0]  result_tag,
  output logic [N_PARTITIONS-1:0]        notice_valid,    // answer register, a result at the next edge or later
  output logic [N_PARTITIONS-1:0][SLOT_W-1:0] notice_slot,

  // LINE READ
  output logic                           read_valid,
  input  logic                           read_ready,
  output logic [2:0]                     read_slot,
  output logic [ADDR_W-1:5]              read_addr,
  input  logic [ADDR_W-1:5]              tag_base,

  // R BEAT IN THE EAST REGISTER
  input  logic                           east_valid,
  input  logic [ARID_W-1:0]              east_id,
  input  logic                           east_error,
  input  logic [DESC_W-1:0]              east_data,

  // BARRIER
  input  logic                           clear,
  output logic                           idle,

  // MEMORY BIST, BIT 0 LINE MACRO, BIT 1 DIRECTORY
  input  logic                           bist_en,
  input  logic                           bist_start,
  input  logic                           bist_abort,
  output logic [1:0]                     bist_busy,
  output logic [1:0]                     bist_done,
  output logic [1:0]                     bist_fail,
  output logic [1:0][15:0]               bist_signature
);

  localparam int QUEUE_W  = $clog2(BANK_QUEUE);
  localparam int COUNT_W  = $clog2(BANK_WAITERS + 1);
  localparam int SETS     = 1 << BANK_SET_W;
  localparam int LINE_W   = DESC_W;
  localparam int DIR_W    = 64;
  localparam int WAY_BASE = DIR_W / 2;   // way w tag at directory bits 32w + 21 : 32w

  typedef struct packed {
    logic [1:0]        partition;
    logic [SLOT_W-1:0] slot;
    logic [1:0]        extra;        // requesters after the first
    logic              resend;       // answered after the line's other waiters
  } waiter_t;

  typedef enum logic [1:0] {
    ENTRY_ISSUE,   // line read not yet handed to the AXI master
    ENTRY_WAIT,    // line read chosen or in flight
    ENTRY_FILL     // R beat taken, waiters being answered
  } entry_state_t;

  // MACRO PORTS
  logic                  dir_ce;
  logic                  dir_we;
  logic [BANK_SET_W-1:0] dir_addr;
  logic [DIR_W-1:0]      dir_wdata;
  logic [DIR_W-1:0]      dir_rdata;
  logic                  line_ce;
  logic                  line_we;
  logic [7:0]            line_addr;
  logic [LINE_W-1:0]     line_rdata;

  // VALID AND LRU FLOPS
  // A set number is carried beside its own decode in two parts, bits 6:3 and bits 2:0, so that
  // every read and write of these 384 flops is a short AND-OR.
  localparam int SET_HIGH = SETS / 8;

  logic [SETS-1:0][1:0]  way_valid;
  logic [SETS-1:0]       lru;              // way replaced next
  logic                  valid_clear;      // reset or barrier, registered

  function automatic logic [SET_HIGH-1:0] set_high(logic [BANK_SET_W-1:0] set);
    return SET_HIGH'(1) << set[BANK_SET_W-1:3];
  endfunction

  function automatic logic [7:0] set_low(logic [BANK_SET_W-1:0] set);
    return 8'(1) << set[2:0];
  endfunction

  function automatic logic [2:0] set_bits(logic [SETS-1:0][1:0] valid, logic [SETS-1:0] order,
                                          logic [SET_HIGH-1:0] high, logic [7:0] low);
    logic [2:0] bits;
    bits = '0;
    for (int i = 0; i < SETS; i++) begin
      bits = bits | ({3{high[i / 8] & low[i % 8]}} & {order[i], valid[i]});
    end
    return bits;
  endfunction

  // MISS QUEUE
  logic [BANK_QUEUE-1:0]      entry_valid;
  entry_state_t               entry_state    [BANK_QUEUE];
  logic [BANK_QUEUE-1:0]      entry_error;
  logic [BANK_SET_W-1:0]      entry_set      [BANK_QUEUE];
  logic [BANK_TAG_W-1:0]      entry_tag      [BANK_QUEUE];
  logic [1:0][BANK_TAG_W-1:0] entry_word     [BANK_QUEUE];   // directory word of the set, kept current
  logic [COUNT_W-1:0]         entry_count    [BANK_QUEUE];
  waiter_t                    entry_waiter   [BANK_QUEUE][BANK_WAITERS];
  logic [LINE_OFFSET_W-1:0]   entry_offset   [BANK_QUEUE][BANK_WAITERS];   // each waiter's tag in the line
  logic [KEY_W-1:0]           entry_result   [BANK_QUEUE][BANK_WAITERS];   // each waiter's region tag

  // LINE INSTALL
  logic                  install_active;
  logic [1:0]            install_step;
  logic                  install_way;    // victim of the install
  logic [LINE_W-1:0]     line_buffer;
  logic                  line_buffer_clk;

  // PIPELINE REGISTERS
  logic                     probe_valid;     // directory word out
  logic [1:0]               probe_partition;
  logic [SLOT_W-1:0]        probe_slot;
  logic [LINE_OFFSET_W-1:0] probe_offset;
  logic [BANK_SET_W-1:0]    probe_set;
  logic [BANK_TAG_W-1:0]    probe_tag;
  logic [1:0]               probe_extra;
  logic                     probe_resend;

  logic                       s1_valid;      // line being read
  logic [1:0]                 s1_partition;
  logic [SLOT_W-1:0]          s1_slot;
  logic [LINE_OFFSET_W-1:0]   s1_offset;
  logic [BANK_SET_W-1:0]      s1_set;
  logic [BANK_TAG_W-1:0]      s1_tag;
  logic [1:0]                 s1_extra;
  logic                       s1_resend;
  logic                       s1_hit;
  logic                       s1_way;
  logic [1:0][BANK_TAG_W-1:0] s1_word;

  // TAG SELECT FROM A LINE
  // A tree of 2:1 selects, halving the line from the offset's top bit down, so that each select
  // costs 252 multiplexers rather than a shifter over the whole line.
  function automatic logic [KEY_W-1:0] line_tag(logic [LINE_W-1:0] line, logic [LINE_OFFSET_W-1:0] offset);
    logic [LINE_W-1:0] part;
    part = line;
    for (int level = LINE_OFFSET_W - 1; level >= 0; level--) begin
      for (int i = 0; i < (KEY_W << level); i++) begin
        part[i] = offset[level] ? part[i + (KEY_W << level)] : part[i];
      end
    end
    return part[KEY_W-1:0];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // R BEAT IN THE EAST REGISTER

  // The beat's ID stands in the east register one edge before the bank's own beat register takes
  // the line, so its entry and waiters are read then and registered beside the line. A lookup that
  // joins the entry in that cycle is taken in as well. Every tag select on the line then starts
  // from registers, and the beat register stands in the bank rather than at the spine centre.
  localparam logic [2:0] SOURCE = BANK ? SOURCE_BANK1 : SOURCE_BANK0;

  logic [QUEUE_W-1:0]       early_index;
  logic [BANK_QUEUE-1:0]    early_select;
  logic                     early_known;
  logic                     early_join;
  logic [COUNT_W-1:0]       early_count;
  waiter_t                  early_waiter [BANK_WAITERS];
  logic [LINE_OFFSET_W-1:0] early_offset [BANK_WAITERS];
  logic                     fresh_clk;

  // LINE IN THE BEAT REGISTER
  logic [LINE_W-1:0]        fill_data;
  logic                     fill_error;
  logic                     fill_known;
  logic [QUEUE_W-1:0]       fill_index;
  logic [COUNT_W-1:0]       fresh_count;
  waiter_t                  fresh_waiter [BANK_WAITERS];
  logic [LINE_OFFSET_W-1:0] fresh_offset [BANK_WAITERS];
  logic                     install_start;

  assign early_index = east_id[QUEUE_W-1:0];

  always_comb begin
    logic waiting;

    waiting = 1'b0;
    for (int e = 0; e < BANK_QUEUE; e++) begin
      early_select[e] = early_index == QUEUE_W'(e);
      waiting = waiting | (early_select[e] & entry_valid[e] & (entry_state[e] == ENTRY_WAIT));
    end
    early_known = east_valid & (east_id[ARID_W-1 -: 3] == SOURCE) & (east_id[SLOT_W-1:QUEUE_W] == '0) & waiting;
  end

  // The line buffer is free again in the cycle of its line write. A line that arrives while it is
  // still busy answers its waiters all the same and is not cached.
  assign install_start = fill_known & ~fill_error & (~install_active | (install_step == 2'd3));

  // ---------------------------------------------------------------------------------------------
  // LINE INSTALL

  // The beat's own R cycle carried no descriptor beat, so no first lookup reaches the crossbar's
  // input register at the edge before the directory write, and the crossbar holds back every other
  // lookup in that cycle. The crossbar registers the block beside its arbiter, so that no bank state
  // reaches the grant.
  //
  // The install copies its entry's set, tag and directory word at its start, so the entry is free
  // once its waiters are answered. No other install writes the directory before this one does, so
  // the copy stays current. The set's valid and LRU bits are read in the first step, and the victim
  // and the new word are registered a cycle before the write.
  logic                       dir_write;
  logic                       line_write;
  logic [BANK_SET_W-1:0]      fill_set;
  logic [BANK_TAG_W-1:0]      install_tag;
  logic [1:0][BANK_TAG_W-1:0] install_word;
  logic [SET_HIGH-1:0]        fill_set_high;
  logic [7:0]                 fill_set_low;
  logic [1:0]                 fill_set_valid;
  logic                       fill_set_lru;
  logic                       victim;
  logic [1:0][BANK_TAG_W-1:0] fill_tags;

  assign dir_write = install_active & (install_step == 2'd2);
  assign line_write = install_active & (install_step == 2'd3);

  // A line read twice replaces its own way. Otherwise an invalid way is taken first, so that two
  // fills to an empty set use both ways.
  always_comb begin
    if (fill_set_valid[0] && install_word[0] == install_tag) begin
      victim = 1'b0;
    end else if (fill_set_valid[1] && install_word[1] == install_tag) begin
      victim = 1'b1;
    end else if (!fill_set_valid[0]) begin
      victim = 1'b0;
    end else if (!fill_set_valid[1]) begin
      victim = 1'b1;
    end else begin
      victim = fill_set_lru;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_active <= 1'b0;
    end else if (install_start) begin
      install_active <= 1'b1;
    end else if (line_write) begin
      install_active <= 1'b0;
    end
  end

  assign lookup_block = install_active & (install_step == 2'd1);

  always_ff @(posedge clk) begin
    if (install_start) begin
      fill_set <= entry_set[fill_index];
      fill_set_high <= set_high(entry_set[fill_index]);
      fill_set_low <= set_low(entry_set[fill_index]);
      install_tag <= entry_tag[fill_index];
      install_word <= entry_word[fill_index];
      install_step <= 2'd0;
    end else begin
      install_step <= install_step + 2'd1;
    end
    if (install_active && install_step == 2'd0) begin
      {fill_set_lru, fill_set_valid} <= set_bits(way_valid, lru, fill_set_high, fill_set_low);
    end
    if (install_active && install_step == 2'd1) begin
      install_way <= victim;
      fill_tags <= install_word;
      fill_tags[victim] <= install_tag;
    end
  end

  dfu_clock_gate u_line_buffer_gate (
    .clk         (clk),
    .enable      (install_start),
    .test_enable (scan_en),
    .gated_clk   (line_buffer_clk)
  );

  always_ff @(posedge line_buffer_clk) begin
    line_buffer <= fill_data;
  end

  // ---------------------------------------------------------------------------------------------
  // DIRECTORY READ FROM THE CROSSBAR'S GRANT

  logic [1:0]          probe_set_valid;
  logic [SET_HIGH-1:0] probe_set_high;
  logic [7:0]          probe_set_low;
  logic [SET_HIGH-1:0] s1_set_high;
  logic [7:0]          s1_set_low;
  logic       way0_hit;
  logic       way1_hit;

  assign dir_ce = lookup_valid | dir_write;
  assign dir_we = dir_write;
  assign dir_addr = dir_write ? fill_set : lookup_set;
  assign dir_wdata = {{(WAY_BASE - BANK_TAG_W){1'b0}}, fill_tags[1],
                      {(WAY_BASE - BANK_TAG_W){1'b0}}, fill_tags[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_partition <= lookup_partition;
    probe_slot <= lookup_slot;
    probe_offset <= lookup_offset;
    probe_set <= lookup_set;
    probe_set_high <= set_high(lookup_set);
    probe_set_low <= set_low(lookup_set);
    probe_tag <= lookup_tag;
    probe_extra <= lookup_extra;
    probe_resend <= lookup_resend;
  end

  // ---------------------------------------------------------------------------------------------
  // COMPARE AND WAY SELECT

  // Critical path: directory macro output, tag compare, way bit into the line macro address.
  always_comb begin
    logic [2:0] bits;

    bits = set_bits(way_valid, lru, probe_set_high, probe_set_low);
    probe_set_valid = bits[1:0];
  end

  assign way0_hit = probe_set_valid[0] & (dir_rdata[BANK_TAG_W-1:0] == probe_tag);
  assign way1_hit = probe_set_valid[1] & (dir_rdata[WAY_BASE +: BANK_TAG_W] == probe_tag);

  assign line_ce = probe_valid | line_write;
  assign line_we = line_write;
  assign line_addr = line_write ? {install_way, fill_set} : {way1_hit, probe_set};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_hit <= 1'b0;
    end else begin
      s1_valid <= probe_valid;
      s1_hit <= probe_valid & (way0_hit | way1_hit);
    end
  end

  always_ff @(posedge clk) begin
    s1_partition <= probe_partition;
    s1_slot <= probe_slot;
    s1_offset <= probe_offset;
    s1_set <= probe_set;
    s1_set_high <= probe_set_high;
    s1_set_low <= probe_set_low;
    s1_tag <= probe_tag;
    // A join report that meets its lookup in the directory read is taken here.
    if (update_valid && probe_partition == update_partition && probe_slot == update_slot) begin
      s1_extra <= update_extra;
    end else begin
      s1_extra <= probe_extra;
    end
    s1_resend <= probe_resend;
    s1_way <= way1_hit;
    if (dir_write && fill_set == probe_set) begin
      s1_word <= fill_tags;
    end else begin
      s1_word[0] <= dir_rdata[BANK_TAG_W-1:0];
      s1_word[1] <= dir_rdata[WAY_BASE +: BANK_TAG_W];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // MISS QUEUE MATCH

  // An entry takes new waiters until its line beat arrives. A lookup that misses the directory
  // while its line stands in the beat register or in the line buffer is answered from there at
  // once, on the timing of a directory hit, unless a second read of the line has waiters, which it
  // then joins so that the line's answers keep their order. For the same reason a lookup that meets
  // its line in the beat register joins it as its last waiter; its first slot is then missed, so it
  // leaves behind the line's other waiters. A lookup that finds every entry of its line full, that
  // misses a line after the install, or that misses a line that was not cached, reads the line
  // again in a new entry.
  logic [BANK_QUEUE-1:0] entry_joinable;
  logic [BANK_QUEUE-1:0] entry_match;
  logic [BANK_QUEUE-1:0] entry_full;
  logic [BANK_QUEUE-1:0] entry_fresh_now;  // line in the beat register
  logic [BANK_QUEUE-1:0] entry_open;
  logic                  any_open;
  logic                  install_match;    // line in the line buffer
  logic                  live_match;
  logic [QUEUE_W-1:0]    match_index;
  logic [QUEUE_W-1:0]    join_index;
  logic                  join_fresh;
  logic                  free_found;
  logic [QUEUE_W-1:0]    free_index;
  logic                  lookup_miss;
  logic                  join_entry;
  logic                  allocate;
  logic                  allocate_allowed;
  logic                  direct_fresh;
  logic                  direct_install;
  logic                  direct;
  logic [1:0]            s1_status;
  waiter_t               s1_waiter;
  logic [1:0][BANK_TAG_W-1:0] allocate_word;

  always_comb begin
    for (int e = 0; e < BANK_QUEUE; e++) begin
      entry_joinable[e] = entry_valid[e] & (entry_state[e] != ENTRY_FILL);
      entry_match[e] = entry_joinable[e] & (entry_set[e] == s1_set) & (entry_tag[e] == s1_tag);
      entry_full[e] = entry_count[e] == COUNT_W'(BANK_WAITERS);
      entry_fresh_now[e] = fill_known & (fill_index == QUEUE_W'(e));
      entry_open[e] = entry_match[e] & ~entry_full[e] & ~entry_fresh_now[e];
    end
  end

  always_comb begin
    match_index = '0;
    for (int e = BANK_QUEUE - 1; e >= 0; e--) begin
      if (entry_open[e]) begin
        match_index = QUEUE_W'(e);
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int e = BANK_QUEUE - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = QUEUE_W'(e);
      end
    end
  end

  assign any_open = |entry_open;
  assign install_match = install_active & (fill_set == s1_set) & (install_tag == s1_tag);
  assign live_match = |(entry_match & entry_fresh_now) | install_match;
  assign free_found = ~&entry_valid;

  assign lookup_miss = s1_valid & ~s1_hit;
  assign join_fresh = lookup_miss & ~any_open & fill_known & entry_match[fill_index]
                    & (fresh_count != COUNT_W'(BANK_WAITERS));
  assign direct = lookup_miss & live_match & ~any_open & ~join_fresh;
  assign direct_fresh = direct & fill_known & entry_match[fill_index];
  assign direct_install = direct & ~direct_fresh;
  assign join_entry = lookup_miss & (any_open | join_fresh);
  assign join_index = any_open ? match_index : fill_index;
  assign allocate = lookup_miss & ~any_open & ~live_match & free_found & allocate_allowed;

  always_comb begin
    if (s1_hit) begin
      s1_status = TAG_HIT;
    end else if (direct) begin
      s1_status = (direct_fresh && fill_error) ? TAG_ERROR : TAG_HIT;
    end else if (join_entry || allocate) begin
      s1_status = TAG_MISS;
    end else begin
      s1_status = TAG_RETRY;
    end
  end

  assign s1_waiter = {s1_partition, s1_slot, s1_extra, s1_resend};

  // A join report that meets its lookup as the waiter is written goes into the new waiter.
  logic s1_update_hit;

  assign s1_update_hit = update_valid & (s1_partition == update_partition) & (s1_slot == update_slot);
  assign allocate_word = (dir_write && fill_set == s1_set) ? fill_tags : s1_word;

  // WAITERS OF THE LINE IN THE EAST REGISTER
  // Entry reads are AND-OR multiplexers on the decoded entry number.
  logic [COUNT_W-1:0] early_stored;

  assign early_join = join_entry & (join_index == early_index);

  always_comb begin
    early_stored = '0;
    for (int e = 0; e < BANK_QUEUE; e++) begin
      early_stored = early_stored | ({COUNT_W{early_select[e]}} & entry_count[e]);
    end
    early_count = early_stored + COUNT_W'(early_join);
    for (int w = 0; w < BANK_WAITERS; w++) begin
      waiter_t                  waiter;
      logic [LINE_OFFSET_W-1:0] offset;

      waiter = '0;
      offset = '0;
      for (int e = 0; e < BANK_QUEUE; e++) begin
        waiter = waiter | ({$bits(waiter_t){early_select[e]}} & entry_waiter[e][w]);
        offset = offset | ({LINE_OFFSET_W{early_select[e]}} & entry_offset[e][w]);
      end
      if (early_join && early_stored == COUNT_W'(w)) begin
        early_waiter[w] = s1_waiter;
        early_offset[w] = s1_offset;
      end else begin
        early_waiter[w] = waiter;
        early_offset[w] = offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_known <= 1'b0;
    end else begin
      fill_known <= early_known;
    end
  end

  dfu_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (early_known),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fill_index <= early_index;
    fill_data <= east_data;
    fill_error <= east_error;
    fresh_count <= early_count;
    fresh_waiter <= early_waiter;
    fresh_offset <= early_offset;
  end

  // ---------------------------------------------------------------------------------------------
  // REGION TAGS OF THE WAITERS

  // Every waiter's tag is taken from the beat register in the one cycle that it holds the line,
  // so the answers need no copy of the line. A direct answer takes its tag from the centre
  // register or the line buffer.
  logic [BANK_WAITERS-1:0][KEY_W-1:0] fresh_tag;
  logic [KEY_W-1:0]                   join_tag;
  logic [KEY_W-1:0]                   direct_tag;

  assign join_tag = line_tag(fill_data, s1_offset);

  always_comb begin
    for (int w = 0; w < BANK_WAITERS; w++) begin
      fresh_tag[w] = line_tag(fill_data, fresh_offset[w]);
    end
  end

  always_comb begin
    if (direct_fresh) begin
      direct_tag = fill_error ? '0 : join_tag;
    end else if (direct_install) begin
      direct_tag = line_tag(line_buffer, s1_offset);
    end else begin
      direct_tag = '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // LINE READS

  // An entry is chosen into the issue register first and its address is added to the tag base in
  // the next cycle, so that the choice and the 43-bit add do not share one cycle.
  logic [BANK_QUEUE-1:0]           issue_pending;
  logic [QUEUE_W-1:0]              issue_index;
  logic                            issue_load;
  logic                            issue_valid;
  logic [2:0]                      issue_slot;
  logic [BANK_TAG_W+BANK_SET_W:0]  issue_line;
  logic                            issue_clk;
  logic                            read_load;
  logic                            read_clk;

  always_comb begin
    issue_index = '0;
    for (int e = BANK_QUEUE - 1; e >= 0; e--) begin
      issue_pending[e] = entry_valid[e] & (entry_state[e] == ENTRY_ISSUE);
      if (issue_pending[e]) begin
        issue_index = QUEUE_W'(e);
      end
    end
  end

  assign read_load = issue_valid & (~read_valid | read_ready);
  assign issue_load = (|issue_pending) & (~issue_valid | read_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
    end else if (read_load) begin
      issue_valid <= 1'b0;
    end
  end

  dfu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot <= 3'(issue_index);
    issue_line <= {entry_tag[issue_index], entry_set[issue_index], BANK};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  dfu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= issue_slot;
    read_addr <= tag_base + (ADDR_W - 5)'(issue_line);
  end

  // ---------------------------------------------------------------------------------------------
  // ANSWERS

  // The bank answers one waiter a cycle, oldest line first and in joining order within a line, so a
  // line's fills leave in the order in which their lookups reached the bank. The waiter is picked
  // into its partition's answer register one cycle before it takes its lane, and the order waits
  // while that register is held by a pipeline result. When no older answer is waiting, the first
  // waiter of the line in the beat register goes from the beat straight into its result register
  // and the second into its answer register, so the line's answers start a cycle earlier.
  logic [N_PARTITIONS-1:0][BANK_QUEUE-1:0][BANK_WAITERS-1:0] pending;   // by partition, tag stored, not yet picked
  logic [BANK_QUEUE-1:0][BANK_QUEUE-1:0]   earlier;        // bit (i, j), i < j: line i arrived first
  logic [BANK_QUEUE-1:0]                   entry_done;
  logic [N_PARTITIONS-1:0]                 answer_valid;   // answer registers
  logic [N_PARTITIONS-1:0][SLOT_W-1:0]     answer_slot;
  logic [N_PARTITIONS-1:0]                 answer_failed;
  logic [N_PARTITIONS-1:0][KEY_W-1:0]      answer_tag;
  logic [N_PARTITIONS-1:0]                 answer_sent;
  logic [N_PARTITIONS-1:0]                 answer_free;
  logic [N_PARTITIONS-1:0]                 answer_load;
  logic                                    stored_any;
  logic                                    stored_first;   // a stored waiter goes ahead of the beat register
  logic                                    stored_use;     // the pick of this cycle is a stored waiter
  logic [BANK_QUEUE-1:0][BANK_WAITERS-1:0] stored_pick;
  logic [N_PARTITIONS-1:0]                 stored_target;
  logic                                    fresh_pick;     // first waiter into its answer register
  logic                                    fresh_direct;   // first waiter into its result register
  logic                                    fresh_second;   // then the second into its answer register
  logic [N_PARTITIONS-1:0]                 fresh_first_lane;
  logic [N_PARTITIONS-1:0]                 fresh_target;
  logic [BANK_QUEUE-1:0][1:0]              space;          // cycles before the line's next answer
  logic [BANK_QUEUE-1:0][1:0]              stored_extra;

  function automatic logic arrived_before(logic [BANK_QUEUE-1:0][BANK_QUEUE-1:0] order, int i, int j);
    if (i < j) begin
      return order[i][j];
    end else begin
      return ~order[j][i];
    end
  endfunction

  // A hit, error or retry from the pipeline keeps its lane, and an answer waits for the next cycle.
  // A miss result gives way to an answer and is dropped, because the partition acts only on the
  // final result of its entry, which follows anyway.
  logic s1_keeps_lane;

  assign s1_keeps_lane = s1_valid & (s1_status != TAG_MISS);

  always_comb begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      answer_sent[p] = answer_valid[p] & ~(s1_keeps_lane & (s1_partition == 2'(p)));
      answer_free[p] = ~answer_valid[p] | answer_sent[p];
    end
  end

  // STORED WAITERS
  // A waiter whose lookup was sent again after a retry goes behind the other stored waiters and
  // the line in the beat register, since its fill has no bound to meet and every answer it takes
  // delays a later line's waiters. Once the bank has given RESENT_PASSES answers to others while
  // such a waiter was ready, the oldest line's resent waiter takes the next answer, so that a
  // steady stream of lines cannot hold it back for ever.
  localparam logic [5:0] RESENT_PASSES = 6'd63;

  logic       bounded_ready;
  logic       resent_ready;
  logic       resent_first;
  logic       resent_picked;
  logic [5:0] resent_passed;

  always_comb begin
    logic [BANK_QUEUE-1:0][BANK_WAITERS-1:0] stored;
    logic [BANK_QUEUE-1:0][BANK_WAITERS-1:0] bounded;
    logic [BANK_QUEUE-1:0][BANK_WAITERS-1:0] resent;
    logic [BANK_QUEUE-1:0][BANK_WAITERS-1:0] waiting;
    logic [BANK_QUEUE-1:0]                   holds;
    logic [BANK_QUEUE-1:0]                   oldest;

    stored = '0;
    for (int p = 0; p < N_PARTITIONS; p++) begin
      stored = stored | pending[p];
    end
    bounded_ready = 1'b0;
    resent_ready = 1'b0;
    for (int e = 0; e < BANK_QUEUE; e++) begin
      for (int w = 0; w < BANK_WAITERS; w++) begin
        bounded[e][w] = stored[e][w] & ~entry_waiter[e][w].resend;
        resent[e][w] = stored[e][w] & entry_waiter[e][w].resend;
      end
      bounded_ready = bounded_ready | (|bounded[e] & (space[e] == 2'd0));
      resent_ready = resent_ready | (|resent[e] & (space[e] == 2'd0));
    end
    resent_first = resent_ready & (resent_passed == RESENT_PASSES);
    stored_first = bounded_ready | resent_first;
    if (resent_first) begin
      waiting = resent;
    end else if (bounded_ready) begin
      waiting = bounded;
    end else begin
      waiting = stored;
    end
    for (int e = 0; e < BANK_QUEUE; e++) begin
      holds[e] = |waiting[e] & (space[e] == 2'd0);
    end
    for (int e = 0; e < BANK_QUEUE; e++) begin
      oldest[e] = holds[e];
      for (int j = 0; j < BANK_QUEUE; j++) begin
        if (j != e && holds[j] && arrived_before(earlier, j, e)) begin
          oldest[e] = 1'b0;
        end
      end
    end
    stored_any = |holds;
    for (int e = 0; e < BANK_QUEUE; e++) begin
      stored_pick[e] = '0;
      for (int w = BANK_WAITERS - 1; w >= 0; w--) begin
        if (oldest[e] && waiting[e][w]) begin
          stored_pick[e] = '0;
          stored_pick[e][w] = 1'b1;
        end
      end
    end
    for (int p = 0; p < N_PARTITIONS; p++) begin
      stored_target[p] = |(stored_pick & pending[p]);
    end
    resent_picked = |(stored_pick & resent);
    for (int e = 0; e < BANK_QUEUE; e++) begin
      stored_extra[e] = '0;
      for (int w = 0; w < BANK_WAITERS; w++) begin
        stored_extra[e] = stored_extra[e] | ({2{stored_pick[e][w]}} & entry_waiter[e][w].extra);
      end
    end
  end

  // FIRST WAITER OF THE LINE IN THE BEAT REGISTER
  always_comb begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      fresh_first_lane[p] = fresh_waiter[0].partition == 2'(p);
    end
    fresh_direct = fill_known & ~stored_first & ~|answer_valid
                 & ~(s1_keeps_lane & (s1_partition == fresh_waiter[0].partition));
    fresh_second = fresh_direct & (fresh_count > COUNT_W'(1)) & (fresh_waiter[0].extra == 2'd0)
                 & ~fresh_waiter[1].resend;
    for (int p = 0; p < N_PARTITIONS; p++) begin
      fresh_target[p] = fresh_direct ? (fresh_waiter[1].partition == 2'(p)) : fresh_first_lane[p];
    end
    fresh_pick = fill_known & ~stored_first & ~fresh_direct & (|(fresh_first_lane & answer_free));
    stored_use = stored_first | (stored_any & ~fresh_pick & ~fresh_direct);
    for (int p = 0; p < N_PARTITIONS; p++) begin
      answer_load[p] = stored_use ? (stored_target[p] & answer_free[p])
                                  : ((fresh_pick | fresh_second) & fresh_target[p]);
    end
  end

  // SPACING
  // A waiter releases every requester merged on its entry, one a cycle, so the next answer of its
  // line waits a cycle for each requester after the first, and other lines are answered meanwhile.
  // A first waiter that goes straight to its result register is a cycle ahead of the answer
  // registers, so it holds its line a cycle less.
  logic stored_loaded;

  assign stored_loaded = stored_use & |(stored_target & answer_free);

  always_ff @(posedge clk) begin
    if (!rst_n || (stored_loaded && resent_picked)) begin
      resent_passed <= '0;
    end else if (resent_ready && (|answer_load || fresh_direct) && resent_passed != RESENT_PASSES) begin
      resent_passed <= resent_passed + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BANK_QUEUE; e++) begin
      if (!rst_n) begin
        space[e] <= '0;
      end else if (stored_loaded && |stored_pick[e]) begin
        space[e] <= stored_extra[e];
      end else if (fresh_second && fill_index == QUEUE_W'(e)) begin
        space[e] <= fresh_waiter[1].extra;
      end else if (fresh_direct && fill_index == QUEUE_W'(e)) begin
        space[e] <= fresh_waiter[0].extra == 2'd0 ? 2'd0 : fresh_waiter[0].extra - 2'd1;
      end else if (fresh_pick && fill_index == QUEUE_W'(e)) begin
        space[e] <= fresh_waiter[0].extra;
      end else if (space[e] != 2'd0) begin
        space[e] <= space[e] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= answer_load | (answer_valid & ~answer_sent);
    end
  end

  always_ff @(posedge clk) begin
    logic [SLOT_W-1:0] slot;
    logic              failed;
    logic [KEY_W-1:0]  tag;

    slot = '0;
    failed = 1'b0;
    tag = '0;
    if (stored_use) begin
      for (int e = 0; e < BANK_QUEUE; e++) begin
        for (int w = 0; w < BANK_WAITERS; w++) begin
          slot = slot | ({SLOT_W{stored_pick[e][w]}} & entry_waiter[e][w].slot);
          failed = failed | (stored_pick[e][w] & entry_error[e]);
          tag = tag | ({KEY_W{stored_pick[e][w]}} & entry_result[e][w]);
        end
      end
    end else if (fresh_direct) begin
      slot = fresh_waiter[1].slot;
      tag = fresh_tag[1];
      failed = fill_error;
    end else begin
      slot = fresh_waiter[0].slot;
      tag = fresh_tag[0];
      failed = fill_error;
    end
    for (int p = 0; p < N_PARTITIONS; p++) begin
      if (answer_load[p]) begin
        answer_slot[p] <= slot;
        answer_failed[p] <= failed;
        answer_tag[p] <= failed ? '0 : tag;
      end
    end
  end

  // NOTICE
  // Each answer is announced to its partition a cycle before it takes its lane, so that the
  // partition can plan the fill a cycle earlier. The answer register is the notice, and a held
  // answer keeps it up. While every answer register is empty, the line in the beat register
  // announces its first waiter, which then goes to its result register at this edge, or to its
  // answer register behind any stored answers. The notice comes from flops through a few gates,
  // since it crosses the spine.
  logic answers_idle;

  assign answers_idle = ~|answer_valid;

  always_comb begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      notice_valid[p] = answer_valid[p] | (fill_known & answers_idle & fresh_first_lane[p]);
      notice_slot[p] = answer_valid[p] ? answer_slot[p] : fresh_waiter[0].slot;
    end
  end

  // WAITERS STILL TO ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < N_PARTITIONS; p++) begin
        for (int e = 0; e < BANK_QUEUE; e++) begin
          for (int w = 0; w < BANK_WAITERS; w++) begin
            logic picked;
            logic fresh;

            picked = answer_load[p] & stored_use & stored_pick[e][w];
            fresh = fill_known & (fill_index == QUEUE_W'(e))
                  & ((~((fresh_pick | fresh_direct) & (w == 0)) & ~(fresh_second & (w == 1))
                      & (COUNT_W'(w) < fresh_count) & (fresh_waiter[w].partition == 2'(p)))
                     | (join_fresh & (fresh_count == COUNT_W'(w)) & (s1_partition == 2'(p))));
            pending[p][e][w] <= (pending[p][e][w] & ~picked) | fresh;
          end
        end
      end
    end
  end

  // ARRIVAL ORDER OF THE LINES
  always_ff @(posedge clk) begin
    if (fill_known) begin
      for (int i = 0; i < BANK_QUEUE; i++) begin
        for (int j = i + 1; j < BANK_QUEUE; j++) begin
          if (fill_index == QUEUE_W'(i)) begin
            earlier[i][j] <= 1'b0;
          end else if (fill_index == QUEUE_W'(j)) begin
            earlier[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < BANK_QUEUE; e++) begin
      logic waiting;

      waiting = 1'b0;
      for (int p = 0; p < N_PARTITIONS; p++) begin
        waiting = waiting | (|pending[p][e]);
      end
      entry_done[e] = entry_valid[e] & (entry_state[e] == ENTRY_FILL) & ~waiting;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // QUEUE UPDATE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_done) | ({{(BANK_QUEUE-1){1'b0}}, allocate} << free_index);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      entry_state[issue_index] <= ENTRY_WAIT;
    end

    if (fill_known) begin
      entry_state[fill_index] <= ENTRY_FILL;
      entry_error[fill_index] <= fill_error;
    end

    if (join_entry) begin
      entry_count[join_index] <= entry_count[join_index] + COUNT_W'(1);
    end

    if (allocate) begin
      entry_state[free_index] <= ENTRY_ISSUE;
      entry_count[free_index] <= COUNT_W'(1);
    end
  end

  // GATED QUEUE REGISTERS
  // These are written a few times in an entry's life, so each group gets its own clock gate in
  // place of a hold multiplexer on every bit.
  for (genvar e = 0; e < BANK_QUEUE; e++) begin : g_entry
    logic                       entry_allocate;
    logic                       entry_snoop;
    logic                       entry_fresh;
    logic                       allocate_clk;
    logic                       word_clk;
    logic [BANK_SET_W-1:0]      set_q;
    logic [BANK_TAG_W-1:0]      tag_q;
    logic [1:0][BANK_TAG_W-1:0] word_q;

    assign entry_allocate = allocate & (free_index == QUEUE_W'(e));
    assign entry_fresh = fill_known & (fill_index == QUEUE_W'(e));

    // Every directory write updates the copies of its set.
    assign entry_snoop = dir_write & (entry_set[e] == fill_set);

    dfu_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (entry_allocate),
      .test_enable (scan_en),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      set_q <= s1_set;
      tag_q <= s1_tag;
    end

    assign entry_set[e] = set_q;
    assign entry_tag[e] = tag_q;

    dfu_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (entry_allocate | entry_snoop),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (entry_allocate) begin
        word_q <= allocate_word;
      end else begin
        word_q <= fill_tags;
      end
    end

    assign entry_word[e] = word_q;

    for (genvar w = 0; w < BANK_WAITERS; w++) begin : g_waiter
      logic                     waiter_write;
      logic                     waiter_clk;
      logic                     result_clk;
      waiter_t                  waiter_q;
      logic [LINE_OFFSET_W-1:0] offset_q;
      logic [KEY_W-1:0]         result_q;

      assign waiter_write = (join_entry & (join_index == QUEUE_W'(e))
                             & (entry_count[e] == COUNT_W'(w)))
                          | (entry_allocate & (w == 0));

      dfu_clock_gate u_waiter_gate (
        .clk         (clk),
        .enable      (waiter_write),
        .test_enable (scan_en),
        .gated_clk   (waiter_clk)
      );

      always_ff @(posedge waiter_clk) begin
        waiter_q <= s1_waiter;
        offset_q <= s1_offset;
      end

      // A requester that joined the waiter's tracker entry after its lookup raises the waiter's
      // count of requesters, so that the line's next answer waits for it as well.
      logic       update_hit;
      logic [1:0] extra_q;

      assign update_hit = update_valid & (waiter_q.partition == update_partition) & (waiter_q.slot == update_slot)
                        & entry_valid[e] & (COUNT_W'(w) < entry_count[e]);

      always_ff @(posedge clk) begin
        if (waiter_write) begin
          extra_q <= s1_update_hit ? update_extra : s1_waiter.extra;
        end else if (update_hit) begin
          extra_q <= update_extra;
        end
      end

      assign entry_waiter[e][w] = {waiter_q.partition, waiter_q.slot, extra_q, waiter_q.resend};
      assign entry_offset[e][w] = offset_q;

      dfu_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (entry_fresh),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
      );

      // The waiter after the line's last one takes the joining lookup's tag, whether a lookup joins
      // or not, so the write does not wait for the queue match.
      always_ff @(posedge result_clk) begin
        if (fresh_count == COUNT_W'(w)) begin
          result_q <= join_tag;
        end else begin
          result_q <= fresh_tag[w];
        end
      end

      assign entry_result[e][w] = result_q;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ENTRIES KEPT FOR RETRIED LOOKUPS

  // Every lookup answered with retry is marked by partition and slot until a lookup of that slot
  // is answered otherwise. Once RETRY_GRACE entries have been allocated while any mark stood, the
  // marks are copied as the kept set, and until each lookup of that set has been answered a free
  // entry goes only to a resend in it. A lookup retried later waits for the next round, so a
  // partition whose first lookups keep missing cannot hold the entries for itself.
  localparam int          SLOTS       = TRACKER_DEPTH;
  localparam logic [6:0]  RETRY_GRACE = 7'd96;

  logic [N_PARTITIONS-1:0][SLOTS-1:0] retried;
  logic [N_PARTITIONS-1:0][SLOTS-1:0] retried_next;
  logic [N_PARTITIONS-1:0][SLOTS-1:0] kept;
  logic [N_PARTITIONS-1:0][SLOTS-1:0] kept_next;
  logic [N_PARTITIONS-1:0][SLOTS-1:0] s1_lookup;        // one-hot partition and slot
  logic [6:0]                         passed;           // entries allocated since a mark stood
  logic                               kept_empty;
  logic                               kept_start;
  logic                               s1_retry;
  logic                               s1_answered;

  always_comb begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      for (int e = 0; e < SLOTS; e++) begin
        s1_lookup[p][e] = (s1_partition == 2'(p)) & (s1_slot == SLOT_W'(e));
      end
    end
  end

  assign kept_empty = ~|kept;
  assign kept_start = kept_empty & (passed == RETRY_GRACE);
  assign allocate_allowed = kept_empty ? ~kept_start : (s1_resend & |(kept & s1_lookup));
  assign s1_retry = s1_valid & (s1_status == TAG_RETRY);
  assign s1_answered = s1_valid & (s1_status != TAG_RETRY);

  always_comb begin
    retried_next = retried;
    kept_next = kept;
    if (s1_retry) begin
      retried_next = retried | s1_lookup;
    end
    if (s1_answered) begin
      retried_next = retried & ~s1_lookup;
      kept_next = kept & ~s1_lookup;
    end
    if (kept_start) begin
      kept_next = retried_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      retried <= '0;
      kept <= '0;
    end else begin
      retried <= retried_next;
      kept <= kept_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || kept_start || !kept_empty || !(|retried)) begin
      passed <= '0;
    end else if (allocate) begin
      passed <= passed + 7'd1;
    end
  end

  // Room is shown to every partition while no entry is kept, and only to the kept set's own
  // partitions while one is. It follows the set a cycle late, and a resend sent on it is retried.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= '1;
    end else begin
      for (int p = 0; p < N_PARTITIONS; p++) begin
        room[p] <= free_found & (kept_empty ? ~kept_start : |kept[p]);
      end
    end
  end

  assign idle = ~|entry_valid & ~install_active & ~probe_valid & ~s1_valid & ~issue_valid & ~read_valid
              & ~|answer_valid;

  // ---------------------------------------------------------------------------------------------
  // VALID AND LRU

  // The clear takes one edge more than the reset and the barrier that cause it. No lookup reaches
  // the directory that soon after either.
  always_ff @(posedge clk) begin
    valid_clear <= ~rst_n | clear;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SETS; i++) begin
      if (valid_clear) begin
        way_valid[i] <= '0;
        lru[i] <= 1'b0;
      end else begin
        if (s1_valid && s1_hit && s1_set_high[i / 8] && s1_set_low[i % 8]) begin
          lru[i] <= ~s1_way;
        end
        if (dir_write && fill_set_high[i / 8] && fill_set_low[i % 8]) begin
          way_valid[i] <= fill_set_valid | (2'b01 << install_way);
          lru[i] <= ~install_way;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // TAG SELECT AND RESULT

  // The 4-bit tag is taken from the line macro's output straight into the return register, so the
  // line word itself is never registered.
  logic [KEY_W-1:0] lookup_tag_selected;

  assign lookup_tag_selected = s1_hit ? line_tag(line_rdata, s1_offset) : direct_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_slot <= '0;
      result_status <= '0;
      result_tag <= '0;
    end else begin
      for (int p = 0; p < N_PARTITIONS; p++) begin
        if (answer_sent[p]) begin
          result_valid[p] <= 1'b1;
          result_slot[p] <= answer_slot[p];
          result_status[p] <= answer_failed[p] ? TAG_ERROR : TAG_HIT;
          result_tag[p] <= answer_tag[p];
        end else if (fresh_direct && fresh_first_lane[p]) begin
          result_valid[p] <= 1'b1;
          result_slot[p] <= fresh_waiter[0].slot;
          result_status[p] <= fill_error ? TAG_ERROR : TAG_HIT;
          result_tag[p] <= fill_error ? '0 : fresh_tag[0];
        end else if (s1_valid && s1_partition == 2'(p)) begin
          result_valid[p] <= 1'b1;
          result_slot[p] <= s1_slot;
          result_status[p] <= s1_status;
          result_tag[p] <= lookup_tag_selected;
        end else begin
          result_valid[p] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // MACROS AND THEIR BIST ENGINES

  logic               line_bist_ce;
  logic               line_bist_we;
  logic [7:0]         line_bist_addr;
  logic [LINE_W-1:0]  line_bist_wdata;
  logic               dir_bist_ce;
  logic               dir_bist_we;
  logic [6:0]         dir_bist_addr;
  logic [DIR_W-1:0]   dir_bist_wdata;

  dfu_sram_256x256 u_line (
    .clk        (clk),
    .ce         (line_ce),
    .we         (line_we),
    .addr       (line_addr),
    .wdata      (line_buffer),
    .rdata      (line_rdata),
    .bist_en    (bist_en),
    .bist_ce    (line_bist_ce),
    .bist_we    (line_bist_we),
    .bist_addr  (line_bist_addr),
    .bist_wdata (line_bist_wdata)
  );

  dfu_sram_128x64 u_dir (
    .clk        (clk),
    .ce         (dir_ce),
    .we         (dir_we),
    .addr       (dir_addr),
    .wdata      (dir_wdata),
    .rdata      (dir_rdata),
    .bist_en    (bist_en),
    .bist_ce    (dir_bist_ce),
    .bist_we    (dir_bist_we),
    .bist_addr  (dir_bist_addr),
    .bist_wdata (dir_bist_wdata)
  );

  dfu_mbist_macro #(
    .ADDR_W (8),
    .DATA_W (LINE_W)
  ) u_line_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .abort     (bist_abort),
    .busy      (bist_busy[0]),
    .done      (bist_done[0]),
    .fail      (bist_fail[0]),
    .signature (bist_signature[0]),
    .mem_ce    (line_bist_ce),
    .mem_we    (line_bist_we),
    .mem_addr  (line_bist_addr),
    .mem_wdata (line_bist_wdata),
    .mem_rdata (line_rdata)
  );

  dfu_mbist_macro #(
    .ADDR_W (7),
    .DATA_W (DIR_W)
  ) u_dir_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .abort     (bist_abort),
    .busy      (bist_busy[1]),
    .done      (bist_done[1]),
    .fail      (bist_fail[1]),
    .signature (bist_signature[1]),
    .mem_ce    (dir_bist_ce),
    .mem_we    (dir_bist_we),
    .mem_addr  (dir_bist_addr),
    .mem_wdata (dir_bist_wdata),
    .mem_rdata (dir_rdata)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(kept & ~retried)));   // every kept lookup is still marked
    end
  end

endmodule
