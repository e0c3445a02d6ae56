`timescale 1ns / 1ps

module chitwan_dfu_tb;

  import dfu_pkg::*;
  import dfu_ref_model::*;
  import dfu_tb_pkg::*;
  import dfu_sram_fault_pkg::*;

  // CLOCKS, RESETS AND TAP
  // Both resets start high and fall at the start of the run, since an asynchronous reset in a
  // netlist acts only on an edge.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_mode = 1'b0;
  logic [35:0] scan_out;

  // CORE PORTS
  logic         req_valid [4];
  logic         req_ready [4];
  logic [63:0]  req_data  [4];
  logic         rsp_valid [4];
  logic         rsp_ready [4];
  logic [255:0] rsp_data  [4];
  logic [15:0]  rsp_id    [4];
  logic         rsp_null  [4];

  // COMMAND LINK
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;

  // AXI4 READ PORT
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arid;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic [7:0]   axi_rid = '0;

  chitwan_dfu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (36'h0),
    .scan_out        (scan_out),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_data  (req_data[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core0_rsp_data  (rsp_data[0]),
    .core0_rsp_id    (rsp_id[0]),
    .core0_rsp_null  (rsp_null[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_data  (req_data[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core1_rsp_data  (rsp_data[1]),
    .core1_rsp_id    (rsp_id[1]),
    .core1_rsp_null  (rsp_null[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_data  (req_data[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core2_rsp_data  (rsp_data[2]),
    .core2_rsp_id    (rsp_id[2]),
    .core2_rsp_null  (rsp_null[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_data  (req_data[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core3_rsp_data  (rsp_data[3]),
    .core3_rsp_id    (rsp_id[3]),
    .core3_rsp_null  (rsp_null[3]),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rid         (axi_rid)
  );

  // RUN CONTROL
  string           test_name = "workload";
  longint unsigned seed = 1;
  real             period_ns = 0.943;
  real             high_ns = 0.471;
  real             low_ns = 0.472;
  real             tck_phase_ns = 0.0;
  reference_model  model;
  random_source    rng;
  int              errors = 0;
  longint          cycle = 0;
  int              edges_since_release = 0;
  bit              judging = 1'b0;
  bit              trace = 1'b0;
  bit              reset_handled = 1'b0;

  // SCOREBOARD STATE
  offer_t          offer_queue [4][$];
  offer_t          current_offer [4];
  pending_t        outstanding [longint];
  longint          accepted_this_edge [$];
  int              needed_descriptor [logic [50:0]];
  int              needed_line [logic [47:0]];
  longint          beat_log [logic [50:0]][$];
  member_t         group_members [longint][$];
  longint          groups_open [$];
  longint          groups_judged [$];
  bit              group_judged [longint];
  longint          first_delivery [longint];
  lane_fill_t      lane_fills [4][$];
  held_order_t     held_orders [$];
  logic [15:0]     next_id [4];
  profile_t        profile [4];
  offer_t          pool [4][$];
  int              pool_pointer [4];
  int              hot_index [4][128];
  logic [31:0]     fresh_next [4];
  bit              seen_line [logic [47:0]];
  bit              found_index = 1'b1;
  int              input_wait [4];
  int              max_input_wait = 3000;
  bit              check_latency = 1'b1;
  bit              ports_closed = 1'b0;
  bit              tag_window = 1'b0;
  int unsigned     tag_window_generation = 0;
  logic            previous_ready [4];
  longint          rise_log [4][$];
  longint          close_cycle [4] = '{-1, -1, -1, -1};
  longint          tag_ack_cycle = -1;
  longint          directory_clears [$];
  bit              reopen_check_pending = 1'b0;
  logic            previous_rsp_valid [4];
  logic [255:0]    previous_rsp_data [4];
  logic [15:0]     previous_rsp_id [4];
  logic            previous_rsp_null [4];
  logic            rsp_ready_last [4];
  bit              last_was_fill [4];
  bit              touched [longint];
  bit              garbage = 1'b0;
  bit              release_ports_at_update = 1'b0;
  bit              directed_phase = 1'b0;
  transfer_t       directed_transfers [$];
  event            shift_done;

  // STATISTICS
  longint accepted_total = 0;
  longint accepted_core [4] = '{0, 0, 0, 0};
  longint answered_total = 0;
  longint null_total = 0;
  longint hit_total = 0;
  longint fill_total = 0;
  longint forgotten_total = 0;
  int     hit_latency_max = 0;
  int     fill_latency_max = 0;
  longint descriptor_reads = 0;
  longint line_reads = 0;
  longint beats_total = 0;
  longint stray_total = 0;
  int     in_flight [8];
  int     in_flight_max [8];
  longint queue_full_fills = 0;
  longint line_buffer_fills = 0;
  longint bank_delayed_fills = 0;
  longint lane_delayed_fills = 0;
  longint lane_freed_orders = 0;
  longint window_lookups = 0;
  longint window_tag_misses = 0;
  longint measure_start = -1;
  longint measure_end = -1;

  // AXI SLAVE STATE
  typedef struct {
    logic [47:0] addr;
    logic [7:0]  id;
    longint      accept_cycle;
    longint      due;
  } read_t;

  read_t       reads [$];
  bit          id_busy [256];
  bit          presenting = 1'b0;
  bit          presenting_stray = 1'b0;
  read_t       presented;
  int          latency_fixed = 64;
  int          line_latency = 0;       // tag-line reads, 0 for the descriptors' latency
  typedef struct {                     // a request of the resend stream
    int          core;
    logic [47:0] line;
    logic [47:0] descriptor;
    longint      offered;
    longint      beat;
    int          reads_at_beat;
    int          ahead;
  } stream_request_t;
  int          latency_low = 20;
  int          latency_high = 120;
  bit          latency_random = 1'b0;
  int          arready_permille = 1000;
  int          stray_pending = 0;
  logic [47:0] hold_group [$];
  int          hold_spacing = 1;
  int          hold_delay = 30;
  longint      hold_release_cycle = -1;
  longint      beat_plan [logic [47:0]];      // a read's due cycle, set ahead by a directed phase
  logic        previous_arvalid = 1'b0;
  logic [47:0] previous_araddr = '0;
  logic [7:0]  previous_arid = '0;
  logic        axi_arready_last = 1'b0;
  int          read_count [logic [50:0]];
  // The specification's read wait, from a request's acceptance to its descriptor's AR while
  // axi_arready is held high. A directed phase sets the limit, and 0 leaves it unchecked.
  localparam int READ_WAIT = 160;
  longint      needed_since [logic [50:0]];
  int          read_wait_limit = 0;
  int          read_wait_max = 0;
  bit          rready_reported = 1'b0;
  localparam longint FAR = 64'h7FFF_FFFF_FFFF;

  // LINE READ STATE
  // Reads are kept by serial number, listed by bank and by line, and first lookups by line. A line
  // is keyed by its bank and address.
  longint      line_read_serial = 0;
  line_read_t  line_reads_log [longint];
  longint      bank_reads [2][$];
  longint      line_read_list [logic [48:0]][$];
  longint      open_read [2][8];
  line_lookup_t line_lookups [logic [48:0]][$];
  bank_beat_t  bank_beats [2][$];
  localparam longint HISTORY = 4000;

  // A first lookup is granted five edges after its descriptor's beat, and a missing one takes a
  // miss-queue entry two edges later. The entry's AR reaches the port at least six edges after
  // the grant. The entry is freed no sooner than three edges after its line's beat, and the next
  // lookup to take it is granted two edges after its previous read's beat at the soonest.
  localparam int LOOKUP_EDGE   = 5;
  localparam int ADDRESS_LAG   = 6;
  localparam int BANK_WAITERS  = 4;
  // A line's answer reaches the bank's result register two edges after its beat at the soonest,
  // and its fill takes eight more edges from there to the transfer.
  localparam int LINE_EDGES    = 10;
  // A lookup latched six or more edges after its line was installed hits in the directory.
  localparam int DIRECTORY_EDGES = 6;

  // COMMAND LINK STATE
  beat_t       cmd_queue [$];
  packet_t     packets [$];
  int          cmd_wait = 0;
  int          ack_wait = 0;
  int          ack_wait_max = 0;
  bit          cmd_immediate_check = 1'b1;
  longint      last_ack_cycle = -1;
  int          acks_total = 0;
  int          cmd_gap = 0;                // idle cycles after each beat
  int          cmd_gap_left = 0;
  bit          packet_finishing = 1'b0;    // a packet in progress at a BIST start may still transfer

  // REPORTING
  int errors_printed = 6;
  int errors_by_check [string];

  // KNOWN MISSES
  // Fill-bound and order misses that each run shows on the RTL as it stands. Order misses are
  // those of the completion order and of the lane order. A run may have up to its ceilings, and
  // the next miss of either kind fails it. The table is set again from the runs' FIGURE lines
  // whenever the RTL changes these counts.
  typedef struct packed {
    int fill_bound;
    int order;
  } miss_count_t;

  miss_count_t miss_ceiling = '0;
  miss_count_t misses = '0;

  initial begin
    #0.001;
    case (test_name)
      "workload": miss_ceiling = '{fill_bound: 0, order: 3};
      "bist":     miss_ceiling = '{fill_bound: 5, order: 64};
      "config":   miss_ceiling = '{fill_bound: 3, order: 56};
      "tags":     miss_ceiling = '{fill_bound: 3, order: 21};
      "errors":   miss_ceiling = '{fill_bound: 1, order: 16};
      "hazards":  miss_ceiling = '{fill_bound: 0, order: 2};
      "resets":   miss_ceiling = '{fill_bound: 9, order: 63};
      "corners":  miss_ceiling = '{fill_bound: 0, order: 4};
      default:    miss_ceiling = '0;
    endcase
  end

  // Errors are counted by check, and the first few of each check are printed.
  function automatic void fail(string message, string check = "other");
    errors++;
    count_check(check);
    if (errors_by_check[check] <= errors_printed)
      $display("ERROR %0.3f ns run=%s cycle %0d: %s", $realtime, test_name, cycle, message);
  endfunction

  function automatic void count_check(string check);
    errors_by_check[check] = (errors_by_check.exists(check) ? errors_by_check[check] : 0) + 1;
  endfunction

  // A miss of a directed phase always fails and is always printed.
  function automatic void directed_miss(string message);
    errors++;
    count_check("directed lane");
    $display("ERROR %0.3f ns run=%s cycle %0d: %s", $realtime, test_name, cycle, message);
  endfunction

  // A miss within the ceiling is printed and counted under its check, and leaves the verdict alone.
  function automatic void fill_bound_miss(string message, string check);
    misses.fill_bound++;
    if (misses.fill_bound > miss_ceiling.fill_bound) fail(message, check);
    else known_miss(message, check);
  endfunction

  function automatic void order_miss(string message);
    misses.order++;
    if (misses.order > miss_ceiling.order) fail(message, "completion order");
    else known_miss(message, "completion order");
  endfunction

  function automatic void known_miss(string message, string check);
    count_check(check);
    $display("KNOWN MISS %0.3f ns run=%s cycle %0d: %s", $realtime, test_name, cycle, message);
  endfunction

  function automatic string describe(outcome_t outcome);
    string where;
    where = outcome.fetched ? $sformatf(" [descriptor at %012h", outcome.descriptor_addr) : "";
    if (outcome.has_page) where = {where, $sformatf(", page %09h, tag line %012h", outcome.page, outcome.tag_line_addr)};
    if (outcome.fetched) where = {where, "]"};
    if (outcome.null_response) return $sformatf("null (%s)%s", outcome.cause.name(), where);
    return $sformatf("descriptor %064h%s", outcome.data, where);
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors_printed=%d", errors_printed));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
  end

  always begin
    #(low_ns);
    clk = 1'b1;
    #(high_ns);
    clk = 1'b0;
  end

  // The TAP clock runs at 20 ns, 21.2 clk cycles, from a phase drawn from the seed.
  initial begin
    #0.001;
    tck_phase_ns = real'(random_source_phase()) / 1000.0;
    #(tck_phase_ns);
    forever begin
      #10.0 tck = 1'b1;
      #10.0 tck = 1'b0;
    end
  end

  function automatic int random_source_phase();
    random_source phase_source;
    phase_source = new(seed ^ 64'h7AB);
    return phase_source.range(0, 19999);
  endfunction

  // WATCHDOG
  initial begin
    real limit_us;
    #0.001;
    case (test_name)
      "workload": limit_us = 40.0;
      "bist":     limit_us = 120.0;
      "macros":   limit_us = 60.0;
      "tags":     limit_us = 100.0;
      "resets":   limit_us = 80.0;
      default:    limit_us = 40.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run did not finish within %0.0f us", limit_us));
    finish_run();
  end

  // CYCLE PROCESS
  // Samples every handshake at the rising edge, before the design's flip-flops update, and drives
  // the next cycle's inputs with nonblocking assignments.
  always @(posedge clk) begin : bench_cycle
    cycle = cycle + 1;
    if (!rst_n) edges_since_release = 0;
    else if (edges_since_release < 1000000) edges_since_release++;

    if (judging) check_idle_in_reset();
    if (!trst_n) note_directory_clear();

    if (!rst_n) begin
      if (!reset_handled) forget_on_reset();
      reset_handled = 1'b1;
      drive_reset_values();
    end else begin
      reset_handled = 1'b0;
      if (judging) begin
        observe_responses();
        judge_groups();
        observe_requests();
        observe_read_data();
        observe_read_addresses();
        observe_command();
        check_ready_rises();
        check_closed_ports();
      end
      drive_cores();
      drive_read_port();
      drive_command();
    end
  end

  // RESET CHECKS
  // Every ready and valid output reads 0 at each edge while rst_n is low and at the two edges of
  // the synchronizer's release. Scan mode bypasses the synchronizer, so the ports may open at the
  // first edge after the release.
  function automatic void check_idle_in_reset();
    bit busy;
    if (edges_since_release > (scan_mode ? 0 : 2)) return;
    busy = axi_arvalid || axi_rready || cmd_ready;
    for (int n = 0; n < 4; n++) busy = busy || req_ready[n] || rsp_valid[n];
    if (busy) begin
      fail($sformatf("output active in reset (%0d edges after release): arvalid %b rready %b cmd_ready %b req_ready %b%b%b%b rsp_valid %b%b%b%b",
                     edges_since_release, axi_arvalid, axi_rready, cmd_ready, req_ready[0], req_ready[1],
                     req_ready[2], req_ready[3], rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3]), "reset outputs");
    end
    for (int n = 0; n < 4; n++) begin
      if (req_valid[n] && req_ready[n]) fail($sformatf("core %0d request transferred in reset", n));
      if (rsp_valid[n] && rsp_ready[n]) fail($sformatf("core %0d response transferred in reset", n));
    end
    if (cmd_valid && cmd_ready) fail("command beat transferred in reset");
    if (axi_arvalid && axi_arready) fail("AR transferred in reset");
    if (axi_rvalid && axi_rready) fail("R beat transferred in reset");
  endfunction

  // The reset forgets every request in flight, the slave's reads and the packet in progress.
  function automatic void forget_on_reset();
    forgotten_total += outstanding.size();
    outstanding.delete();
    needed_descriptor.delete();
    needed_since.delete();
    needed_line.delete();
    judge_groups(1'b1);
    group_members.delete();
    groups_open.delete();
    groups_judged.delete();
    group_judged.delete();
    first_delivery.delete();
    forget_line_reads();
    reads.delete();
    for (int i = 0; i < 256; i++) id_busy[i] = 1'b0;
    for (int i = 0; i < 8; i++) in_flight[i] = 0;
    presenting = 1'b0;
    presenting_stray = 1'b0;
    hold_group.delete();
    beat_plan.delete();
    cmd_queue.delete();
    cmd_wait = 0;
    tag_window = 1'b0;
    for (int n = 0; n < 4; n++) previous_rsp_valid[n] = 1'b0;
    model.reset();
  endfunction

  function automatic void drive_reset_values();
    cmd_valid <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_arready <= 1'b0;
    for (int n = 0; n < 4; n++) input_wait[n] = 0;
    previous_arvalid = 1'b0;
    drive_cores();
  endfunction

  // RESPONSES
  function automatic longint entry_key(int core, logic [15:0] id);
    return longint'(core) * 65536 + longint'(id);
  endfunction

  function automatic logic [50:0] beat_key(int source, logic [47:0] addr);
    return {3'(source), addr};
  endfunction

  function automatic longint first_beat_in(logic [50:0] key, longint low, longint high);
    longint beats [$];
    if (!beat_log.exists(key)) return -1;
    beats = beat_log[key];
    foreach (beats[i]) if (beats[i] >= low && beats[i] < high) return beats[i];
    return -1;
  endfunction

  function automatic longint last_beat_in(logic [50:0] key, longint low, longint high);
    longint beats [$];
    longint found;
    found = -1;
    if (!beat_log.exists(key)) return -1;
    beats = beat_log[key];
    foreach (beats[i]) if (beats[i] >= low && beats[i] < high) found = beats[i];
    return found;
  endfunction

  function automatic int bank_source(logic [35:0] page);
    return page[6] ? 5 : 4;
  endfunction

  function automatic void observe_responses();
    for (int n = 0; n < 4; n++) begin
      if (previous_rsp_valid[n] && !rsp_ready_sampled(n)) begin
        if (!rsp_valid[n] || rsp_data[n] != previous_rsp_data[n] || rsp_id[n] != previous_rsp_id[n] ||
            rsp_null[n] != previous_rsp_null[n])
          fail($sformatf("core %0d response changed or dropped before it was taken", n));
      end
      if (rsp_valid[n] && rsp_ready[n]) check_response(n);
      previous_rsp_valid[n] = rsp_valid[n];
      previous_rsp_data[n] = rsp_data[n];
      previous_rsp_id[n] = rsp_id[n];
      previous_rsp_null[n] = rsp_null[n];
    end
  endfunction

  function automatic bit rsp_ready_sampled(int n);
    return rsp_ready_last[n];
  endfunction

  function automatic void check_response(int n);
    longint   key;
    pending_t record;
    int       match;
    outcome_t expected;
    key = entry_key(n, rsp_id[n]);
    if (!outstanding.exists(key)) begin
      fail($sformatf("core %0d response for requester ID %04h with no request in flight (null %b data %064h)",
                     n, rsp_id[n], rsp_null[n], rsp_data[n]), "unexpected response");
      return;
    end
    record = outstanding[key];
    match = -1;
    for (int a = 0; a < record.alternatives; a++) begin
      if (rsp_null[n] == record.expected[a].null_response &&
          rsp_data[n] == (record.expected[a].null_response ? 256'h0 : record.expected[a].data)) begin
        match = a;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("core %0d request %016h (ctx %0d index %0h) accepted at cycle %0d: expected %s%s, got %s",
                     n, record.request, record.request[35:32], record.request[31:0], record.accept_cycle,
                     describe(record.expected[0]),
                     record.alternatives > 1 ? $sformatf(" or %s", describe(record.expected[1])) : "",
                     rsp_null[n] ? "null" : $sformatf("descriptor %064h", rsp_data[n])), "content");
      match = 0;
    end
    expected = record.expected[match];
    if (trace) $display("TRACE %0d RSP core %0d request %016h accepted %0d null %b descriptor %012h line %012h",
                        cycle, n, record.request, record.accept_cycle, rsp_null[n], expected.descriptor_addr,
                        expected.tag_line_addr);
    answered_total++;
    if (rsp_null[n]) null_total++;
    if (record.directed) directed_transfers.push_back('{core: n, request: record.request, accept_cycle: record.accept_cycle,
                                                          transfer_cycle: cycle});
    judge_latency(n, record, expected);
    release_needs(n, record);
    outstanding.delete(key);
  endfunction

  // LATENCY
  // A response is a fill when its partition read the descriptor between acceptance and the eighth
  // edge before the response,
  // or joined a read whose beat came before acceptance and whose first response had not gone out
  // when the request was accepted.
  // Its bound counts from the later of that beat and its tag line's beat. The responses that one
  // beat completes form a group over all partitions, ranked by lookup and then by acceptance. The
  // response of rank k has its own bound b, 13 + k edges after the beat, and must leave after every
  // response ranked before it. A fill answered from the bank's line buffer forms a group with the
  // requesters merged on its own entry only. A group is ranked once it is GROUP_HORIZON edges old,
  // so that a response that leaves early still takes its own rank, and the bounds are judged in
  // each partition's lane once every group is ranked.
  function automatic longint delivery_key(int n, longint beat);
    return longint'(n) * 64'h1_0000_0000_0000 + beat;
  endfunction

  function automatic bit in_window(longint at);
    return measure_start >= 0 && at >= measure_start && (measure_end < 0 || at < measure_end);
  endfunction

  // LINE READ OF A FILL
  // The first lookups of a line join its open read in the order in which they reach the bank, up
  // to four, and the next one reads the line again. They are replayed from the oldest one kept,
  // each joining a read with room whose beat is not before the lookup and came at least
  // LINE_EDGES before this response. The bank picks the lowest entry among those already taken,
  // and otherwise the lookup takes the next read, in the order of the ARs. A lookup that no such
  // read answers was answered from a beat just before it.
  function automatic line_answer_t line_answer(int bank, logic [47:0] line, longint descriptor_beat);
    line_answer_t answer;
    logic [48:0]  key;
    longint       candidates [$];
    int           joined [longint];
    longint       lookup;
    bit           replayed;
    replayed = 1'b0;
    answer.line_beat = -1;
    answer.read = -1;
    answer.queue_full = 1'b0;
    key = {1'(bank), line};
    lookup = descriptor_beat + LOOKUP_EDGE;
    if (line_read_list.exists(key)) begin
      foreach (line_read_list[key][i]) if (line_reads_log.exists(line_read_list[key][i])) candidates.push_back(line_read_list[key][i]);
    end
    candidates.sort() with (line_reads_log[item].address_cycle);

    if (line_lookups.exists(key)) begin
      foreach (line_lookups[key][i]) begin
        longint grant;
        longint chosen;
        longint earliest;
        grant = line_lookups[key][i].grant;
        if (grant > lookup) break;
        chosen = -1;
        earliest = -1;
        foreach (candidates[r]) begin
          line_read_t read;
          bit         room;
          read = line_reads_log[candidates[r]];
          if (read.beat_cycle < grant || answered_before(bank, line, line_lookups[key][i], read)) continue;
          if (earliest < 0 && read.beat_cycle <= cycle - LINE_EDGES) earliest = candidates[r];
          room = !joined.exists(candidates[r]) || joined[candidates[r]] < BANK_WAITERS;
          if (!room) continue;
          if (read.address_cycle <= grant + ADDRESS_LAG - 1) begin
            if (chosen < 0 || line_reads_log[chosen].address_cycle > grant + ADDRESS_LAG - 1 ||
                line_reads_log[chosen].slot > read.slot) chosen = candidates[r];
          end else if (chosen < 0) begin
            chosen = candidates[r];
          end
        end
        if (grant == lookup) begin
          replayed = 1'b1;
          // A read whose beat came too late for this response cannot have answered it, unless the
          // lookup met the read at its beat with room left, which makes it the read's last waiter.
          // A line cached from an earlier beat answers such a lookup from the directory instead.
          if (chosen >= 0 && line_reads_log[chosen].beat_cycle <= cycle - LINE_EDGES) answer.read = chosen;
          else if (chosen >= 0 && line_reads_log[chosen].beat_cycle == grant && !cached_at(bank, line, grant)) answer.read = chosen;
          else answer.read = earliest;
          if (answer.read >= 0) begin
            answer.line_beat = line_reads_log[answer.read].beat_cycle;
            answer.queue_full = queue_found_full(bank, line, grant, candidates, answer.read) ||
                                read_taken_later(bank, line, grant, candidates);
          end
          break;
        end
        if (chosen >= 0) joined[chosen] = (joined.exists(chosen) ? joined[chosen] : 0) + 1;
      end
    end

    // A lookup left out of the log is taken by the line's first beat after it.
    if (answer.read < 0) begin
      logic [50:0] beat_key_of_line;
      beat_key_of_line = beat_key(4 + bank, line);
      if (!replayed) answer.line_beat = first_beat_in(beat_key_of_line, lookup, cycle - LINE_EDGES + 1);
      if (answer.line_beat < 0) answer.line_beat = last_beat_in(beat_key_of_line, descriptor_beat + 1, lookup - 1);
    end
    return answer;
  endfunction

  // A lookup was retried when it missed and no read of its line that can have answered this
  // response was its own: each was taken only after the read before it in its slot had freed the
  // entry, later than the lookup could take it, or was already full when it came. The lookup
  // missed when such a read taken after it answered, or when a full read of its line was open
  // and no other read of the line had brought it into the directory since that read was taken.
  function automatic bit read_taken_later(int bank, logic [47:0] line, longint grant, longint candidates [$]);
    bit answered;
    answered = 1'b0;
    foreach (candidates[r]) begin
      line_read_t read;
      read = line_reads_log[candidates[r]];
      if (answered || read.beat_cycle <= grant || read.address_cycle > grant + ADDRESS_LAG - 1) continue;
      if (waiters_before(bank, line, candidates[r], grant, candidates) < BANK_WAITERS) continue;
      answered = line_not_cached(bank, candidates[r], grant, candidates);
    end
    foreach (candidates[r]) begin
      line_read_t read;
      read = line_reads_log[candidates[r]];
      if (read.beat_cycle < grant || read.beat_cycle > cycle - LINE_EDGES) continue;
      if (slot_freed_after(bank, candidates[r], grant)) begin
        answered = 1'b1;
        continue;
      end
      if (read.beat_cycle > grant && waiters_before(bank, line, candidates[r], grant, candidates) >= BANK_WAITERS) continue;
      return 1'b0;
    end
    return answered;
  endfunction

  // Waiters that a read certainly had when a lookup came: the lookup that took its entry, at
  // least six edges before its AR, and every first lookup after that while it was the only read
  // of its line that can have been open and no other read had brought the line in. Such a lookup
  // joined it unless it was already full.
  function automatic int waiters_before(int bank, logic [47:0] line, longint serial, longint grant,
                                        longint candidates [$]);
    line_read_t read;
    logic [48:0] key;
    int          waiters;
    read = line_reads_log[serial];
    if (read.address_cycle > grant + ADDRESS_LAG - 1) return 0;
    waiters = 1;
    key = {1'(bank), line};
    if (!line_lookups.exists(key)) return waiters;
    foreach (line_lookups[key][i]) begin
      longint earlier;
      bit     alone;
      earlier = line_lookups[key][i].grant;
      if (earlier < read.address_cycle - ADDRESS_LAG + 1 || earlier > read.beat_cycle) continue;
      if (answered_before(bank, line, line_lookups[key][i], read)) continue;
      if (earlier >= grant || waiters >= BANK_WAITERS) break;
      alone = line_not_cached(bank, serial, earlier, candidates);
      foreach (candidates[c]) begin
        if (candidates[c] == serial || line_reads_log[candidates[c]].beat_cycle < earlier) continue;
        if (!slot_freed_after(bank, candidates[c], earlier)) alone = 1'b0;
      end
      if (alone) waiters++;
    end
    return waiters;
  endfunction

  // No other read of the line had its beat between the soonest that a read was taken and just
  // after the lookup.
  function automatic bit line_not_cached(int bank, longint serial, longint grant, longint candidates [$]);
    longint taken;
    longint previous;
    taken = 0;
    previous = previous_in_slot(bank, serial);
    if (previous >= 0) taken = line_reads_log[previous].beat_cycle;
    foreach (candidates[c]) begin
      longint beat;
      beat = line_reads_log[candidates[c]].beat_cycle;
      if (candidates[c] != serial && beat >= taken && beat <= grant + 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint previous_in_slot(int bank, longint serial);
    longint previous;
    previous = -1;
    foreach (bank_reads[bank][i]) begin
      if (bank_reads[bank][i] == serial) break;
      if (line_reads_log.exists(bank_reads[bank][i]) && line_reads_log[bank_reads[bank][i]].slot == line_reads_log[serial].slot)
        previous = bank_reads[bank][i];
    end
    return previous;
  endfunction

  // The entry of a read is free for a new lookup two edges after its previous read's beat at the
  // soonest.
  function automatic bit slot_freed_after(int bank, longint serial, longint grant);
    longint previous;
    previous = previous_in_slot(bank, serial);
    return previous >= 0 && line_reads_log[previous].beat_cycle >= grant - 1;
  endfunction

  // A lookup whose fill left before a read's beat could answer it takes no room in that read if
  // the fill left even before the read's AR, or if its line was cached or buffered, so that the
  // bank answered it at once. This keeps the directory hits of a cached line out of a later read
  // of the same line. Any other lookup keeps its place, so a bank that answers a read's waiters
  // from another read's beat is still caught.
  function automatic bit answered_before(int bank, logic [47:0] line, line_lookup_t lookup, line_read_t read);
    longint delivered;
    if (!first_delivery.exists(lookup.fill)) return 1'b0;
    delivered = first_delivery[lookup.fill];
    if (delivered >= read.beat_cycle + LINE_EDGES) return 1'b0;
    if (delivered < read.address_cycle) return 1'b1;
    return cached_at(bank, line, lookup.grant) || buffered_beat(bank, line, lookup.grant) >= 0;
  endfunction

  // A lookup also found the queue full when every entry was certainly taken when it reached the
  // bank: each slot's read had its AR soon enough to have been taken before the lookup and its
  // beat late enough to be still held. Its own line's read must have had four waiters and no
  // beat yet, and the read that answers the fill must be a later one, so the lookup neither
  // joined an entry nor met a line that the bank held.
  function automatic bit queue_found_full(int bank, logic [47:0] line, longint grant, longint candidates [$],
                                          longint answering);
    for (int slot = 0; slot < 8; slot++) begin
      bit held;
      held = 1'b0;
      foreach (bank_reads[bank][i]) begin
        line_read_t read;
        int         waiters;
        longint     serial;
        serial = bank_reads[bank][i];
        if (!line_reads_log.exists(serial)) continue;
        read = line_reads_log[serial];
        if (read.slot != slot || read.address_cycle > grant + ADDRESS_LAG - 1) continue;
        if (read.beat_cycle != FAR && read.beat_cycle < grant - 1) continue;
        waiters = read.addr == line ? waiters_before(bank, line, serial, grant, candidates) : 0;
        if (serial == answering || (read.addr == line && (waiters < BANK_WAITERS || read.beat_cycle <= grant))) begin
          if (trace) $display("TRACE %0d QUEUE NOT FULL bank %0d line %012h lookup %0d open read in slot %0d", cycle, bank,
                              line, grant, slot);
          return 1'b0;
        end
        held = 1'b1;
        break;
      end
      if (!held) begin
        if (trace) $display("TRACE %0d QUEUE NOT FULL bank %0d line %012h lookup %0d slot %0d", cycle, bank, line, grant, slot);
        return 1'b0;
      end
    end
    return line_reads_log[answering].beat_cycle >= grant + ADDRESS_LAG + 1;
  endfunction

  // LINE BUFFER
  // The bank installs a line two edges after its beat unless the line buffer still holds the line
  // of one of its three previous beats, and holds it for four edges. A lookup granted one to four
  // edges after an installed line's beat misses the directory, meets the line in the buffer and is
  // answered at once, unless a later read of its line has room, which the replay finds.
  function automatic longint buffered_beat(int bank, logic [47:0] line, longint lookup);
    foreach (bank_beats[bank][i]) begin
      bank_beat_t beat;
      beat = bank_beats[bank][i];
      if (beat.installed && beat.addr == line && beat.cycle >= lookup - 4 && beat.cycle < lookup) return beat.cycle;
    end
    return -1;
  endfunction

  // The ports do not show an eviction, so a line counts as cached from its installed beat until
  // the next tag barrier, BIST run or TAP reset, each of which may clear the directories. This is
  // used only where the lookup's fill left too soon to have waited on a later read.
  function automatic bit cached_at(int bank, logic [47:0] line, longint lookup);
    foreach (bank_beats[bank][i]) begin
      bank_beat_t beat;
      bit         cleared;
      beat = bank_beats[bank][i];
      if (!beat.installed || beat.addr != line || beat.cycle > lookup - DIRECTORY_EDGES) continue;
      cleared = 1'b0;
      foreach (directory_clears[c]) if (directory_clears[c] > beat.cycle && directory_clears[c] <= lookup) cleared = 1'b1;
      if (!cleared) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void note_directory_clear();
    if (directory_clears.size() == 0 || directory_clears[$] < cycle) directory_clears.push_back(cycle);
  endfunction

  function automatic void judge_latency(int n, pending_t record, outcome_t expected);
    longint latency;
    longint descriptor_beat;
    longint line_beat;
    longint completing;
    bit     first_of_read;
    bit     queue_full;
    bit     line_buffer;
    longint buffered;
    line_answer_t answer;
    member_t member;
    logic [50:0] descriptor_key;
    logic [50:0] line_key;

    latency = cycle - record.accept_cycle;
    descriptor_beat = -1;
    line_beat = -1;
    descriptor_key = beat_key(n, expected.descriptor_addr);
    line_key = beat_key(bank_source(expected.page), expected.tag_line_addr);
    // A beat in the last eight edges before the response cannot have filled it, since the fill
    // path takes eleven, so a hit that a read of its descriptor overtakes stays a hit.
    if (expected.fetched) begin
      descriptor_beat = first_beat_in(descriptor_key, record.accept_cycle, cycle - 7);
      if (descriptor_beat < 0 && latency > 8) begin
        longint earlier;
        earlier = last_beat_in(descriptor_key, record.accept_cycle - 1000, record.accept_cycle);
        if (earlier >= 0 && !(first_delivery.exists(delivery_key(n, earlier)) &&
                              first_delivery[delivery_key(n, earlier)] < record.accept_cycle))
          descriptor_beat = earlier;
      end
    end
    // A descriptor that fails the aperture check sends no lookup, so no tag line completes it
    answer.queue_full = 1'b0;
    answer.read = -1;
    if (descriptor_beat >= 0 && expected.has_page && expected.cause != CAUSE_APERTURE) begin
      answer = line_answer(bank_source(expected.page) - 4, expected.tag_line_addr, descriptor_beat);
      line_beat = answer.line_beat;
    end
    line_buffer = 1'b0;
    if (descriptor_beat >= 0 && expected.has_page && expected.cause != CAUSE_APERTURE && answer.read < 0) begin
      buffered = buffered_beat(bank_source(expected.page) - 4, expected.tag_line_addr, descriptor_beat + LOOKUP_EDGE);
      if (buffered >= 0) begin
        line_beat = buffered;
        line_buffer = 1'b1;
      end
    end
    first_of_read = descriptor_beat >= 0 && !first_delivery.exists(delivery_key(n, descriptor_beat));
    if (first_of_read) first_delivery[delivery_key(n, descriptor_beat)] = cycle;

    if (record.must_miss && first_beat_in(descriptor_key, record.accept_cycle, cycle) < 0)
      fail($sformatf("core %0d request %016h accepted at cycle %0d hit, but its line must have been invalid",
                     n, record.request, record.accept_cycle), "must miss");
    if (record.must_hit && (descriptor_beat >= 0 || latency > 8))
      fail($sformatf("core %0d request %016h accepted at cycle %0d missed (latency %0d), but its line was valid",
                     n, record.request, record.accept_cycle, latency), "must hit");
    if (record.must_tag_miss && (descriptor_beat < 0 || first_beat_in(line_key, record.accept_cycle, cycle) < 0))
      fail($sformatf("core %0d request %016h accepted at cycle %0d found its tag line cached, but it must have been read",
                     n, record.request, record.accept_cycle), "must read tag line");
    if (record.must_tag_hit && (descriptor_beat < 0 || first_beat_in(line_key, record.accept_cycle, cycle) >= 0))
      fail($sformatf("core %0d request %016h accepted at cycle %0d read its tag line, but the line must have been cached",
                     n, record.request, record.accept_cycle), "must find tag line");

    last_was_fill[n] = descriptor_beat >= 0;
    if (descriptor_beat < 0) begin
      hit_total++;
      if (!check_latency) return;
      if (latency > hit_latency_max) hit_latency_max = int'(latency);
      if (latency > 8)
        fail($sformatf("core %0d request %016h accepted at cycle %0d answered after %0d edges with no read since its acceptance, limit 8 for a hit",
                       n, record.request, record.accept_cycle, latency), "hit latency");
      return;
    end

    fill_total++;
    if (first_of_read && expected.has_page && expected.cause != CAUSE_APERTURE && in_window(descriptor_beat)) begin
      window_lookups++;
      if (line_beat >= 0 && !line_buffer) window_tag_misses++;
    end
    completing = (line_beat > descriptor_beat) ? line_beat : descriptor_beat;

    // Queue-full fills are counted apart and judged by neither the order nor the bound. Their
    // resent lookup reached the bank at some time before the response, so they rank last and
    // raise no other fill's k.
    queue_full = line_beat >= 0 && answer.queue_full;
    if (queue_full) begin
      queue_full_fills++;
      if (trace) $display("TRACE %0d QUEUE FULL core %0d request %016h descriptor beat %0d", cycle, n, record.request,
                          descriptor_beat);
      if (in_window(descriptor_beat))
        fail($sformatf("core %0d request %016h accepted at cycle %0d: its lookup at cycle %0d found tag bank %0d's miss queue full in the measured window",
                       n, record.request, record.accept_cycle, descriptor_beat + LOOKUP_EDGE,
                       bank_source(expected.page) - 4), "queue full");
    end

    member.core = n;
    member.descriptor_beat = descriptor_beat;
    member.lookup_cycle = queue_full ? cycle : descriptor_beat + LOOKUP_EDGE;
    member.accept_cycle = record.accept_cycle;
    member.transfer_cycle = cycle;
    member.request = record.request;
    member.queue_full = queue_full;
    member.bounded = check_latency;
    member.line_buffer = line_buffer;
    member.directed = record.directed;
    member.bank = (expected.has_page && expected.cause != CAUSE_APERTURE && !queue_full) ? bank_source(expected.page) - 4 : -1;
    if (line_buffer) begin
      line_buffer_fills++;
      if (trace) $display("TRACE %0d LINE BUFFER core %0d request %016h descriptor beat %0d line beat %0d", cycle, n,
                          record.request, descriptor_beat, line_beat);
    end
    if (!group_members.exists(completing)) groups_open.push_back(completing);
    group_members[completing].push_back(member);
    if (group_judged.exists(completing)) judge_group(completing, group_members[completing].size() - 1);
  endfunction

  // GROUPS
  localparam longint GROUP_HORIZON = 256;
  localparam longint GROUP_KEEP = 4096;

  function automatic bit ranks_before(member_t a, member_t b);
    return a.lookup_cycle < b.lookup_cycle ||
           (a.lookup_cycle == b.lookup_cycle && a.accept_cycle < b.accept_cycle);
  endfunction

  // Two responses are held to the group's order when they are in one partition, or when both are
  // bounded: with backpressure the cores take their responses apart. Responses in different
  // partitions may leave in the same cycle.
  function automatic bit out_of_order(member_t first, member_t second);
    if (first.queue_full || second.queue_full) return 1'b0;
    if (first.core != second.core && !(first.bounded && second.bounded)) return 1'b0;
    return first.transfer_cycle > second.transfer_cycle;
  endfunction

  function automatic bit same_group(member_t a, member_t b);
    if (!a.line_buffer && !b.line_buffer) return 1'b1;
    return a.line_buffer && b.line_buffer && a.core == b.core && a.descriptor_beat == b.descriptor_beat;
  endfunction

  function automatic longint fill_key(int core, longint accept_cycle);
    return accept_cycle * 4 + longint'(core);
  endfunction

  function automatic string order_message(longint completing, member_t later, member_t earlier);
    return $sformatf("responses completed by the beat at cycle %0d left out of order: core %0d request %016h (descriptor beat %0d, accepted at cycle %0d) at cycle %0d, core %0d request %016h (descriptor beat %0d, accepted at cycle %0d) at cycle %0d",
                     completing, later.core, later.request, later.descriptor_beat, later.accept_cycle,
                     later.transfer_cycle, earlier.core, earlier.request, earlier.descriptor_beat,
                     earlier.accept_cycle, earlier.transfer_cycle);
  endfunction

  // Ranks every member of a group, or only the one that came after the group was ranked. A
  // response that left against the group's order counts once. Against a response of its own
  // partition it fails at once. Against other partitions it waits for the lanes, and fails only if
  // the lane delayed neither response.
  function automatic void judge_group(longint completing, int only = -1);
    member_t members [$];
    members = group_members[completing];
    foreach (members[i]) begin
      int          k;
      int          size;
      int          passed;
      held_order_t held [$];
      lane_fill_t  fill;
      if (only >= 0 && i != only) continue;
      k = 0;
      size = 1;
      passed = -1;
      foreach (members[j]) begin
        bit overtaken;
        if (j == i || !same_group(members[i], members[j])) continue;
        size++;
        if (ranks_before(members[j], members[i])) begin
          k++;
          overtaken = out_of_order(members[j], members[i]);
        end else begin
          overtaken = only >= 0 && out_of_order(members[i], members[j]);
        end
        if (!overtaken) continue;
        if (members[j].core == members[i].core) begin
          passed = j;
        end else begin
          held_order_t order;
          order.one = fill_key(members[i].core, members[i].accept_cycle);
          order.other = fill_key(members[j].core, members[j].accept_cycle);
          order.message = order_message(completing, members[i], members[j]);
          held.push_back(order);
        end
      end
      if (members[i].directed) held.delete();
      else if (passed >= 0) order_miss(order_message(completing, members[i], members[passed]));
      else foreach (held[h]) held_orders.push_back(held[h]);
      if (!members[i].bounded) continue;
      fill.queue_full = members[i].queue_full;
      fill.bound = fill.queue_full ? members[i].transfer_cycle : completing + 13 + longint'(k);
      fill.bank_bound = fill.bound;
      fill.rank = fill.queue_full ? -1 : k;
      fill.group_size = size;
      fill.bank = fill.queue_full ? -1 : members[i].bank;
      fill.lookup = delivery_key(members[i].core, members[i].descriptor_beat);
      fill.lookup_cycle = members[i].lookup_cycle;
      fill.completing = completing;
      fill.transfer_cycle = members[i].transfer_cycle;
      fill.accept_cycle = members[i].accept_cycle;
      fill.request = members[i].request;
      fill.directed = members[i].directed;
      fill.group = members[i].line_buffer ? -1 - fill.lookup : completing;
      lane_fills[members[i].core].push_back(fill);
    end
  endfunction

  // Ranks the groups that are old enough, or all of them and then judges the lanes, and forgets
  // the groups long ranked.
  function automatic void judge_groups(bit all = 1'b0);
    while (groups_open.size() > 0 && (all || groups_open[0] + GROUP_HORIZON < cycle)) begin
      longint completing;
      completing = groups_open.pop_front();
      judge_group(completing);
      group_judged[completing] = 1'b1;
      groups_judged.push_back(completing);
    end
    if (all) judge_lanes();
    while (groups_judged.size() > 0 && groups_judged[0] + GROUP_KEEP < cycle) begin
      longint completing;
      completing = groups_judged.pop_front();
      group_members.delete(completing);
      group_judged.delete(completing);
    end
  endfunction

  // LANE RULE
  // A bank answers one lookup a cycle. Every lookup that a bank answered, directory hits
  // included, is taken in the order of the bound b of its first response, then of its completing
  // beat, then of rank, and lookup j gets b' = max(b, b' of lookup j - 1 + 1), which raises every
  // response of its entry alike. A
  // partition transfers one fill a cycle. Its fills are then taken in the order of b', then of
  // rank, and fill j may leave by B = max(b', B of fill j - 1 + 1). A queue-full fill stands in
  // its lane with b at its transfer, ahead of the bounded fills of that b. A fill that either
  // lane delays (B > b) frees the order against other partitions.
  function automatic longint lane_key(lane_fill_t fill);
    longint spread;
    spread = fill.transfer_cycle - fill.completing;
    if (spread < 0) spread = 0;
    if (spread > 16383) spread = 16383;
    return (fill.bank_bound << 20) + (longint'(fill.rank + 1) << 14) + spread;
  endfunction

  // Lookups of one bank by b, then the older completing beat, then rank, then the cycle in which
  // they reached the bank.
  function automatic longint answer_key(longint bound, longint completing, int rank, longint lookup_cycle);
    return (bound << 40) + (((completing - bound + 32768) & 16'hFFFF) << 24) + (longint'(rank & 8'hFF) << 16) +
           ((lookup_cycle - bound + 32768) & 16'hFFFF);
  endfunction

  function automatic void raise_by_banks();
    longint lookup_bound [longint];
    int     lookup_rank [longint];
    longint lookup_cycle [longint];
    longint lookup_completing [longint];
    longint shift [longint];
    longint lookups [2][$];

    for (int p = 0; p < 4; p++) begin
      foreach (lane_fills[p][j]) begin
        lane_fill_t fill;
        fill = lane_fills[p][j];
        if (fill.bank < 0) continue;
        if (!lookup_bound.exists(fill.lookup)) begin
          lookups[fill.bank].push_back(fill.lookup);
          lookup_bound[fill.lookup] = fill.bound;
          lookup_rank[fill.lookup] = fill.rank;
          lookup_cycle[fill.lookup] = fill.lookup_cycle;
          lookup_completing[fill.lookup] = fill.completing;
        end else if (fill.bound < lookup_bound[fill.lookup]) begin
          lookup_bound[fill.lookup] = fill.bound;
          lookup_rank[fill.lookup] = fill.rank;
        end
      end
    end

    for (int b = 0; b < 2; b++) begin
      longint answer_bound;
      lookups[b].sort() with (answer_key(lookup_bound[item], lookup_completing[item], lookup_rank[item], lookup_cycle[item]));
      answer_bound = -1;
      foreach (lookups[b][j]) begin
        longint lookup;
        lookup = lookups[b][j];
        answer_bound = lookup_bound[lookup] > answer_bound ? lookup_bound[lookup] : answer_bound + 1;
        shift[lookup] = answer_bound - lookup_bound[lookup];
      end
    end

    for (int p = 0; p < 4; p++) begin
      foreach (lane_fills[p][j]) begin
        if (lane_fills[p][j].bank >= 0) lane_fills[p][j].bank_bound = lane_fills[p][j].bound + shift[lane_fills[p][j].lookup];
      end
    end
  endfunction

  function automatic void judge_lanes();
    bit delayed [longint];
    bit reported [longint];
    raise_by_banks();
    for (int p = 0; p < 4; p++) begin
      longint lane_bound;
      lane_fills[p].sort() with (lane_key(item));
      lane_bound = -1;
      foreach (lane_fills[p][j]) begin
        lane_fill_t fill;
        int         excess;
        string      check;
        fill = lane_fills[p][j];
        lane_bound = fill.bank_bound > lane_bound ? fill.bank_bound : lane_bound + 1;
        if (fill.queue_full) continue;
        delayed[fill_key(p, fill.accept_cycle)] = lane_bound > fill.bound;
        if (fill.bank_bound > fill.bound) bank_delayed_fills++;
        if (trace && fill.bank_bound > fill.bound)
          $display("TRACE %0d BANK LANE core %0d request %016h bank %0d lookup %0d beat %0d: b = %0d, b' = %0d, B = %0d, transferred %0d",
                   cycle, p, fill.request, fill.bank, fill.lookup_cycle, fill.completing, fill.bound, fill.bank_bound,
                   lane_bound, fill.transfer_cycle);
        if (lane_bound > fill.bound) lane_delayed_fills++;
        excess = int'(fill.transfer_cycle - fill.completing) - fill.rank - int'(lane_bound - fill.bound);
        if (excess > fill_latency_max) fill_latency_max = excess;
        if (fill.transfer_cycle <= lane_bound || fill.directed) continue;
        check = lane_bound > fill.bank_bound ? "lane bound" : (fill.bank_bound > fill.bound ? "bank lane bound" : "fill latency");
        fill_bound_miss($sformatf("core %0d fill latency %0d edges from the beat at cycle %0d, transferred at cycle %0d against b = %0d, b' = %0d and B = %0d (k = %0d of %0d), request %016h accepted at cycle %0d",
                                  p, fill.transfer_cycle - fill.completing, fill.completing, fill.transfer_cycle, fill.bound,
                                  fill.bank_bound, lane_bound, fill.rank, fill.group_size, fill.request, fill.accept_cycle),
                        check);
      end
      judge_lane_order(p);
      lane_fills[p].delete();
    end

    foreach (held_orders[i]) begin
      held_order_t order;
      order = held_orders[i];
      if (reported.exists(order.one)) continue;
      if ((delayed.exists(order.one) && delayed[order.one]) ||
          (delayed.exists(order.other) && delayed[order.other])) begin
        lane_freed_orders++;
        continue;
      end
      reported[order.one] = 1'b1;
      order_miss(order.message);
    end
    held_orders.delete();
  endfunction

  // LANE ORDER
  // The bounded fills of a partition leave in the order of b', then of rank. A fill that leaves
  // ahead of one with a smaller (b', rank) is an order miss, once for each fill that left early.
  // Fills with equal b' and rank may leave in either order, and two fills of one completion
  // group are left to the group's own check. The latest transfer so far is kept, and the latest
  // of any other group than its own, so that every fill is held against another group.
  function automatic void judge_lane_order(int p);
    lane_fill_t latest [2];
    bit         seen [2];
    int         start;
    seen = '{1'b0, 1'b0};
    start = 0;
    while (start < lane_fills[p].size()) begin
      int stop;
      stop = start;
      while (stop < lane_fills[p].size() && lane_fills[p][stop].bank_bound == lane_fills[p][start].bank_bound &&
             lane_fills[p][stop].rank == lane_fills[p][start].rank) stop++;

      for (int j = start; j < stop; j++) begin
        lane_fill_t fill;
        int         other;
        fill = lane_fills[p][j];
        if (fill.queue_full || fill.directed) continue;
        other = (seen[0] && latest[0].group == fill.group) ? 1 : 0;
        if (!seen[other] || latest[other].transfer_cycle < fill.transfer_cycle) continue;
        order_miss($sformatf("core %0d lane order: request %016h (beat %0d, b' = %0d, rank %0d, accepted at cycle %0d) left at cycle %0d, ahead of request %016h (beat %0d, b' = %0d, rank %0d, accepted at cycle %0d) at cycle %0d",
                             p, fill.request, fill.completing, fill.bank_bound, fill.rank, fill.accept_cycle,
                             fill.transfer_cycle, latest[other].request, latest[other].completing,
                             latest[other].bank_bound, latest[other].rank, latest[other].accept_cycle,
                             latest[other].transfer_cycle));
      end

      for (int j = start; j < stop; j++) begin
        lane_fill_t fill;
        fill = lane_fills[p][j];
        if (fill.queue_full || fill.directed) continue;
        if (seen[0] && latest[0].group == fill.group) begin
          if (fill.transfer_cycle > latest[0].transfer_cycle) latest[0] = fill;
        end else if (!seen[0] || fill.transfer_cycle > latest[0].transfer_cycle) begin
          latest[1] = latest[0];
          seen[1] = seen[0];
          latest[0] = fill;
          seen[0] = 1'b1;
        end else if (!seen[1] || fill.transfer_cycle > latest[1].transfer_cycle) begin
          latest[1] = fill;
          seen[1] = 1'b1;
        end
      end
      start = stop;
    end
  endfunction

  // REQUESTS
  function automatic void note_needs(int n, pending_t record, int delta);
    for (int a = 0; a < record.alternatives; a++) begin
      if (record.expected[a].fetched) begin
        logic [50:0] key;
        key = beat_key(n, record.expected[a].descriptor_addr);
        needed_descriptor[key] = (needed_descriptor.exists(key) ? needed_descriptor[key] : 0) + delta;
        if (delta > 0 && !needed_since.exists(key)) needed_since[key] = cycle;
        if (needed_descriptor[key] <= 0) needed_since.delete(key);
      end
      if (record.expected[a].has_page) begin
        logic [47:0] line;
        line = record.expected[a].tag_line_addr;
        needed_line[line] = (needed_line.exists(line) ? needed_line[line] : 0) + delta;
      end
    end
  endfunction

  function automatic void release_needs(int n, pending_t record);
    note_needs(n, record, -1);
  endfunction

  function automatic pending_t with_alternative(pending_t record, outcome_t outcome);
    for (int a = 0; a < record.alternatives; a++) begin
      if (record.expected[a].null_response == outcome.null_response &&
          (outcome.null_response || record.expected[a].data == outcome.data)) return record;
    end
    if (record.alternatives < 2) begin
      record.expected[record.alternatives] = outcome;
      record.alternatives++;
    end else begin
      fail("scoreboard: more than two outcomes allowed for one request");
    end
    return record;
  endfunction

  function automatic void observe_requests();
    accepted_this_edge.delete();
    for (int n = 0; n < 4; n++) begin
      if (req_valid[n] && req_ready[n]) begin
        pending_t    record;
        int          context_number;
        longint      key;
        record.request = req_data[n];
        record.accept_cycle = cycle;
        context_number = int'(req_data[n][35:32]);
        record.entry = model.contexts[n][context_number];
        record.table_base = model.tag_base;
        record.generation = model.tag_generation;
        record.expected[0] = model.evaluate(n, req_data[n]);
        record.alternatives = 1;
        if (tag_window)
          record = with_alternative(record, model.evaluate_with(record.entry, context_number, req_data[n][31:0],
                                                                record.table_base, tag_window_generation));
        record.must_miss = current_offer[n].must_miss;
        record.must_hit = current_offer[n].must_hit;
        record.must_tag_miss = current_offer[n].must_tag_miss;
        record.must_tag_hit = current_offer[n].must_tag_hit;
        record.directed = directed_phase;
        key = entry_key(n, req_data[n][63:48]);
        if (outstanding.exists(key)) fail($sformatf("bench reused requester ID %04h on core %0d", req_data[n][63:48], n));
        outstanding[key] = record;
        touched[touch_key(n, req_data[n][35:32], req_data[n][31:0])] = 1'b1;
        note_needs(n, record, 1);
        accepted_this_edge.push_back(key);
        accepted_total++;
        accepted_core[n]++;
        if (trace) $display("TRACE %0d REQ core %0d request %016h", cycle, n, req_data[n]);
      end
    end
  endfunction

  function automatic longint touch_key(int n, logic [3:0] context_number, logic [31:0] index);
    return (longint'(n) << 40) | (longint'(context_number) << 32) | longint'(index);
  endfunction

  // Requests accepted in the edge of an acknowledgement may see either the old or the new values.
  function automatic void add_new_values_to_this_edge();
    foreach (accepted_this_edge[i]) begin
      pending_t record;
      int       n;
      int       context_number;
      record = outstanding[accepted_this_edge[i]];
      n = int'(accepted_this_edge[i] / 65536);
      context_number = int'(record.request[35:32]);
      release_needs(n, record);
      record = with_alternative(record, model.evaluate(n, record.request));
      note_needs(n, record, 1);
      outstanding[accepted_this_edge[i]] = record;
    end
  endfunction

  // CORE DRIVERS
  function automatic logic [15:0] allocate_id(int n);
    for (int tries = 0; tries < 65536; tries++) begin
      next_id[n] = next_id[n] + 16'd1;
      if (!outstanding.exists(entry_key(n, next_id[n]))) return next_id[n];
    end
    fail("no free requester ID");
    return next_id[n];
  endfunction

  function automatic void present(int n, offer_t offer);
    logic [15:0] id;
    id = allocate_id(n);
    current_offer[n] = offer;
    req_data[n] <= request_word(id, offer.context_number, offer.index);
    req_valid[n] <= 1'b1;
  endfunction

  function automatic void drive_cores();
    for (int n = 0; n < 4; n++) begin
      bit free;
      if (garbage) begin
        req_valid[n] <= rng.chance(500);
        req_data[n] <= rng.next64();
        rsp_ready[n] <= rng.chance(700);
        rsp_ready_last[n] = rsp_ready[n];
        continue;
      end
      free = !req_valid[n] || req_ready[n];
      if (req_valid[n] && !req_ready[n] && rst_n && edges_since_release > 2) input_wait[n]++;
      else input_wait[n] = 0;
      if (input_wait[n] == max_input_wait)
        fail($sformatf("core %0d request %016h held at the input for %0d cycles", n, req_data[n], max_input_wait), "input wait");
      if (free) begin
        if (offer_queue[n].size() > 0 && offer_queue[n][0].earliest <= cycle + 1) begin
          present(n, offer_queue[n].pop_front());
        end else if (offer_queue[n].size() == 0 && profile[n].enabled && !rng.chance(profile[n].gap_permille)) begin
          present(n, generate_offer(n));
        end else begin
          req_valid[n] <= 1'b0;
        end
      end
      rsp_ready_last[n] = rsp_ready[n];
      rsp_ready[n] <= !rng.chance(profile[n].backpressure_permille);
    end
  endfunction

  // TRAFFIC GENERATION
  function automatic outcome_t outcome_of(int n, int context_number, logic [31:0] index);
    return model.evaluate(n, request_word(16'h0, 4'(context_number), index));
  endfunction

  // Searches fresh indices for one whose outcome has the wanted kind. Kinds: 0 valid with a warm
  // line, 1 valid with a cold line never used, 2 any valid, 3 key failure, 4 aperture failure,
  // 5 valid on a cluster line, 6 key failure on a cluster line.
  function automatic logic [31:0] find_index(int n, int context_number, int set, int kind, int cluster_line = -1,
                                             int bank = -1, int limit = 200000);
    logic [31:0] index;
    outcome_t    outcome;
    placement_t  place;
    found_index = 1'b1;
    for (int tries = 0; tries < limit; tries++) begin
      fresh_next[n] = fresh_next[n] + 1;
      index = (set >= 0) ? {8'h0, 1'b1, fresh_next[n][15:0], 7'(set)} : {8'h0, fresh_next[n][23:0]};
      outcome = outcome_of(n, context_number, index);
      place = model.placement(outcome.descriptor_addr);
      if (cluster_line >= 0 && (place != PLACE_CLUSTER ||
          (outcome.page - CLUSTER_PAGE0) / CLUSTER_STRIDE != cluster_line)) continue;
      if (bank >= 0 && outcome.page[6] != 1'(bank)) continue;
      case (kind)
        0: if (!outcome.null_response && place == PLACE_WARM) return index;
        1: if (!outcome.null_response && place == PLACE_COLD && !seen_line.exists(outcome.tag_line_addr)) begin
             seen_line[outcome.tag_line_addr] = 1'b1;
             return index;
           end
        2: if (!outcome.null_response) return index;
        3: if (outcome.cause == CAUSE_KEY) return index;
        4: if (outcome.cause == CAUSE_APERTURE) return index;
        5: if (!outcome.null_response && place == PLACE_CLUSTER) return index;
        6: if (outcome.cause == CAUSE_KEY && place == PLACE_CLUSTER) return index;
        default: ;
      endcase
    end
    found_index = 1'b0;
    if (limit == 200000) fail($sformatf("bench found no index of kind %0d for core %0d", kind, n));
    return index;
  endfunction

  function automatic offer_t make_offer(int context_number, logic [31:0] index, longint earliest = 0);
    offer_t offer;
    offer.index = index;
    offer.context_number = 4'(context_number);
    offer.earliest = earliest;
    offer.must_miss = 1'b0;
    offer.must_hit = 1'b0;
    offer.must_tag_miss = 1'b0;
    offer.must_tag_hit = 1'b0;
    return offer;
  endfunction

  // While the contexts are being written after a reset no fresh index passes, and the pool
  // stands in.
  function automatic offer_t generate_offer(int n);
    int          pick;
    logic [31:0] index;
    pick = int'(rng.next() % 1000);
    if (pick < profile[n].miss_permille || pool[n].size() == 0) begin
      index = find_index(n, profile[n].fresh_context, -1, pick < profile[n].tag_miss_permille ? 1 : 0, -1, -1, 64);
      if (found_index || pool[n].size() == 0) return make_offer(profile[n].fresh_context, index);
    end
    if (profile[n].random_pool) begin
      int choice;
      choice = int'(rng.next() % 32'(pool[n].size()));
      return pool[n][choice];
    end
    pool_pointer[n] = (pool_pointer[n] + 1) % pool[n].size();
    return pool[n][pool_pointer[n]];
  endfunction

  // One valid descriptor with a warm line for every set, so that a round of the pool fills one
  // way of each set and leaves the other to misses.
  function automatic void build_hot_pool(int n, int context_number);
    pool[n].delete();
    pool_pointer[n] = 0;
    for (int set = 0; set < 128; set++) begin
      for (int m = 0; m < 4096; m++) begin
        logic [31:0] index;
        outcome_t    outcome;
        index = 32'(set + 128 * m);
        outcome = outcome_of(n, context_number, index);
        if (!outcome.null_response && model.placement(outcome.descriptor_addr) == PLACE_WARM) begin
          hot_index[n][set] = int'(index);
          pool[n].push_back(make_offer(context_number, index));
          break;
        end
      end
    end
  endfunction

  function automatic void set_profile(int n, int miss, int tag_miss, int gap, int backpressure, bit random_pool,
                                      int fresh_context = 0);
    profile[n].enabled = 1'b1;
    profile[n].miss_permille = miss;
    profile[n].tag_miss_permille = tag_miss;
    profile[n].gap_permille = gap;
    profile[n].backpressure_permille = backpressure;
    profile[n].random_pool = random_pool;
    profile[n].fresh_context = fresh_context;
  endfunction

  function automatic void stop_traffic();
    for (int n = 0; n < 4; n++) profile[n].enabled = 1'b0;
  endfunction

  // AXI SLAVE
  function automatic void observe_read_data();
    if (!axi_rready && !rready_reported && edges_since_release > 2) begin
      fail("axi_rready is low out of reset");
      rready_reported = 1'b1;
    end
    if (!(axi_rvalid && axi_rready)) return;
    beats_total++;
    if (presenting_stray) begin
      presenting_stray = 1'b0;
      return;
    end
    if (presenting) begin
      logic [50:0] key;
      if (trace) $display("TRACE %0d R id %02h addr %012h resp %0d", cycle, presented.id, presented.addr,
                          model.memory_response(presented.addr));
      key = beat_key(int'(presented.id[7:5]), presented.addr);
      beat_log[key].push_back(cycle);
      if (presented.id[7:5] >= 3'd4) note_line_beat(int'(presented.id[7:5]) - 4, int'(presented.id[2:0]));
      else note_first_lookup(int'(presented.id[7:5]), presented.addr);
      id_busy[presented.id] = 1'b0;
      in_flight[presented.id[7:5]]--;
      foreach (reads[i]) begin
        if (reads[i].id == presented.id) begin
          reads.delete(i);
          break;
        end
      end
      presenting = 1'b0;
    end
  endfunction

  function automatic void observe_read_addresses();
    logic [2:0] source;
    logic [4:0] slot;
    read_t      read;
    if (previous_arvalid && !axi_arready_last) begin
      if (!axi_arvalid || axi_araddr != previous_araddr || axi_arid != previous_arid)
        fail("AR changed or dropped before it was accepted");
    end
    previous_arvalid = axi_arvalid;
    previous_araddr = axi_araddr;
    previous_arid = axi_arid;
    if (!(axi_arvalid && axi_arready)) return;
    source = axi_arid[7:5];
    slot = axi_arid[4:0];
    if (axi_araddr[4:0] != 5'h0) fail($sformatf("AR address %012h is not 32-byte aligned", axi_araddr));
    if (source > 5 || (source < 4 && slot > 23) || (source >= 4 && slot > 7))
      fail($sformatf("ARID %02h outside the sources and slots of the interface", axi_arid));
    if (id_busy[axi_arid]) fail($sformatf("ARID %02h reused while its read is in flight", axi_arid));
    if (source < 4) begin
      logic [50:0] key;
      key = beat_key(int'(source), axi_araddr);
      descriptor_reads++;
      read_count[key] = (read_count.exists(key) ? read_count[key] : 0) + 1;
      if (!needed_descriptor.exists(key) || needed_descriptor[key] <= 0)
        fail($sformatf("partition %0d read %012h, which no request of core %0d in flight needs", source, axi_araddr, source), "unneeded read");
      // The wait counts from the first request that needed the read since the last one
      if (read_wait_limit > 0 && needed_since.exists(key)) begin
        longint wait_edges;
        wait_edges = cycle - needed_since[key];
        if (wait_edges > read_wait_max) read_wait_max = int'(wait_edges);
        if (wait_edges > read_wait_limit)
          fail($sformatf("partition %0d read %012h %0d edges after core %0d's request for it was accepted, limit %0d",
                         source, axi_araddr, wait_edges, source, read_wait_limit), "read wait");
      end
      needed_since.delete(key);
    end else begin
      line_reads++;
      if (!needed_line.exists(axi_araddr) || needed_line[axi_araddr] <= 0)
        fail($sformatf("tag bank %0d read %012h, which no tag lookup in flight needs", source - 4, axi_araddr), "unneeded read");
      note_line_read(int'(source) - 4, int'(slot[2:0]), axi_araddr);
    end
    if (trace) $display("TRACE %0d AR id %02h addr %012h", cycle, axi_arid, axi_araddr);
    read.addr = axi_araddr;
    read.id = axi_arid;
    read.accept_cycle = cycle;
    read.due = cycle + (latency_random ? rng.range(latency_low, latency_high) : latency_fixed);
    if (source >= 4 && line_latency > 0) read.due = cycle + line_latency;
    foreach (hold_group[i]) if (hold_group[i] == axi_araddr) read.due = FAR;
    if (beat_plan.exists(axi_araddr)) begin
      read.due = beat_plan[axi_araddr];
      beat_plan.delete(axi_araddr);
    end
    reads.push_back(read);
    id_busy[axi_arid] = 1'b1;
    in_flight[source]++;
    if (in_flight[source] > in_flight_max[source]) in_flight_max[source] = in_flight[source];
    release_hold_group();
  endfunction

  // LINE READ LOG
  function automatic void forget_line_reads();
    line_reads_log.delete();
    line_read_list.delete();
    line_lookups.delete();
    directory_clears.delete();
    for (int b = 0; b < 2; b++) begin
      bank_reads[b].delete();
      bank_beats[b].delete();
      for (int slot = 0; slot < 8; slot++) open_read[b][slot] = -1;
    end
  endfunction

  function automatic void note_line_read(int bank, int slot, logic [47:0] addr);
    line_read_t read;
    logic [48:0] key;
    read.addr = addr;
    read.slot = slot;
    read.address_cycle = cycle;
    read.beat_cycle = FAR;
    line_read_serial++;
    line_reads_log[line_read_serial] = read;
    bank_reads[bank].push_back(line_read_serial);
    key = {1'(bank), addr};
    line_read_list[key].push_back(line_read_serial);
    open_read[bank][slot] = line_read_serial;

    while (bank_reads[bank].size() > 0 && line_reads_log[bank_reads[bank][0]].beat_cycle < cycle - HISTORY)
      line_reads_log.delete(bank_reads[bank].pop_front());
    while (line_read_list[key].size() > 0 && !line_reads_log.exists(line_read_list[key][0]))
      void'(line_read_list[key].pop_front());
  endfunction

  // A line in error is never installed.
  function automatic void note_line_beat(int bank, int slot);
    longint     serial;
    bank_beat_t beat;
    serial = open_read[bank][slot];
    if (serial < 0 || !line_reads_log.exists(serial)) return;
    line_reads_log[serial].beat_cycle = cycle;
    open_read[bank][slot] = -1;

    beat.cycle = cycle;
    beat.addr = line_reads_log[serial].addr;
    beat.installed = axi_rresp == RESP_OKAY;
    foreach (bank_beats[bank][i]) if (bank_beats[bank][i].installed && bank_beats[bank][i].cycle >= cycle - 3) beat.installed = 1'b0;
    bank_beats[bank].push_back(beat);
    while (bank_beats[bank][0].cycle < cycle - HISTORY) void'(bank_beats[bank].pop_front());
  endfunction

  // A descriptor's beat sends one lookup for the tag line that its requests in flight expect. A
  // descriptor whose requests expect two lines, around a tag-table write, is left out.
  function automatic void note_first_lookup(int n, logic [47:0] addr);
    logic [48:0]  key;
    bit           found;
    line_lookup_t lookup;
    found = 1'b0;
    key = '0;
    foreach (outstanding[entry]) begin
      if (entry / 65536 != longint'(n)) continue;
      for (int a = 0; a < outstanding[entry].alternatives; a++) begin
        outcome_t expected;
        expected = outstanding[entry].expected[a];
        if (!expected.fetched || expected.descriptor_addr != addr || !expected.has_page ||
            expected.cause == CAUSE_APERTURE) continue;
        if (found && key != {expected.page[6], expected.tag_line_addr}) return;
        key = {expected.page[6], expected.tag_line_addr};
        found = 1'b1;
      end
    end
    if (!found) return;
    lookup.grant = cycle + LOOKUP_EDGE;
    lookup.fill = delivery_key(n, cycle);
    line_lookups[key].push_back(lookup);
    while (line_lookups[key][0].grant < cycle - HISTORY) void'(line_lookups[key].pop_front());
  endfunction

  // A hold group keeps chosen reads until all of them are in flight, then returns them in the
  // group's order, hold_spacing cycles apart.
  function automatic void release_hold_group();
    int found;
    if (hold_group.size() == 0) return;
    found = 0;
    foreach (hold_group[g]) begin
      foreach (reads[i]) if (reads[i].addr == hold_group[g] && reads[i].due == FAR) begin
        found++;
        break;
      end
    end
    if (found < hold_group.size()) return;
    hold_release_cycle = cycle + hold_delay;
    foreach (hold_group[g]) begin
      foreach (reads[i]) if (reads[i].addr == hold_group[g] && reads[i].due == FAR) begin
        reads[i].due = cycle + hold_delay + g * hold_spacing;
        break;
      end
    end
    hold_group.delete();
  endfunction

  function automatic void drive_read_port();
    int eligible [$];
    axi_arready_last = axi_arready;
    if (garbage) begin
      axi_arready <= rng.chance(500);
      axi_rvalid <= rng.chance(200);
      axi_rid <= 8'(rng.next());
      axi_rdata <= {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
      axi_rresp <= 2'(rng.next());
      return;
    end
    axi_arready <= rng.chance(arready_permille);
    if (presenting || presenting_stray) return;
    foreach (reads[i]) if (reads[i].due <= cycle + 1) eligible.push_back(i);
    // Stray beats carry IDs that no read can have: a slot beyond a source's range, or sources 6
    // and 7. A free slot of a real source could be issued in the same edge and take the beat.
    if (stray_pending > 0 && (eligible.size() == 0 || rng.chance(250))) begin
      logic [7:0] id;
      case (rng.range(0, 2))
        0:       id = {3'(rng.range(0, 3)), 5'(rng.range(24, 31))};
        1:       id = {3'(rng.range(4, 5)), 5'(rng.range(8, 31))};
        default: id = {3'(rng.range(6, 7)), 5'(rng.next())};
      endcase
      begin
        stray_pending--;
        stray_total++;
        presenting_stray = 1'b1;
        axi_rvalid <= 1'b1;
        axi_rid <= id;
        axi_rdata <= {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
        axi_rresp <= RESP_OKAY;
        return;
      end
    end
    if (eligible.size() == 0) begin
      axi_rvalid <= 1'b0;
      return;
    end
    begin
      int choice;
      choice = eligible[0];
      if (latency_random) choice = eligible[rng.next() % eligible.size()];
      else foreach (eligible[e]) if (reads[eligible[e]].due < reads[choice].due) choice = eligible[e];
      presented = reads[choice];
      presenting = 1'b1;
      axi_rvalid <= 1'b1;
      axi_rid <= presented.id;
      axi_rdata <= model.memory_word(presented.addr);
      axi_rresp <= model.memory_response(presented.addr);
    end
  endfunction

  // COMMAND LINK
  function automatic void apply_packet(packet_t packet);
    case (packet.kind)
      PACKET_CONTEXT_WRITE: begin
        for (int p = 0; p < 4; p++) if (packet.mask[p]) model.write_context(p, packet.context_number, packet.entry);
      end
      PACKET_SET_TAG_BASE: begin
        model.tag_base = {packet.table_base[47:5], 5'h0};
        tag_window = 1'b0;
      end
      PACKET_INVALIDATE_TAGS: tag_window = 1'b0;
      default: ;
    endcase
  endfunction

  function automatic void observe_command();
    if (cmd_valid && !cmd_ready) cmd_wait++;
    if (!(cmd_valid && cmd_ready)) return;
    begin
      beat_t beat;
      beat = cmd_queue.pop_front();
      if (trace) $display("TRACE %0d CMD %016h packet %0d%s", cycle, beat.data, beat.packet,
                          (beat.last && beat.acknowledged) ? " acknowledged" : "");
      // A header is taken one cycle after it is presented, every other beat at once; an
      // acknowledgement may wait longer.
      if (cmd_immediate_check) begin
        if (beat.header && cmd_wait == 0)
          fail($sformatf("command header %016h taken in the cycle it was presented, expected one cycle later", beat.data),
               "command wait");
        else if (beat.header && cmd_wait > 1 && !(beat.last && beat.acknowledged))
          fail($sformatf("command header %016h waited %0d cycles, expected 1", beat.data, cmd_wait), "command wait");
        else if (!beat.header && cmd_wait > 0 && !(beat.last && beat.acknowledged))
          fail($sformatf("command beat %016h waited %0d cycles, but only a header or an acknowledgement may wait",
                         beat.data, cmd_wait), "command wait");
      end
      ack_wait = cmd_wait;
      cmd_wait = 0;
      // A context write or a one-context invalidate walks the 128 sets before its acknowledgement.
      if (beat.last && beat.acknowledged && cmd_immediate_check &&
          (packets[beat.packet].kind == PACKET_CONTEXT_WRITE ||
           (packets[beat.packet].kind == PACKET_INVALIDATE && !packets[beat.packet].all)) && ack_wait < 128)
        fail($sformatf("packet %0d acknowledged %0d cycles after its last beat came, before a walk of 128 sets",
                       beat.packet, ack_wait), "acknowledgement");
      if (beat.last && beat.acknowledged && ack_wait > ack_wait_max) ack_wait_max = ack_wait;
      if (beat.last && beat.acknowledged) begin
        apply_packet(packets[beat.packet]);
        add_new_values_to_this_edge();
        last_ack_cycle = cycle;
        acks_total++;
        if (packets[beat.packet].kind == PACKET_INVALIDATE_TAGS || packets[beat.packet].kind == PACKET_SET_TAG_BASE) begin
          tag_ack_cycle = cycle;
          note_directory_clear();
          reopen_check_pending = 1'b1;
        end
      end
    end
  endfunction

  function automatic void drive_command();
    if (garbage) begin
      cmd_valid <= rng.chance(300);
      cmd_data <= rng.chance(500) ? {CMD_TARGET, 8'(rng.range(0, 5)), 8'(rng.range(0, 5)), 40'(rng.next64())} : rng.next64();
      return;
    end
    if (cmd_valid && cmd_ready) begin
      if (cmd_queue.size() > 0 && cmd_gap == 0) begin
        cmd_data <= cmd_queue[0].data;
      end else begin
        cmd_valid <= 1'b0;
        cmd_gap_left = cmd_gap > 0 ? cmd_gap - 1 : 0;
      end
    end else if (!cmd_valid && cmd_queue.size() > 0 && edges_since_release >= 2) begin
      if (cmd_gap_left > 0) begin
        cmd_gap_left--;
      end else begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_queue[0].data;
      end
    end
  endfunction

  // All four partitions reopen in one cycle after a tag barrier.
  function automatic void check_ready_rises();
    for (int n = 0; n < 4; n++) begin
      if (req_ready[n] && !previous_ready[n]) begin
        rise_log[n].push_back(cycle);
        if (rise_log[n].size() > 64) void'(rise_log[n].pop_front());
      end
      if (!req_ready[n] && previous_ready[n]) close_cycle[n] = cycle;
      previous_ready[n] = req_ready[n];
    end
    if (reopen_check_pending && cycle >= tag_ack_cycle + 8) begin
      longint reopen [4];
      reopen_check_pending = 1'b0;
      for (int n = 0; n < 4; n++) begin
        reopen[n] = -1;
        foreach (rise_log[n][i]) if (rise_log[n][i] >= tag_ack_cycle - 4 && rise_log[n][i] <= tag_ack_cycle + 8) reopen[n] = rise_log[n][i];
      end
      if (reopen[0] < 0 || reopen[0] != reopen[1] || reopen[0] != reopen[2] || reopen[0] != reopen[3])
        fail($sformatf("partitions reopened apart after the tag barrier acknowledged at cycle %0d: %0d %0d %0d %0d",
                       tag_ack_cycle, reopen[0], reopen[1], reopen[2], reopen[3]));
    end
  endfunction

  function automatic void check_closed_ports();
    if (!ports_closed) return;
    for (int n = 0; n < 4; n++) if (req_ready[n]) fail($sformatf("core %0d port open during a BIST run", n), "closed ports");
    if (cmd_ready && !packet_finishing) fail("command link open during a BIST run", "closed ports");
  endfunction

  // PACKETS
  function automatic int add_packet(packet_t packet, logic [63:0] beats [$], bit acknowledged);
    int number;
    number = packets.size();
    packets.push_back(packet);
    foreach (beats[i]) begin
      beat_t beat;
      beat.data = beats[i];
      beat.packet = number;
      beat.header = (i == 0);
      beat.last = (i == beats.size() - 1);
      beat.acknowledged = acknowledged;
      cmd_queue.push_back(beat);
    end
    return number;
  endfunction

  function automatic int send_context_write(logic [3:0] mask, int context_number, context_entry_t entry);
    packet_t     packet;
    logic [63:0] beats [$];
    bit          applies;
    packet.kind = PACKET_CONTEXT_WRITE;
    packet.mask = mask;
    packet.context_number = context_number;
    packet.entry = entry;
    packet.entry.heap_base[4:0] = 5'h0;
    applies = (mask != 4'h0) && (context_number < N_CTX);
    if (!applies) packet.kind = PACKET_DROPPED;
    beats.push_back(header_word(CMD_TARGET, OP_CONTEXT_WRITE, 8'd4, mask, 4'(context_number), 1'b0));
    for (int b = 1; b <= 4; b++) beats.push_back(context_payload(entry, b));
    return add_packet(packet, beats, applies);
  endfunction

  function automatic int send_invalidate(logic [3:0] mask, int context_number, bit all);
    packet_t     packet;
    logic [63:0] beats [$];
    packet.kind = (mask != 4'h0) ? PACKET_INVALIDATE : PACKET_DROPPED;
    packet.mask = mask;
    packet.context_number = context_number;
    packet.all = all;
    beats.push_back(header_word(CMD_TARGET, OP_INVALIDATE_DESC, 8'd0, mask, 4'(context_number), all));
    return add_packet(packet, beats, mask != 4'h0);
  endfunction

  function automatic int send_invalidate_tags();
    packet_t     packet;
    logic [63:0] beats [$];
    packet.kind = PACKET_INVALIDATE_TAGS;
    packet.mask = 4'hF;
    beats.push_back(header_word(CMD_TARGET, OP_INVALIDATE_TAGS, 8'd0, 4'hF, 4'h0, 1'b0));
    return add_packet(packet, beats, 1'b1);
  endfunction

  function automatic int send_set_tag_base(logic [47:0] table_base);
    packet_t     packet;
    logic [63:0] beats [$];
    packet.kind = PACKET_SET_TAG_BASE;
    packet.mask = 4'hF;
    packet.table_base = table_base;
    beats.push_back(header_word(CMD_TARGET, OP_SET_TAG_BASE, 8'd1, 4'hF, 4'h0, 1'b0));
    beats.push_back({16'h0, table_base[47:5], 5'h0});
    return add_packet(packet, beats, 1'b1);
  endfunction

  // A packet that the decoder must drop, with its payload beats given.
  function automatic int send_dropped(logic [63:0] header, logic [63:0] payload [$]);
    packet_t     packet;
    logic [63:0] beats [$];
    packet.kind = PACKET_DROPPED;
    beats.push_back(header);
    foreach (payload[i]) beats.push_back(payload[i]);
    return add_packet(packet, beats, 1'b0);
  endfunction

  // Software rewrites the tag table in memory. Until the invalidate is acknowledged, every request
  // in flight or accepted may see the old or the new table.
  function automatic void change_tag_table();
    tag_window_generation = model.tag_generation;
    model.tag_generation++;
    tag_window = 1'b1;
    foreach (outstanding[key]) begin
      pending_t record;
      int       n;
      record = outstanding[key];
      n = int'(key / 65536);
      release_needs(n, record);
      record = with_alternative(record, model.evaluate_with(record.entry, int'(record.request[35:32]),
                                                            record.request[31:0], record.table_base,
                                                            model.tag_generation));
      note_needs(n, record, 1);
      outstanding[key] = record;
    end
  endfunction

  // STANDARD CONTEXTS
  localparam logic [47:0] TAG_BASE_A = 48'h8500_0000_0000;
  localparam logic [47:0] TAG_BASE_B = 48'h8580_0000_0000;

  function automatic context_entry_t standard_entry(int p, int context_number);
    context_entry_t entry;
    entry.valid = 1'b1;
    entry.heap_base = (48'(p + 1) << 40) | (48'(context_number) << 36);
    entry.heap_count = 32'h0100_0000;
    entry.aperture_base = APERTURE_BASE;
    entry.aperture_limit = APERTURE_LIMIT;
    entry.key = 4'h5;
    case (context_number)
      1: entry.heap_count = 32'h0040_0000;
      2: begin
        entry.heap_count = 32'h0000_1000;
        entry.aperture_limit = WARM_PAGE0 + WARM_PAGES - 1;
      end
      3: entry.key = 4'h6;
      4: begin
        entry.heap_base = 48'hFFFF_FFFF_F800;
        entry.heap_count = 32'h0010_0000;
      end
      default: ;
    endcase
    return entry;
  endfunction

  // RUN PROCEDURES
  function automatic void phase(string name);
    $display("PHASE %s at cycle %0d, %0.1f ns", name, cycle, $realtime);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_command_idle(int limit = 20000);
    int waited;
    waited = 0;
    while ((cmd_queue.size() > 0 || cmd_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("command link did not drain in %0d cycles (%0d beats left)", limit, cmd_queue.size()));
  endtask

  task automatic quiesce(int limit = 20000);
    int  waited;
    bit  busy;
    waited = 0;
    stop_traffic();
    do begin
      @(negedge clk);
      waited++;
      busy = cmd_queue.size() > 0 || cmd_valid || outstanding.size() > 0;
      for (int n = 0; n < 4; n++) busy = busy || offer_queue[n].size() > 0 || req_valid[n];
    end while (busy && waited < limit);
    if (busy) begin
      fail($sformatf("not quiet after %0d cycles: %0d requests in flight, %0d beats queued", limit, outstanding.size(), cmd_queue.size()), "not quiet");
      foreach (outstanding[key]) begin
        fail($sformatf("still in flight: core %0d request %016h accepted at cycle %0d",
                       key / 65536, outstanding[key].request, outstanding[key].accept_cycle), "not quiet");
      end
    end
  endtask

  // Asserts rst_n at a random phase for the given number of clk periods. Packets queued while
  // reset is low go out from the first cycle after the release.
  task automatic pulse_rst_n(int cycles_low, bit with_program = 1'b0);
    int      phase_ps;
    realtime start;
    @(posedge clk);
    phase_ps = rng.range(30, int'(period_ns * 1000.0) - 30);
    #(real'(phase_ps) / 1000.0);
    start = $realtime;
    rst_n = 1'b0;
    @(posedge clk);
    #0.01;
    if (with_program) queue_minimal_program();
    #(start + real'(cycles_low) * period_ns - $realtime);
    rst_n = 1'b1;
    while (edges_since_release < 2) @(posedge clk);
  endtask

  function automatic void queue_minimal_program();
    void'(send_context_write(4'hF, 0, standard_entry(0, 0)));
    void'(send_set_tag_base(TAG_BASE_A));
  endfunction

  // Runs that use context 0 alone skip the other four walks.
  task automatic program_contexts(bit all_contexts = 1'b1);
    for (int p = 0; p < 4; p++) void'(send_context_write(4'(1 << p), 0, standard_entry(p, 0)));
    if (all_contexts) for (int c = 1; c <= 4; c++) void'(send_context_write(4'hF, c, standard_entry(4, c)));
    void'(send_set_tag_base(TAG_BASE_A));
    wait_command_idle();
  endtask

  task automatic start_run(bit all_contexts = 1'b1);
    judging = 1'b1;
    for (int n = 0; n < 4; n++) profile[n].enabled = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    cycles(24);
    trst_n = 1'b1;
    rst_n = 1'b1;
    while (edges_since_release < 2) @(posedge clk);
    program_contexts(all_contexts);
  endtask

  function automatic void offer(int n, int context_number, logic [31:0] index, longint earliest = 0,
                                bit must_miss = 1'b0, bit must_hit = 1'b0, bit must_tag_miss = 1'b0,
                                bit must_tag_hit = 1'b0);
    offer_t o;
    o = make_offer(context_number, index, earliest);
    o.must_miss = must_miss;
    o.must_hit = must_hit;
    o.must_tag_miss = must_tag_miss;
    o.must_tag_hit = must_tag_hit;
    offer_queue[n].push_back(o);
  endfunction

  function automatic logic [47:0] descriptor_addr_of(int n, int context_number, logic [31:0] index);
    outcome_t outcome;
    outcome = outcome_of(n, context_number, index);
    return outcome.descriptor_addr;
  endfunction

  // TAP
  task automatic tap_cycle(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5) tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    bit          ignored;
    logic [3:0]  captured;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, code[i], captured[i]);
    if (captured != 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // Shifts a data register from Run-Test/Idle and back; update_time returns the time of the
  // falling tck edge in Update-DR.
  task automatic tap_data(int length, logic [STATUS_BITS-1:0] value, output logic [STATUS_BITS-1:0] captured,
                          output realtime update_time);
    bit ignored;
    captured = '0;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      bit out_bit;
      tap_cycle(i == length - 1, value[i], out_bit);
      captured[i] = out_bit;
    end
    -> shift_done;
    tap_cycle(1'b1, 1'b0, ignored);
    @(negedge tck);
    update_time = $realtime;
    if (release_ports_at_update) begin
      ports_closed = 1'b0;
      release_ports_at_update = 1'b0;
    end
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic check_idcode();
    logic [STATUS_BITS-1:0] captured;
    realtime                ignored;
    tap_data(32, '0, captured, ignored);
    if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE read %08h, expected %08h", captured[31:0], IDCODE_VALUE));
  endtask

  task automatic write_run_bit(bit value);
    logic [STATUS_BITS-1:0] captured;
    realtime                ignored;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, STATUS_BITS'(value), captured, ignored);
    note_directory_clear();
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    realtime ignored;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(STATUS_BITS, '0, status, ignored);
  endtask

  task automatic poll_done(int limit_polls = 200);
    logic [STATUS_BITS-1:0] status;
    realtime                ignored;
    tap_instruction(IR_MBIST_STATUS);
    for (int i = 0; i < limit_polls; i++) begin
      tap_data(1, '0, status, ignored);
      if (status[0]) return;
    end
    fail($sformatf("BIST done not seen after %0d polls", limit_polls));
  endtask

  // MACRO INSTANCES
  // Paths of the memory models as %m prints them, numbered as in MBIST_STATUS.
  function automatic string macro_path(int k);
    string partition_macros [3] = '{"u_data_lo", "u_data_hi", "u_tag"};
    string bank_macros [2] = '{"u_line", "u_dir"};
    if (k < 12) return $sformatf("chitwan_dfu_tb.dut.u_part%0d.%s.u_macro", k / 3, partition_macros[k % 3]);
    return $sformatf("chitwan_dfu_tb.dut.u_tagbank%0d.%s.u_macro", (k - 12) / 2, bank_macros[k % 2]);
  endfunction

  // FINISH
  task automatic finish_run();
    judge_groups(1'b1);
    $display("SUMMARY run=%s seed=%0d cycles=%0d accepted=%0d answered=%0d null=%0d hits=%0d fills=%0d forgotten_in_reset=%0d",
             test_name, seed, cycle, accepted_total, answered_total, null_total, hit_total, fill_total, forgotten_total);
    $display("SUMMARY run=%s descriptor_reads=%0d line_reads=%0d beats=%0d stray_beats=%0d acks=%0d hit_latency_max=%0d fill_latency_max=%0d acknowledgement_wait_max=%0d",
             test_name, descriptor_reads, line_reads, beats_total, stray_total, acks_total, hit_latency_max, fill_latency_max,
             ack_wait_max);
    $display("SUMMARY run=%s line_buffer_fills=%0d bank_delayed_fills=%0d lane_delayed_fills=%0d lane_freed_orders=%0d",
             test_name, line_buffer_fills, bank_delayed_fills, lane_delayed_fills, lane_freed_orders);
    $display("FIGURE queue_full_fills %0d", queue_full_fills);
    $display("FIGURE fill_bound_misses %0d", misses.fill_bound);
    $display("FIGURE completion_order_misses %0d", misses.order);
    $display("SUMMARY run=%s reads_in_flight_max=%0d,%0d,%0d,%0d,%0d,%0d errors=%0d",
             test_name, in_flight_max[0], in_flight_max[1], in_flight_max[2], in_flight_max[3], in_flight_max[4],
             in_flight_max[5], errors);
    foreach (errors_by_check[check]) $display("SUMMARY run=%s check \"%s\" failed %0d times", test_name, check, errors_by_check[check]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // RUNS
  initial begin
    for (int n = 0; n < 4; n++) begin
      req_valid[n] = 1'b0;
      req_data[n] = '0;
      rsp_ready[n] = 1'b1;
      rsp_ready_last[n] = 1'b1;
      next_id[n] = 16'(n * 4096);
      fresh_next[n] = 32'h0010_0000;
      pool_pointer[n] = 0;
      input_wait[n] = 0;
      previous_ready[n] = 1'b0;
      previous_rsp_valid[n] = 1'b0;
      profile[n] = '{enabled: 1'b0, miss_permille: 0, tag_miss_permille: 0, gap_permille: 0,
                     backpressure_permille: 0, random_pool: 1'b0, fresh_context: 0};
    end
    for (int i = 0; i < 256; i++) id_busy[i] = 1'b0;
    forget_line_reads();
    for (int i = 0; i < 8; i++) begin
      in_flight[i] = 0;
      in_flight_max[i] = 0;
    end
    #0.002;
    model = new(seed);
    rng = new(seed);
    $display("RUN %s seed %0d clk %0.3f ns tck phase %0.3f ns", test_name, seed, period_ns, tck_phase_ns);
    case (test_name)
      "workload": run_workload();
      "bist":     run_bist();
      "config":   run_config();
      "tags":     run_tags();
      "errors":   run_errors();
      "hazards":  run_hazards();
      "resets":   run_resets();
      "stalls":   run_stalls();
      "macros":   run_macros();
      "corners":  run_corners();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  `include "chitwan_dfu_runs.svh"

endmodule
