package dfu_tb_pkg;

  import dfu_pkg::*;
  import dfu_ref_model::*;

  // RANDOM SOURCE
  // A counter through the model's mixer, so that a run repeats exactly from its seed whatever
  // the simulator does with $urandom.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed_value);
      state = reference_model::mix(seed_value ^ 64'h5EED_0F_C417_0A11);
    endfunction

    function int unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return 32'(reference_model::mix(state));
    endfunction

    function longint unsigned next64();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return reference_model::mix(state);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int permille);
      return int'(next() % 1000) < permille;
    endfunction
  endclass

  // CORE REQUESTS
  typedef struct {
    logic [31:0] index;
    logic [3:0]  context_number;
    longint      earliest;
    bit          must_miss;
    bit          must_hit;
    bit          must_tag_miss;
    bit          must_tag_hit;
  } offer_t;

  typedef struct {
    logic [63:0]    request;
    longint         accept_cycle;
    outcome_t       expected [2];
    int             alternatives;
    context_entry_t entry;
    logic [47:0]    table_base;
    int unsigned    generation;
    bit             must_miss;
    bit             must_hit;
    bit             must_tag_miss;
    bit             must_tag_hit;
    bit             directed;
  } pending_t;

  // One response of a completion group. The group's order is the order in which the lookups
  // reached the bank, then acceptance within one entry. A first lookup reaches it a fixed number
  // of edges after its descriptor's beat.
  typedef struct {
    int          core;
    longint      descriptor_beat;
    longint      lookup_cycle;
    longint      accept_cycle;
    longint      transfer_cycle;
    logic [63:0] request;
    bit          queue_full;
    bit          bounded;
    bit          line_buffer;
    bit          directed;
    int          bank;            // bank that answered its lookup, or -1
  } member_t;

  // A tag-line read as the AXI port saw it; the slot names the bank's miss-queue entry.
  typedef struct {
    logic [47:0] addr;
    int          slot;
    longint      address_cycle;
    longint      beat_cycle;
  } line_read_t;

  // The tag-line read that answers a fill, as the ports show it, and whether its first lookup
  // certainly found the bank's miss queue full.
  typedef struct {
    longint line_beat;
    longint read;
    bit     queue_full;
  } line_answer_t;

  // A first lookup of a tag line and the key of the fill that sent it.
  typedef struct {
    longint grant;
    longint fill;
  } line_lookup_t;

  // A fill in its partition's lane. A bounded fill's own bound b is 13 + k edges after the
  // completing beat, and b' is b raised by its bank's lane. A queue-full fill stands in the lane
  // with b at its transfer and is never judged. A directed fill is judged by its own phase.
  typedef struct {
    longint      group;
    longint      bound;
    longint      bank_bound;
    int          rank;
    int          group_size;
    int          bank;
    longint      lookup;
    longint      lookup_cycle;
    bit          queue_full;
    longint      completing;
    longint      transfer_cycle;
    longint      accept_cycle;
    logic [63:0] request;
    bit          directed;
  } lane_fill_t;

  // A response of a directed phase.
  typedef struct {
    int          core;
    logic [63:0] request;
    longint      accept_cycle;
    longint      transfer_cycle;
  } transfer_t;

  // Two responses of one group in different partitions that left against the group's order, by
  // partition and acceptance. They are an order miss unless the lane rule delayed either of them.
  typedef struct {
    longint one;
    longint other;
    string  message;
  } held_order_t;

  // A tag-line beat of one bank, and whether the bank installed the line.
  typedef struct {
    longint      cycle;
    logic [47:0] addr;
    bit          installed;
  } bank_beat_t;

  typedef struct {
    bit enabled;
    int miss_permille;
    int tag_miss_permille;
    int gap_permille;
    int backpressure_permille;
    bit random_pool;
    int fresh_context;
  } profile_t;

  function automatic logic [63:0] request_word(logic [15:0] id, logic [3:0] context_number,
                                               logic [31:0] index);
    return {id, 12'h000, context_number, index};
  endfunction

  // COMMAND PACKETS
  typedef enum int {
    PACKET_CONTEXT_WRITE,
    PACKET_INVALIDATE,
    PACKET_INVALIDATE_TAGS,
    PACKET_SET_TAG_BASE,
    PACKET_DROPPED
  } packet_kind_t;

  typedef struct {
    packet_kind_t   kind;
    logic [3:0]     mask;
    int             context_number;
    bit             all;
    context_entry_t entry;
    logic [47:0]    table_base;
    int             length;
  } packet_t;

  typedef struct {
    logic [63:0] data;
    int          packet;
    bit          header;
    bit          last;
    bit          acknowledged;
  } beat_t;

  function automatic logic [63:0] header_word(logic [7:0] target, logic [7:0] opcode,
                                              logic [7:0] length, logic [3:0] mask,
                                              logic [3:0] context_number, bit all);
    return {target, opcode, length, mask, context_number, all, 31'h0};
  endfunction

  function automatic logic [63:0] context_payload(context_entry_t entry, int beat);
    case (beat)
      1:       return {entry.valid, 11'h0, entry.key, entry.heap_base[47:5], 5'h0};
      2:       return {32'h0, entry.heap_count};
      3:       return {28'h0, entry.aperture_base};
      default: return {28'h0, entry.aperture_limit};
    endcase
  endfunction

  // MBIST STATUS REGISTER
  localparam int STATUS_BITS = 273;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1DF0_0001;

endpackage
