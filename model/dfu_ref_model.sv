package dfu_ref_model;

  import dfu_pkg::*;

  // MEMORY LAYOUT
  // Addresses with bit 47 set hold tag tables, the rest hold descriptor heaps. Resource pages fall
  // in a warm window of 64 tag lines, which stays in the tag cache, in a cold window of 2^18
  // lines, which a request seldom meets twice, or on eight cluster lines 256 lines apart, which
  // share one directory set of tag bank 0.
  localparam logic [35:0] WARM_PAGE0     = 36'h0_1000_0000;
  localparam int          WARM_PAGES     = 4096;
  localparam logic [35:0] CLUSTER_PAGE0  = 36'h0_1004_0000;
  localparam int          CLUSTER_LINES  = 8;
  localparam int          CLUSTER_STRIDE = 256 * 64;
  localparam logic [35:0] COLD_PAGE0     = 36'h0_1010_0000;
  localparam int          COLD_PAGES     = 1 << 24;
  localparam logic [35:0] APERTURE_BASE  = WARM_PAGE0;
  localparam logic [35:0] APERTURE_LIMIT = COLD_PAGE0 + COLD_PAGES + 36'd16;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // NULL CAUSES
  typedef enum int {
    CAUSE_NONE,
    CAUSE_CONTEXT,
    CAUSE_BOUNDS,
    CAUSE_READ_ERROR,
    CAUSE_APERTURE,
    CAUSE_TAG_ERROR,
    CAUSE_KEY
  } cause_t;

  // Descriptor placement, chosen by a hash of the descriptor's address.
  typedef enum int {
    PLACE_WARM,
    PLACE_COLD,
    PLACE_CLUSTER,
    PLACE_SIZE_ZERO,
    PLACE_BELOW_APERTURE,
    PLACE_ABOVE_APERTURE,
    PLACE_END_OVERFLOW
  } placement_t;

  typedef struct packed {
    logic        valid;
    logic [47:0] heap_base;
    logic [31:0] heap_count;
    logic [35:0] aperture_base;
    logic [35:0] aperture_limit;
    logic [3:0]  key;
  } context_entry_t;

  typedef struct {
    bit           null_response;
    logic [255:0] data;
    cause_t       cause;
    bit           fetched;
    logic [47:0]  descriptor_addr;
    bit           has_page;
    logic [35:0]  page;
    logic [47:0]  tag_line_addr;
  } outcome_t;

  typedef struct {
    logic [15:0] signature;
    bit          fail;
  } bist_result_t;

  class reference_model;

    longint unsigned  seed;
    int unsigned      tag_generation;
    context_entry_t   contexts [N_PARTITIONS][16];
    logic [47:0]      tag_base;
    logic [1:0]       error_map [logic [47:0]];

    function new(longint unsigned seed_value);
      seed = seed_value;
      tag_generation = 0;
      reset();
    endfunction

    // STATE
    function void reset();
      for (int p = 0; p < N_PARTITIONS; p++) begin
        for (int c = 0; c < 16; c++) contexts[p][c] = '0;
      end
      tag_base = '0;
    endfunction

    function void write_context(int partition, int context_number, context_entry_t entry);
      contexts[partition][context_number] = entry;
    endfunction

    // HASHING
    static function longint unsigned mix(longint unsigned value);
      longint unsigned x;
      x = value + 64'h9E37_79B9_7F4A_7C15;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      return x ^ (x >> 31);
    endfunction

    function longint unsigned hash(logic [47:0] addr, int salt);
      return mix(seed ^ mix({16'h0, addr} ^ (longint'(salt) << 48)));
    endfunction

    // DESCRIPTOR MEMORY
    function placement_t placement(logic [47:0] addr);
      int unsigned pick;
      pick = hash(addr, 1) % 256;
      if (pick < 3) return PLACE_SIZE_ZERO;
      if (pick < 5) return PLACE_BELOW_APERTURE;
      if (pick < 7) return PLACE_ABOVE_APERTURE;
      if (pick < 8) return PLACE_END_OVERFLOW;
      if (pick < 16) return PLACE_CLUSTER;
      if (pick < 72) return PLACE_COLD;
      return PLACE_WARM;
    endfunction

    function logic [255:0] descriptor_word(logic [47:0] addr);
      logic [255:0] word;
      logic [35:0]  page;
      logic [47:0]  base;
      logic [31:0]  size;
      longint unsigned position;

      for (int i = 0; i < 4; i++) word[64*i +: 64] = hash(addr, 8 + i);
      position = hash(addr, 2);
      size = 32'd1 + 32'(hash(addr, 3) % 16384);
      case (placement(addr))
        PLACE_WARM:           page = WARM_PAGE0 + 36'(position % WARM_PAGES);
        PLACE_COLD:           page = COLD_PAGE0 + 36'(position % COLD_PAGES);
        PLACE_CLUSTER:        page = CLUSTER_PAGE0 + 36'((position % CLUSTER_LINES) * CLUSTER_STRIDE)
                                     + 36'((position >> 8) % 64);
        PLACE_SIZE_ZERO: begin
          page = WARM_PAGE0 + 36'(position % WARM_PAGES);
          size = 32'd0;
        end
        PLACE_BELOW_APERTURE: page = APERTURE_BASE - 36'd1 - 36'(position % 64);
        PLACE_ABOVE_APERTURE: begin
          page = APERTURE_LIMIT - 36'(position % 4);
          size = 32'h0040_0000;
        end
        default: page = 36'hF_FFFF_FFFF;
      endcase
      base = {page, 12'(hash(addr, 4))};
      if (placement(addr) == PLACE_END_OVERFLOW) size = 32'h0001_0000;
      word[47:0] = base;
      word[95:64] = size;
      return word;
    endfunction

    // TAG TABLES
    // Half the tags of a table equal address bits 43:40 of its line, so the tag base chooses the
    // key that passes. The other half are drawn at random, and the draw changes with
    // tag_generation, so that a line read from the wrong place or a stale table shows in about
    // half the descriptors that use it.
    function logic [3:0] table_tag(logic [47:0] line_addr, int position, int unsigned generation);
      longint unsigned draw;
      draw = hash({line_addr[47:5], 5'd0} ^ (48'(generation) << 20), 64 + position);
      if (draw[0]) return 4'(draw >> 8);
      return line_addr[43:40];
    endfunction

    function logic [255:0] tag_line_word(logic [47:0] line_addr);
      logic [255:0] word;
      for (int i = 0; i < 64; i++) word[4*i +: 4] = table_tag(line_addr, i, tag_generation);
      return word;
    endfunction

    // A tag as the block reads it, from whatever the tag base points at.
    function logic [3:0] memory_tag(logic [47:0] line_addr, int position, int unsigned generation);
      logic [255:0] word;
      if (line_addr[47]) return table_tag(line_addr, position, generation);
      word = descriptor_word(line_addr);
      return word[4*position +: 4];
    endfunction

    // AXI SLAVE CONTENT
    function logic [255:0] memory_word(logic [47:0] addr);
      if (addr[47]) return tag_line_word(addr);
      return descriptor_word(addr);
    endfunction

    function logic [1:0] memory_response(logic [47:0] addr);
      logic [47:0] aligned;
      aligned = {addr[47:5], 5'd0};
      if (error_map.exists(aligned)) return error_map[aligned];
      return RESP_OKAY;
    endfunction

    function logic [47:0] tag_line_of(logic [35:0] page, logic [47:0] table_base);
      return {table_base[47:5], 5'd0} + ({12'd0, page} >> 6 << 5);
    endfunction

    // REQUEST OUTCOME
    // Evaluates a request with the context values, tag base and tag-table generation given, so
    // that a scoreboard can also ask for the outcome under values about to change.
    function outcome_t evaluate_with(context_entry_t entry, int context_number, logic [31:0] index,
                                     logic [47:0] table_base, int unsigned generation);
      outcome_t     result;
      logic [48:0]  descriptor_end;
      logic [255:0] word;
      logic [47:0]  base;
      logic [31:0]  size;
      logic [48:0]  resource_end;
      logic [3:0]   tag;

      result = '{null_response: 1'b1, data: '0, cause: CAUSE_NONE, fetched: 1'b0,
                 descriptor_addr: '0, has_page: 1'b0, page: '0, tag_line_addr: '0};

      if (context_number >= N_CTX || !entry.valid) begin
        result.cause = CAUSE_CONTEXT;
        return result;
      end

      descriptor_end = {1'b0, entry.heap_base} + ({17'd0, index} << 5);
      if (index >= entry.heap_count || descriptor_end[48]) begin
        result.cause = CAUSE_BOUNDS;
        return result;
      end

      result.fetched = 1'b1;
      result.descriptor_addr = descriptor_end[47:0];
      if (memory_response(result.descriptor_addr) != RESP_OKAY) begin
        result.cause = CAUSE_READ_ERROR;
        return result;
      end

      word = memory_word(result.descriptor_addr);
      base = word[47:0];
      size = word[95:64];
      resource_end = {1'b0, base} + {17'd0, size} - 49'd1;
      result.has_page = 1'b1;
      result.page = base[47:12];
      result.tag_line_addr = tag_line_of(base[47:12], table_base);
      if (size == 0 || resource_end[48] || base[47:12] < entry.aperture_base ||
          resource_end[47:12] > entry.aperture_limit) begin
        result.cause = CAUSE_APERTURE;
        return result;
      end

      if (memory_response(result.tag_line_addr) != RESP_OKAY) begin
        result.cause = CAUSE_TAG_ERROR;
        return result;
      end

      tag = memory_tag(result.tag_line_addr, int'(base[17:12]), generation);
      if (tag != entry.key) begin
        result.cause = CAUSE_KEY;
        return result;
      end

      result.null_response = 1'b0;
      result.data = word;
      return result;
    endfunction

    function outcome_t evaluate(int partition, logic [63:0] request);
      int context_number;
      context_number = int'(request[35:32]);
      return evaluate_with(contexts[partition][context_number], context_number, request[31:0],
                           tag_base, tag_generation);
    endfunction

    // MEMORY BIST
    // Sequencer of one macro: three backgrounds, each written ascending, read and inverted
    // ascending, then read and restored descending. A stuck output bit (stuck_bit >= 0) forces
    // every read to stuck_value at that bit.
    static function logic [15:0] signature_step(logic [15:0] state, logic [15:0] slice);
      logic [15:0] next;
      next = (state << 1) ^ slice;
      if (state[15]) next = next ^ 16'h0291;
      return next;
    endfunction

    static function logic [255:0] background_word(int background, int addr, int width);
      logic [255:0] word;
      word = '0;
      for (int i = 0; i < width; i++) begin
        case (background)
          0:       word[i] = 1'b0;
          1:       word[i] = 1'b1;
          default: word[i] = 1'(i ^ addr);
        endcase
      end
      return word;
    endfunction

    static function bist_result_t bist_signature(int depth, int width, int stuck_bit, bit stuck_value);
      bist_result_t result;
      logic [255:0] expected;
      logic [255:0] mask;
      logic [255:0] read_word;
      int           slices;
      int           addr;

      result.signature = '0;
      result.fail = 1'b0;
      slices = width / 16;
      mask = '0;
      for (int i = 0; i < width; i++) mask[i] = 1'b1;

      for (int background = 0; background < 3; background++) begin
        for (int element = 1; element <= 2; element++) begin
          for (int step = 0; step < depth; step++) begin
            addr = (element == 1) ? step : depth - 1 - step;
            expected = background_word(background, addr, width);
            if (element == 2) expected = ~expected & mask;
            read_word = expected;
            if (stuck_bit >= 0) read_word[stuck_bit] = stuck_value;
            if (read_word != expected) result.fail = 1'b1;
            result.signature = signature_step(result.signature, read_word[16*(addr % slices) +: 16]);
          end
        end
      end
      return result;
    endfunction

  endclass

  // MACRO GEOMETRY
  // Depth and width of MBIST macro k, numbered as in the MBIST_STATUS register.
  function automatic int macro_depth(int k);
    if (k < 12) return (k % 3 == 2) ? 128 : 256;
    return (k % 2 == 0) ? 256 : 128;
  endfunction

  function automatic int macro_width(int k);
    if (k < 12) return (k % 3 == 2) ? 64 : 128;
    return (k % 2 == 0) ? 256 : 64;
  endfunction

endpackage
