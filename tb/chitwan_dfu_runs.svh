  // WORKLOAD
  // Four cores offer a request every cycle. A fifth of them miss on fresh descriptors, one miss in
  // twenty also on a tag line never used, and AXI answers every read after exactly 64 cycles.
  task automatic run_workload();
    longint  start_cycle;
    longint  start_count;
    longint  start_reads;
    real     rate;
    real     peak_rate;
    real     tag_miss_rate;
    realtime peak_start;
    realtime peak_end;
    int      misses_in_flight;

    start_run(1'b0);
    latency_random = 1'b0;
    latency_fixed = 64;
    arready_permille = 1000;
    for (int n = 0; n < 4; n++) begin
      build_hot_pool(n, 0);
      set_profile(n, 200, 10, 0, 0, 1'b0);
    end
    cycles(1200);

    start_cycle = cycle;
    start_count = accepted_total;
    start_reads = descriptor_reads;
    measure_start = cycle;
    cycles(5000);
    measure_end = cycle;
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    $display("INFO workload window of %0d cycles: descriptor reads per request %0.3f",
             cycle - start_cycle, real'(descriptor_reads - start_reads) / real'(accepted_total - start_count));
    if (rate < 3.2) fail($sformatf("sustained rate %0.3f descriptors a cycle, below 3.2", rate));

    // PEAK PHASE
    phase("peak phase");
    for (int n = 0; n < 4; n++) set_profile(n, 250, 12, 0, 0, 1'b0);
    cycles(400);
    peak_start = $realtime;
    start_cycle = cycle;
    start_count = accepted_total;
    cycles(1600);
    peak_end = $realtime;
    peak_rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    $display("FIGURE peak_start_ns %0.1f", peak_start);
    $display("FIGURE peak_end_ns %0.1f", peak_end);
    $display("INFO peak window: %0.3f descriptors a cycle", peak_rate);

    // TRACKER DEPTH
    phase("tracker depth");
    // Each core alone offers 28 fresh misses on cached tag lines, so that the AR channel issues
    // all 24 tracker entries' reads well within the 64-cycle latency.
    quiesce();
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 28; i++) offer(n, 0, find_index(n, 0, -1, 0));
      wait_core_idle(n);
    end
    quiesce();

    // READ ORDER
    phase("read order");
    // Each core offers a fresh miss on a cached tag line every cycle, and AXI answers in 30
    // cycles with arready held high, so the AR channel is busy throughout. Every miss must reach
    // the AR channel within the specification's read wait.
    latency_fixed = 30;
    read_wait_limit = READ_WAIT;
    read_wait_max = 0;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 160; i++) offer(n, 0, find_index(n, 0, -1, 0));
    end
    quiesce();
    read_wait_limit = 0;
    $display("INFO read order: longest wait from acceptance to AR %0d edges", read_wait_max);

    tag_miss_rate = window_lookups > 0 ? 100.0 * real'(window_tag_misses) / real'(window_lookups) : 0.0;
    $display("FIGURE tag_miss_percent %0.2f", tag_miss_rate);
    $display("INFO workload window: %0d of %0d tag lookups waited on a tag-line read", window_tag_misses, window_lookups);
    if (tag_miss_rate < 4.0 || tag_miss_rate > 6.0)
      fail($sformatf("tag-miss rate %0.2f%% in the measured window, the workload is specified at 5%%", tag_miss_rate));
    misses_in_flight = 0;
    for (int n = 0; n < 4; n++) if (in_flight_max[n] > misses_in_flight) misses_in_flight = in_flight_max[n];
    $display("FIGURE misses_in_flight_max %0d", misses_in_flight);
    if (misses_in_flight < 24)
      fail($sformatf("at most %0d descriptor reads in flight in one partition, expected the tracker's 24", misses_in_flight));
    judge_groups(1'b1);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE fill_latency_cycles %0d", fill_latency_max);
  endtask

  // MEMORY BIST
  bist_result_t good_signature [16];

  // Signatures beyond the bits read are not checked.
  function automatic void check_status(logic [STATUS_BITS-1:0] status, int faulty, int stuck_bit, bit stuck_value,
                                       int length = STATUS_BITS);
    if (!status[0]) fail("MBIST_STATUS done is 0 after done was seen");
    for (int k = 0; k < 16; k++) begin
      bist_result_t expected;
      expected = good_signature[k];
      if (k == faulty) begin
        expected = reference_model::bist_signature(macro_depth(k), macro_width(k), stuck_bit, stuck_value);
        if (expected.signature == good_signature[k].signature)
          fail($sformatf("model gives macro %0d the good signature with a stuck output", k));
      end
      if (status[1 + k] != expected.fail)
        fail($sformatf("macro %0d fail flag %b, expected %b", k, status[1 + k], expected.fail), "bist");
      if (17 + 16 * k + 16 <= length && status[17 + 16 * k +: 16] != expected.signature)
        fail($sformatf("macro %0d signature %04h, expected %04h", k, status[17 + 16 * k +: 16], expected.signature), "bist");
    end
  endfunction

  // Done, the fail flags and the first signature are enough to see a capture while done is 0,
  // since done selects the whole capture.
  task automatic expect_status_clear(int length = 33);
    logic [STATUS_BITS-1:0] status;
    realtime                ignored;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(length, '0, status, ignored);
    if (status != '0) fail($sformatf("MBIST_STATUS reads %0h in its first %0d bits with no finished run, expected zeros",
                                     status, length), "bist");
  endtask

  // Hot descriptors of every core, each requested once and required to miss, then once more and
  // required to hit.
  // Lines that a request touched since touched was cleared are left out.
  task automatic expect_all_lines_invalid(int count);
    int chosen [4][$];
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < pool[n].size() && chosen[n].size() < count; i++) begin
        if (!touched.exists(touch_key(n, 4'h0, pool[n][i].index)) &&
            !outcome_of(n, 0, pool[n][i].index).null_response) chosen[n].push_back(i);
      end
      foreach (chosen[n][i]) offer(n, 0, pool[n][chosen[n][i]].index, 0, 1'b1);
    end
    quiesce();
    for (int n = 0; n < 4; n++) begin
      foreach (chosen[n][i]) offer(n, 0, pool[n][chosen[n][i]].index, 0, 1'b0, 1'b1);
    end
    quiesce();
  endtask

  // PACKET IN PROGRESS AT THE START
  // The packet may still transfer, and every other port must stay closed.
  task automatic finish_packet_in_run(int limit);
    ports_closed = 1'b1;
    packet_finishing = 1'b1;
    wait_command_idle(limit);
    packet_finishing = 1'b0;
  endtask

  // The packet goes out from the end of the run bit's shift, so that the run bit rises 32 clk
  // cycles later with most of it still to come: 120 payload beats of another unit's packet, one
  // in three cycles, or the last three beats of a context write, one in 25. Each beat must be taken
  // as it comes, and every port must then stay closed. A context write's last beat can be held
  // until last_beat_lead cycles after core 1's input closed, into the March passes.
  task automatic write_run_bit_in_packet(bit context_write, int last_beat_lead = 0);
    bit     immediate_check;
    int     beats_left;
    immediate_check = cmd_immediate_check;
    cmd_immediate_check = 1'b1;
    wait_command_idle();
    close_cycle[1] = -1;
    fork
      write_run_bit(1'b1);
      begin
        @(shift_done);
        if (context_write) begin
          cmd_gap = 24;
          void'(send_context_write(4'hF, 1, variant_entry(1)));
        end else begin
          logic [63:0] payload [$];
          for (int i = 0; i < 120; i++) payload.push_back({32'hD0D0_0000, 32'(i)});
          cmd_gap = 2;
          void'(send_dropped(header_word(8'h2A, OP_CONTEXT_WRITE, 8'd120, 4'hF, 4'h0, 1'b0), payload));
        end
      end
    join
    beats_left = cmd_queue.size();
    if (context_write ? beats_left != 3 : beats_left < 9)
      fail($sformatf("%0d beats of the packet left when the run bit rose", beats_left), "bist");
    if (last_beat_lead > 0) begin
      while (cmd_queue.size() > 1 || close_cycle[1] < 0) @(negedge clk);
      cmd_gap_left = int'(close_cycle[1] + longint'(last_beat_lead) - cycle - 1);
    end
    finish_packet_in_run(2000 + last_beat_lead);
    cmd_gap = 0;
    cmd_immediate_check = immediate_check;
  endtask

  // Traffic stops while the ports are closed, so that the lines touched after the run are known.
  // Every status bit costs a tck cycle of 21 clk cycles, so only the run with the stuck output
  // reads all 16 signatures; the run under traffic reads done, the fail flags and the first.
  // A change applied in the March passes stops the engines, which then run again from the start,
  // so done comes a whole March of the largest macro after the acknowledgement at the soonest.
  task automatic bist_complete_run(int faulty, int stuck_bit, bit stuck_value, int length = STATUS_BITS,
                                   bit in_packet = 1'b0, int last_beat_lead = 0);
    logic [STATUS_BITS-1:0] status;
    realtime                ignored;
    if (in_packet) write_run_bit_in_packet(1'b1, last_beat_lead);
    else write_run_bit(1'b1);
    poll_done();
    if (last_beat_lead > 0 && cycle - last_ack_cycle < MARCH_CYCLES)
      fail($sformatf("BIST done seen %0d cycles after the change applied in the March passes, a March takes %0d",
                     cycle - last_ack_cycle, MARCH_CYCLES), "bist");
    ports_closed = 1'b1;
    stop_traffic();
    tap_instruction(IR_MBIST_STATUS);
    tap_data(length, '0, status, ignored);
    check_status(status, faulty, stuck_bit, stuck_value, length);
    touched.delete();
    release_ports_at_update = 1'b1;
    write_run_bit(1'b0);
  endtask

  // RST_N AT A STATUS CAPTURE
  // rst_n falls 3.5 ns before the tck edge that captures MBIST_STATUS and stays low for five clk
  // cycles. The TAP's done synchronizer still reads 1 then, so the capture must hold the finished
  // run's whole result, unless it reads zeros.
  task automatic rst_n_at_status_capture(int faulty, int stuck_bit, bit stuck_value, int length = 33);
    logic [STATUS_BITS-1:0] status;
    realtime                ignored;
    fork
      tap_data(length, '0, status, ignored);
      begin
        @(negedge tck);
        repeat (2) @(posedge tck);
        #(20.0 - 3.5);
        rst_n = 1'b0;
        #(5.0 * period_ns);
        rst_n = 1'b1;
      end
    join
    while (edges_since_release < 2) @(posedge clk);
    if (status[0]) check_status(status, faulty, stuck_bit, stuck_value, length);
    else if (status != '0) fail($sformatf("MBIST_STATUS reads %0h with done 0", status), "bist");
  endtask

  task automatic run_bist();
    int macro;
    int stuck_bit;

    start_run(1'b0);
    max_input_wait = 60000;
    cmd_immediate_check = 1'b0;
    for (int k = 0; k < 16; k++) good_signature[k] = reference_model::bist_signature(macro_depth(k), macro_width(k), -1, 1'b0);

    // START UNDER TRAFFIC
    // The TAP is reset and its IDCODE read while the traffic builds up.
    phase("start under traffic");
    latency_random = 1'b1;
    for (int n = 0; n < 4; n++) begin
      build_hot_pool(n, 0);
      set_profile(n, 200, 50, 0, 0, 1'b1);
    end
    tap_reset();
    check_idcode();
    void'(send_context_write(4'h3, 1, variant_entry(1)));
    bist_complete_run(-1, -1, 1'b0, 33);
    quiesce();
    fork
      expect_all_lines_invalid(24);
      expect_status_clear();
    join

    // PACKET IN PROGRESS AT THE START
    // The run is aborted once a packet queued behind the finished one has been held for a while.
    phase("packet in progress at the start");
    write_run_bit_in_packet(1'b0);
    void'(send_invalidate(4'h1, 0, 1'b0));
    cycles(100);
    release_ports_at_update = 1'b1;
    write_run_bit(1'b0);
    quiesce();

    // CORE PORTS AT THE END OF A BARRIER
    // Every partition waits for misses whose reads take 300 cycles before it applies a context
    // write, and the run bit rises while the packet's last beat waits. Every core keeps a request
    // presented, and no core port may take one until the run bit falls.
    phase("core ports at the end of a barrier");
    latency_random = 1'b0;
    latency_fixed = 300;
    for (int n = 0; n < 4; n++) set_profile(n, 200, 0, 0, 0, 1'b1);
    cycles(20);
    void'(send_context_write(4'hF, 1, variant_entry(1)));
    write_run_bit(1'b1);
    if (cmd_queue.size() == 0) fail("context write acknowledged before the run bit rose", "bist");
    finish_packet_in_run(6000);
    cycles(20);
    stop_traffic();
    latency_random = 1'b1;
    release_ports_at_update = 1'b1;
    write_run_bit(1'b0);
    quiesce();

    // RST_N DURING THE DRAIN AND DURING THE TEST
    // The run bit stays set in the TAP, and no run may start after the reset. The first reset
    // comes while misses are still draining, the second 400 cycles into the March passes.
    for (int step = 0; step < 2; step++) begin
      phase(step == 0 ? "rst_n during the drain" : "rst_n during the test");
      if (step == 0) begin
        for (int n = 0; n < 4; n++) set_profile(n, 200, 50, 0, 0, 1'b1);
        cycles(300);
      end
      write_run_bit(1'b1);
      if (step == 1) cycles(300);
      else if (outstanding.size() == 0) fail("no request in flight when rst_n came in the drain", "bist");
      stop_traffic();
      pulse_rst_n(4);
      max_input_wait = 400;
      fork
        expect_status_clear();
        begin
          program_contexts(1'b0);
          for (int n = 0; n < 4; n++) set_profile(n, 200, 50, 0, 0, 1'b1);
          cycles(600);
          stop_traffic();
          quiesce();
        end
      join
      write_run_bit(1'b0);
      max_input_wait = 60000;
    end

    // TRST_N DURING A RUN
    phase("trst_n during a run");
    max_input_wait = 60000;
    for (int n = 0; n < 4; n++) for (int i = 0; i < 24; i++) offer(n, 0, pool[n][i].index);
    quiesce();
    write_run_bit(1'b1);
    cycles(400);
    pulse_trst_n();
    tap_idle_after_reset();
    quiesce();
    touched.delete();
    fork
      expect_all_lines_invalid(24);
      expect_status_clear();
    join

    // STUCK OUTPUT, IN A NEW RUN AFTER THE ABORT
    phase("stuck output, in a new run after the abort");
    // Every signature is read here: the stuck macro's against the model's, the others' good.
    macro = rng.range(0, 15);
    stuck_bit = rng.range(0, macro_width(macro) - 1);
    fault_path = macro_path(macro);
    fault_bit = stuck_bit;
    fault_kind = FAULT_READ_STUCK_1;
    $display("INFO stuck-at-1 output bit %0d on macro %0d (%s)", stuck_bit, macro, fault_path);
    write_run_bit(1'b1);
    poll_done();
    ports_closed = 1'b1;
    stop_traffic();
    begin
      logic [STATUS_BITS-1:0] status;
      realtime                ignored;
      tap_instruction(IR_MBIST_STATUS);
      tap_data(STATUS_BITS, '0, status, ignored);
      check_status(status, macro, stuck_bit, 1'b1);
    end
    fault_kind = FAULT_NONE;

    // RST_N WITH DONE SET
    // The reset clears done and opens the ports with the run bit still set, and no run follows.
    phase("rst_n with done set");
    ports_closed = 1'b0;
    max_input_wait = 400;
    rst_n_at_status_capture(macro, stuck_bit, 1'b1);
    fork
      expect_status_clear();
      begin
        program_contexts(1'b0);
        for (int n = 0; n < 4; n++) for (int i = 0; i < 8; i++) offer(n, 0, pool[n][i].index);
        quiesce();
      end
    join
    write_run_bit(1'b0);
  endtask

  // PARTITION MACROS
  // No traffic runs while the engines do, so this run judges done, the fail flags, the signatures
  // and the reopened ports, and not the fill order. Only the first 65 status bits are shifted out,
  // since they hold partition 0's macros.
  localparam int PARTITION_STATUS = 17 + 3 * 16;
  localparam int MARCH_CYCLES = 15 * 256;

  // The context write's last beat comes 3,840 cycles after core 1's input closes. A partition's
  // engines start a cycle after its input closes when nothing is in flight, and the configuration
  // reaches its BIST control four cycles after the beat. It then meets the two or three cycles at
  // the end of the data macros' March (3,840 cycles) in which every engine has stopped and the
  // run has not yet ended, and one cycle more or less still does. The lead comes from the
  // partition's pipeline, since no port shows the engines' start.
  localparam int MARCH_LEAD = 3840;

  task automatic cache_pool_lines(int count);
    for (int n = 0; n < 4; n++) for (int i = 0; i < count; i++) offer(n, 0, pool[n][i].index);
    quiesce();
  endtask

  task automatic expect_cleared_after_run();
    quiesce();
    touched.delete();
    fork
      expect_all_lines_invalid(24);
      expect_status_clear();
    join
  endtask

  task automatic run_macros();
    logic [STATUS_BITS-1:0] captured;
    realtime                ignored;
    logic [31:0]            index;
    int                     macro;
    int                     stuck_bit;
    bit                     stuck_value;

    start_run(1'b0);
    check_latency = 1'b0;
    latency_random = 1'b1;
    latency_low = 16;
    latency_high = 32;
    max_input_wait = 20000;
    for (int k = 0; k < 16; k++) good_signature[k] = reference_model::bist_signature(macro_depth(k), macro_width(k), -1, 1'b0);
    for (int n = 0; n < 4; n++) build_hot_pool(n, 0);
    tap_reset();

    // GOOD MACROS
    // The run bit rises with three beats of a context write to every partition still to come, and
    // the last one comes at the end of the March passes. The change goes ahead, and the March that
    // sets done runs after the change.
    phase("good macros, configuration at the end of the march passes");
    cache_pool_lines(24);
    bist_complete_run(-1, -1, 1'b0, PARTITION_STATUS, 1'b1, MARCH_LEAD);
    expect_cleared_after_run();

    // RUN BIT FALLS IN THE MARCH PASSES
    phase("run bit falls in the march passes");
    cache_pool_lines(24);
    write_run_bit(1'b1);
    cycles(1500);
    tap_data(1, '0, captured, ignored);
    expect_cleared_after_run();

    // RUN BIT FALLS IN THE DRAIN
    // One read is held well past both TAP writes, so that partition 0 is still draining when the
    // run bit falls.
    phase("run bit falls in the drain");
    index = find_index(0, 0, -1, 0);
    hold_delay = 900;
    hold_release_cycle = -1;
    hold_group.push_back(descriptor_addr_of(0, 0, index));
    offer(0, 0, index);
    while (hold_release_cycle < 0) @(negedge clk);
    write_run_bit(1'b1);
    tap_data(1, '0, captured, ignored);
    if (cycle >= hold_release_cycle) fail("the held read returned before the run bit fell", "bist");
    quiesce();
    fork
      expect_status_clear();
      begin
        for (int n = 0; n < 4; n++) for (int i = 0; i < 8; i++) offer(n, 0, pool[n][i].index);
        quiesce();
      end
    join

    // STUCK OUTPUT
    phase("stuck output on a partition macro");
    macro = rng.range(0, 2);
    stuck_bit = rng.range(0, macro_width(macro) - 1);
    stuck_value = rng.chance(500);
    fault_path = macro_path(macro);
    fault_bit = stuck_bit;
    fault_kind = stuck_value ? FAULT_READ_STUCK_1 : FAULT_READ_STUCK_0;
    $display("INFO stuck-at-%0d output bit %0d on macro %0d (%s)", stuck_value, stuck_bit, macro, fault_path);
    bist_complete_run(macro, stuck_bit, stuck_value, PARTITION_STATUS);
    fault_kind = FAULT_NONE;
    expect_cleared_after_run();
  endtask

  // CONFIGURATION
  function automatic context_entry_t variant_entry(int context_number);
    context_entry_t entry;
    entry = standard_entry(4, context_number);
    entry.heap_base = (48'h6 << 40) | (48'(context_number) << 36) | 48'h0000_0040_0000;
    return entry;
  endfunction

  function automatic void build_mixed_pool(int n, int hot, int other);
    build_hot_pool(n, 0);
    while (pool[n].size() > hot) void'(pool[n].pop_back());
    for (int i = 0; i < other; i++) begin
      int context_number;
      context_number = (i % 4 == 3) ? rng.range(2, 15) : 1;
      pool[n].push_back(make_offer(context_number, 32'(rng.range(0, 300) + (context_number == 2 ? 3900 : 0))));
    end
  endfunction

  task automatic wait_core_idle(int n, int limit = 20000);
    int waited;
    waited = 0;
    while ((offer_queue[n].size() > 0 || req_valid[n] || core_in_flight(n) > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("core %0d did not go idle in %0d cycles", n, limit));
  endtask

  function automatic int core_in_flight(int n);
    int count;
    count = 0;
    foreach (outstanding[key]) if (key / 65536 == n) count++;
    return count;
  endfunction

  // Caches a few lines of core n, invalidates them by packet and requires each to miss after.
  task automatic invalidate_and_expect_misses(int n, logic [3:0] mask, int context_number, bit all);
    logic [31:0] index [8];
    profile[n].enabled = 1'b0;
    wait_core_idle(n);
    for (int i = 0; i < 8; i++) begin
      index[i] = find_index(n, context_number, -1, 2);
      offer(n, context_number, index[i]);
    end
    wait_core_idle(n);
    for (int i = 0; i < 8; i++) offer(n, context_number, index[i], 0, 1'b0, 1'b1);
    wait_core_idle(n);
    void'(send_invalidate(mask, context_number, all));
    wait_command_idle();
    for (int i = 0; i < 8; i++) offer(n, context_number, index[i], 0, 1'b1);
    wait_core_idle(n);
    profile[n].enabled = 1'b1;
  endtask

  task automatic run_config();
    context_entry_t entry;
    logic [63:0]    payload [$];

    start_run();
    latency_random = 1'b1;
    for (int n = 0; n < 4; n++) begin
      build_mixed_pool(n, 96, 96);
      set_profile(n, 100, 20, 0, 0, 1'b1);
    end
    cycles(500);

    // CONTEXT WRITES UNDER TRAFFIC
    phase("context writes under traffic");
    void'(send_context_write(4'b0101, 1, variant_entry(1)));
    wait_command_idle();
    cycles(250);
    entry = standard_entry(1, 0);
    entry.aperture_limit = WARM_PAGE0 + WARM_PAGES - 1;
    entry.key = 4'h5;
    void'(send_context_write(4'b0010, 0, entry));
    wait_command_idle();
    cycles(250);
    entry = standard_entry(4, 2);
    entry.key = 4'h7;
    entry.heap_count = 32'h0000_0F00;
    void'(send_context_write(4'hF, 2, entry));
    void'(send_context_write(4'hF, 1, standard_entry(4, 1)));
    wait_command_idle();
    cycles(250);

    // INVALIDATES
    phase("invalidates");
    invalidate_and_expect_misses(3, 4'b1000, 0, 1'b0);
    invalidate_and_expect_misses(2, 4'b0100, 1, 1'b0);
    invalidate_and_expect_misses(0, 4'hF, 0, 1'b1);

    // DROPPED PACKETS
    phase("dropped packets");
    // Each payload starts with a well-formed context write for context 1, so a decoder that
    // takes a payload beat as a header changes context 1 and its responses show it.
    entry = variant_entry(1);
    entry.heap_base = 48'h0700_0000_0000;
    payload.delete();
    payload.push_back(header_word(CMD_TARGET, OP_CONTEXT_WRITE, 8'd4, 4'hF, 4'h1, 1'b0));
    for (int b = 1; b <= 4; b++) payload.push_back(context_payload(entry, b));
    void'(send_dropped(header_word(8'h1C, OP_CONTEXT_WRITE, 8'd5, 4'hF, 4'h1, 1'b0), payload));
    void'(send_dropped(header_word(CMD_TARGET, 8'h07, 8'd5, 4'hF, 4'h1, 1'b0), payload));
    void'(send_dropped(header_word(CMD_TARGET, OP_CONTEXT_WRITE, 8'd5, 4'hF, 4'h1, 1'b0), payload));
    void'(send_dropped(header_word(CMD_TARGET, OP_SET_TAG_BASE, 8'd5, 4'hF, 4'h0, 1'b0), payload));
    void'(send_dropped(header_word(CMD_TARGET, OP_INVALIDATE_TAGS, 8'd5, 4'hF, 4'h0, 1'b0), payload));
    payload.delete();
    void'(send_dropped(header_word(8'h00, 8'h00, 8'd0, 4'h0, 4'h0, 1'b0), payload));
    void'(send_context_write(4'h0, 1, entry));
    if (N_CTX < 16) void'(send_context_write(4'hF, N_CTX, entry));
    void'(send_context_write(4'hF, 15, entry));
    void'(send_invalidate(4'h0, 0, 1'b1));
    wait_command_idle();
    cycles(300);

    // RST_N IN MID-PACKET
    phase("rst_n in mid-packet");
    // Three beats of a context write go out, the reset cuts it, and the sender starts again with a
    // header.
    begin
      packet_t     packet;
      logic [63:0] beats [$];
      packet.kind = PACKET_DROPPED;
      beats.push_back(header_word(CMD_TARGET, OP_CONTEXT_WRITE, 8'd4, 4'hF, 4'h0, 1'b0));
      beats.push_back(context_payload(entry, 1));
      beats.push_back(context_payload(entry, 2));
      void'(add_packet(packet, beats, 1'b0));
      cmd_queue[cmd_queue.size() - 1].last = 1'b0;
    end
    wait_command_idle();
    cycles(3);
    pulse_rst_n(4);
    program_contexts(1'b0);
    cycles(600);
    quiesce();
  endtask

  // TAGS
  // Valid now and rejected by the key under the tag table that comes next, so that a stale hit
  // after the barrier shows as a descriptor where null is due.
  function automatic logic [31:0] find_sensitive(int n, logic [47:0] next_base, int unsigned next_generation);
    for (int tries = 0; tries < 100000; tries++) begin
      logic [31:0] index;
      outcome_t    now;
      outcome_t    next;
      fresh_next[n] = fresh_next[n] + 1;
      index = {8'h0, fresh_next[n][23:0]};
      now = outcome_of(n, 0, index);
      next = model.evaluate_with(model.contexts[n][0], 0, index, next_base, next_generation);
      if (!now.null_response && next.cause == CAUSE_KEY && model.placement(now.descriptor_addr) == PLACE_WARM)
        return index;
    end
    fail("bench found no descriptor that the next tag table rejects");
    return 32'h0;
  endfunction

  function automatic void add_sensitive(int count, logic [47:0] next_base, int unsigned next_generation);
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < count; i++) pool[n].push_back(make_offer(0, find_sensitive(n, next_base, next_generation)));
    end
  endfunction

  logic [31:0] valid_hot [4][$];

  task automatic run_tags();
    longint start_cycle;
    longint start_count;
    real    rate;

    start_run(1'b0);
    latency_random = 1'b0;
    latency_fixed = 64;
    for (int n = 0; n < 4; n++) begin
      build_hot_pool(n, 0);
      set_profile(n, 200, 50, 0, 0, 1'b0);
    end
    cycles(1000);

    // RATE AFTER A TAG INVALIDATE
    phase("rate after a tag invalidate");
    void'(send_invalidate_tags());
    wait_command_idle();
    start_cycle = cycle;
    start_count = accepted_total;
    cycles(2000);
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    $display("FIGURE descriptors_per_cycle_after_tag_invalidate %0.3f", rate);

    // TABLE REWRITE AND INVALIDATE UNDER TRAFFIC
    phase("table rewrite and invalidate under traffic");
    latency_random = 1'b1;
    add_sensitive(24, model.tag_base, model.tag_generation + 1);
    for (int n = 0; n < 4; n++) set_profile(n, 100, 50, 0, 0, 1'b1);
    cycles(600);
    change_tag_table();
    void'(send_invalidate_tags());
    wait_command_idle();
    cycles(600);

    // NEW TAG BASE UNDER TRAFFIC
    phase("new tag base under traffic");
    add_sensitive(24, TAG_BASE_B, model.tag_generation);
    cycles(400);
    void'(send_set_tag_base(TAG_BASE_B));
    wait_command_idle();
    cycles(600);

    // IDLE PARTITION DURING THE BARRIER
    phase("idle partition during the barrier");
    // Core 3 has nothing in flight while the others wait on tag lines, and it offers requests
    // from the moment the packet goes out.
    profile[3].enabled = 1'b0;
    wait_core_idle(3);
    for (int n = 0; n < 3; n++) set_profile(n, 300, 300, 0, 0, 1'b1);
    add_sensitive(16, TAG_BASE_B, model.tag_generation + 1);
    cycles(300);
    change_tag_table();
    void'(send_invalidate_tags());
    set_profile(3, 0, 0, 0, 0, 1'b1);
    wait_command_idle();
    cycles(600);

    // FULL MISS QUEUE
    phase("full miss queue");
    // Hot lines are cached again, then every core sends misses on distinct cold lines of bank 0
    // between hits; the bank answers the overflow with retry and the hits keep their bound.
    stop_traffic();
    quiesce();
    for (int n = 0; n < 4; n++) begin
      logic [31:0] resident [$];
      for (int i = 0; i < 128 && resident.size() < 24; i++) begin
        if (!outcome_of(n, 0, pool[n][i].index).null_response) resident.push_back(pool[n][i].index);
      end
      foreach (resident[i]) offer(n, 0, resident[i]);
      valid_hot[n] = resident;
    end
    quiesce();
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 12; i++) begin
        offer(n, 0, find_index(n, 0, -1, 1, -1, 0), 0, 1'b0, 1'b0, 1'b1);
        offer(n, 0, valid_hot[n][2 * i], 0, 1'b0, 1'b1);
        offer(n, 0, valid_hot[n][2 * i + 1], 0, 1'b0, 1'b1);
      end
    end
    quiesce();

    // RESENDS UNDER STREAMS OF NEW LINES
    resend_scale = 1;
    void'($value$plusargs("resend_scale=%d", resend_scale));
    phase("resends under the sustained workload with slow tag lines");
    resend_stream(RESEND_WORKLOAD, 12000 * resend_scale, 64, 500);
    phase("resends under new lines of bank 0");
    resend_stream(RESEND_BANK0, 24000 * resend_scale, 10, 200);
    phase("resends under new lines of both banks");
    resend_stream(RESEND_BOTH, 6000 * resend_scale, 10, 40);
  endtask

  // Each stream keeps two requests queued at every core and records, for every request on a tag
  // line never read before, the line reads of that line's bank from its descriptor's beat to its
  // line's own read. Most of these lookups find the miss queue full and are retried, which the
  // ports cannot show, so the fill bound is not judged. The specification bounds a retried
  // lookup's wait in line reads and not in time, so a core's input may stay closed for up to the
  // stream's length, while its partition waits for a kept entry or drains for a context write.
  //
  // The specification's limit, counting the line's own read, from the kept entries' bound.
  localparam int RESEND_READS = 309;

  typedef enum int {
    RESEND_WORKLOAD,   // hits on 64 cached descriptors, a fifth misses, one miss in five on a new line
    RESEND_BANK0,      // every request on a new line of bank 0, a context write a third of the way in
    RESEND_BOTH        // every request on a new line of either bank
  } resend_load_t;

  int resend_scale = 1;   // stream length factor, 1 in every configured run

  task automatic resend_stream(resend_load_t load, int length, int descriptor_latency, int tag_latency);
    stream_request_t requests [$];
    int              open_line [logic [47:0]];
    longint          last_read [2];
    int              reads [2];
    int              request_bank [$];
    int              before_beat [$];
    offer_t          hot [4][$];
    longint          stop;
    longint          sent;
    longint          drain;
    int              worst_reads;
    longint          worst_edges;
    int              waiting;
    int              sent_id;
    string           name;
    string           key;

    case (load)
      RESEND_WORKLOAD: begin name = "the sustained workload"; key = "workload"; end
      RESEND_BANK0:    begin name = "new lines of bank 0"; key = "bank0"; end
      default:         begin name = "new lines of both banks"; key = "both"; end
    endcase
    check_latency = 1'b0;
    max_input_wait = length;
    latency_random = 1'b0;
    latency_fixed = descriptor_latency;
    line_latency = tag_latency;
    if (load == RESEND_WORKLOAD) begin
      stop_traffic();
      quiesce();
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < pool[n].size() && hot[n].size() < 64; i++) begin
          if (!outcome_of(n, 0, pool[n][i].index).null_response) hot[n].push_back(pool[n][i]);
        end
        foreach (hot[n][i]) offer(n, 0, hot[n][i].index);
      end
      quiesce();
    end
    for (int b = 0; b < 2; b++) begin
      last_read[b] = bank_reads[b].size() > 0 ? bank_reads[b][$] : line_read_serial;
      reads[b] = 0;
    end
    stop = cycle + length;
    sent = load == RESEND_BANK0 ? cycle + length / 3 : -1;
    sent_id = -1;
    drain = 0;
    waiting = 0;
    while (cycle < stop || waiting > 0) begin
      if (cycle < stop) begin
        for (int n = 0; n < 4; n++) begin
          while (offer_queue[n].size() < 2) begin
            logic [31:0] index;
            bit          tracked;
            tracked = 1'b1;
            if (load == RESEND_WORKLOAD && rng.chance(800)) begin
              int choice;
              choice = int'(rng.next() % 32'(hot[n].size()));
              index = hot[n][choice].index;
              tracked = 1'b0;
            end else if (load == RESEND_WORKLOAD && !rng.chance(200)) begin
              index = find_index(n, 0, -1, 0);
              tracked = 1'b0;
            end else begin
              index = find_index(n, 0, -1, 1, -1, load == RESEND_BANK0 ? 0 : -1);
            end
            if (tracked) begin
              stream_request_t request;
              request.core = n;
              request.line = outcome_of(n, 0, index).tag_line_addr;
              request.descriptor = outcome_of(n, 0, index).descriptor_addr;
              request.offered = cycle;
              request.beat = -1;
              request.ahead = -1;
              open_line[request.line] = requests.size();
              before_beat.push_back(requests.size());
              request_bank.push_back(int'(outcome_of(n, 0, index).page[6]));
              requests.push_back(request);
              waiting++;
            end
            offer(n, 0, index);
          end
        end
        if (cycle == sent) sent_id = send_context_write(4'b1000, 0, standard_entry(3, 0));
      end else begin
        drain++;
        if (drain > 20000) begin
          fail($sformatf("%0d requests of the stream under %s still wait for their line read 20000 cycles after it", waiting, name), "resend wait");
          break;
        end
      end
      cycles(1);

      // Descriptor beats and line reads
      for (int k = before_beat.size() - 1; k >= 0; k--) begin
        int i;
        i = before_beat[k];
        requests[i].beat = first_beat_in(beat_key(requests[i].core, requests[i].descriptor), requests[i].offered, cycle + 1);
        requests[i].reads_at_beat = reads[request_bank[i]];
        if (requests[i].beat >= 0) before_beat.delete(k);
      end
      for (int b = 0; b < 2; b++) begin
        int first;
        first = bank_reads[b].size();
        while (first > 0 && bank_reads[b][first - 1] > last_read[b]) first--;
        for (int r = first; r < bank_reads[b].size(); r++) begin
          longint serial;
          serial = bank_reads[b][r];
          last_read[b] = serial;
          if (!line_reads_log.exists(serial)) continue;
          if (open_line.exists(line_reads_log[serial].addr)) begin
            int i;
            i = open_line[line_reads_log[serial].addr];
            open_line.delete(line_reads_log[serial].addr);
            if (requests[i].beat < 0)
              fail($sformatf("core %0d line %012h read before its descriptor's beat", requests[i].core, requests[i].line), "resend wait");
            requests[i].ahead = reads[b] - requests[i].reads_at_beat;
            requests[i].beat = line_reads_log[serial].address_cycle - requests[i].beat;
            waiting--;
          end
          reads[b]++;
        end
      end
    end

    // The beat field now holds the edges from the descriptor's beat to the line's AR.
    worst_reads = 0;
    worst_edges = 0;
    foreach (requests[i]) begin
      if (requests[i].ahead < 0) continue;
      if (requests[i].ahead > worst_reads) worst_reads = requests[i].ahead;
      if (requests[i].beat > worst_edges) worst_edges = requests[i].beat;
      if (requests[i].ahead + 1 > RESEND_READS)
        fail($sformatf("core %0d request on tag line %012h had its line read as bank %0d's read %0d after its descriptor's beat, limit %0d",
                       requests[i].core, requests[i].line, request_bank[i], requests[i].ahead + 1, RESEND_READS), "resend wait");
    end
    $display("INFO resends under %s: %0d requests on new lines over %0d cycles, %0d and %0d line reads of banks 0 and 1",
             name, requests.size(), length, reads[0], reads[1]);
    $display("FIGURE resend_reads_%s %0d", key, worst_reads + 1);
    $display("FIGURE resend_edges_%s %0d", key, worst_edges);
    if (load == RESEND_BANK0) begin
      if (last_ack_cycle < sent)
        fail($sformatf("context write to partition 3 sent at cycle %0d not acknowledged by cycle %0d, while the other cores kept bank 0's miss queue full",
                       sent, cycle), "resend wait");
      else
        $display("INFO context write to partition 3 sent at cycle %0d, acknowledged %0d cycles later", sent, last_ack_cycle - sent);
    end
    stop_traffic();
    for (int n = 0; n < 4; n++) offer_queue[n].delete();
    quiesce();
    line_latency = 0;
    latency_fixed = 64;
    check_latency = 1'b1;
    max_input_wait = 3000;
  endtask

  // ERRORS
  task automatic wait_answer(int n);
    wait_core_idle(n);
  endtask

  // Way w of set s is written with one bit flipped. Two descriptors fill the set, the one filled
  // second is read first, and afterwards both must hit: a refill into the LRU way instead of the
  // failing one evicts the other descriptor. Their tag lines are read beforehand, because a fill
  // that misses its tag line writes its data twice and the flip would land on the first write.
  task automatic parity_experiment(int n, int set, int way);
    logic [31:0] first;
    logic [31:0] second;
    bit          missed_first;
    bit          missed_second;

    first = find_index(n, 0, set, 0);
    second = find_index(n, 0, set, 0);
    offer(n, 0, first);
    offer(n, 0, second);
    wait_answer(n);
    void'(send_invalidate(4'(1 << n), 0, 1'b1));
    wait_command_idle();
    fault_path = macro_path(3 * n);
    fault_addr = way * 128 + set;
    fault_bit = rng.range(0, 127);
    fault_kind = FAULT_FLIP_ON_WRITE;
    offer(n, 0, first);
    wait_answer(n);
    offer(n, 0, second);
    wait_answer(n);
    if (fault_kind != FAULT_NONE) begin
      fail($sformatf("no fill wrote way %0d of set %0d in partition %0d", way, set, n));
      fault_kind = FAULT_NONE;
    end
    offer(n, 0, second);
    wait_answer(n);
    missed_second = last_was_fill[n];
    offer(n, 0, first);
    wait_answer(n);
    missed_first = last_was_fill[n];
    if (!missed_first && !missed_second)
      fail($sformatf("parity error in way %0d of set %0d, partition %0d, was never treated as a miss", way, set, n));
    offer(n, 0, first, 0, 1'b0, 1'b1);
    offer(n, 0, second, 0, 1'b0, 1'b1);
    wait_answer(n);
  endtask

  task automatic run_errors();
    logic [31:0] index;
    logic [47:0] addr;
    outcome_t    outcome;

    start_run();
    latency_random = 1'b1;
    for (int n = 0; n < 4; n++) begin
      build_mixed_pool(n, 64, 64);
      set_profile(n, 100, 30, 100, 0, 1'b1);
    end
    cycles(500);

    // BOUNDS, CONTEXT, APERTURE AND KEY
    phase("bounds, context, aperture and key");
    for (int n = 0; n < 4; n++) begin
      offer(n, 0, 32'h0100_0000);
      offer(n, 0, 32'hFFFF_FFFF);
      offer(n, 1, 32'h0040_0001);
      offer(n, 2, 32'h0000_1000);
      offer(n, 4, 32'h0000_0040);
      offer(n, 4, 32'h000F_FFFF);
      offer(n, 4, 32'h0000_0003);
      for (int c = 5; c < 16; c++) offer(n, c, 32'(rng.range(0, 1000)));
      for (int i = 0; i < 6; i++) offer(n, 0, find_index(n, 0, -1, 4));
      for (int i = 0; i < 6; i++) offer(n, 0, find_index(n, 0, -1, 3));
      for (int i = 0; i < 4; i++) offer(n, 3, 32'(rng.range(0, 5000)));
      for (int i = 0, found = 0; i < 4096 && found < 4; i++) begin
        if (outcome_of(n, 2, 32'(i)).cause == CAUSE_APERTURE) begin
          offer(n, 2, 32'(i));
          found++;
        end
      end
    end
    cycles(600);

    // UNKNOWN READ IDS
    phase("unknown read ids");
    stray_pending = 24;
    cycles(600);

    // AXI ERRORS ON DESCRIPTOR READS
    phase("axi errors on descriptor reads");
    stop_traffic();
    quiesce();
    for (int n = 0; n < 4; n++) begin
      logic [31:0] failing [2];
      for (int e = 0; e < 2; e++) begin
        failing[e] = find_index(n, 0, -1, 2);
        model.error_map[descriptor_addr_of(n, 0, failing[e])] = e == 0 ? RESP_SLVERR : RESP_DECERR;
        for (int r = 0; r < 3; r++) offer(n, 0, failing[e]);
      end
      quiesce();
      for (int e = 0; e < 2; e++) model.error_map.delete(descriptor_addr_of(n, 0, failing[e]));
      for (int e = 0; e < 2; e++) offer(n, 0, failing[e], 0, 1'b1);
      quiesce();
    end

    // AXI ERRORS ON TAG-LINE READS
    phase("axi errors on tag-line reads");
    // Descriptors of every core wait on one cluster line whose read fails; the line is not
    // cached, so the next descriptor on it reads it again.
    void'(send_invalidate_tags());
    wait_command_idle();
    for (int line = 0; line < 2; line++) begin
      logic [47:0] line_addr;
      logic [31:0] waiting [4][3];
      index = find_index(0, 0, -1, 5, line);
      outcome = outcome_of(0, 0, index);
      line_addr = outcome.tag_line_addr;
      for (int n = 0; n < 4; n++) for (int i = 0; i < 3; i++) waiting[n][i] = find_index(n, 0, -1, 2, line);
      model.error_map[line_addr] = line == 0 ? RESP_SLVERR : RESP_DECERR;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 3; i++) offer(n, 0, waiting[n][i]);
      end
      quiesce();
      model.error_map.delete(line_addr);
      offer(1, 0, find_index(1, 0, -1, 2, line), 0, 1'b0, 1'b0, 1'b1);
      quiesce();
    end

    // PARITY
    phase("parity");
    parity_experiment(1, 37, 1);
    parity_experiment(2, 90, 0);
    quiesce();
  endtask

  // HAZARDS
  task automatic same_set_misses(int n, int set, int order [$], int spacing);
    logic [31:0] resident [2];
    logic [31:0] missing [3];
    for (int i = 0; i < 2; i++) begin
      resident[i] = find_index(n, 0, set, 0);
      offer(n, 0, resident[i]);
      wait_core_idle(n);
    end
    for (int i = 0; i < order.size(); i++) missing[i] = find_index(n, 0, set, 0);
    hold_spacing = spacing;
    hold_delay = 24;
    foreach (order[i]) hold_group.push_back(descriptor_addr_of(n, 0, missing[order[i]]));
    for (int i = 0; i < order.size(); i++) offer(n, 0, missing[i]);
    wait_core_idle(n);
    for (int i = 0; i < 2; i++) offer(n, 0, resident[i]);
    for (int i = 0; i < order.size(); i++) offer(n, 0, missing[i]);
    wait_core_idle(n);
  endtask

  // Two or three cluster lines miss in one directory set of bank 0 and return in the given
  // order; fresh descriptors on every line then check the tags that the bank returns.
  task automatic same_directory_set_misses(int order [$], int spacing);
    int lines [$];
    void'(send_invalidate_tags());
    wait_command_idle();
    for (int line = 0; line < 2; line++) begin
      offer(line, 0, find_index(line, 0, -1, 2, line));
      quiesce();
    end
    hold_spacing = spacing;
    hold_delay = 24;
    foreach (order[i]) begin
      outcome_t outcome;
      logic [31:0] index;
      index = find_index(0, 0, -1, 5, 2 + order[i]);
      outcome = outcome_of(0, 0, index);
      hold_group.push_back(outcome.tag_line_addr);
    end
    for (int i = 0; i < order.size(); i++) offer(i, 0, find_index(i, 0, -1, 2, 2 + i));
    quiesce();
    for (int line = 0; line < 2 + order.size(); line++) begin
      offer(line % 4, 0, find_index(line % 4, 0, -1, 5, line));
      offer((line + 1) % 4, 0, find_index((line + 1) % 4, 0, -1, 6, line));
    end
    quiesce();
  endtask

  task automatic three_close_fills(int n, int set, int rejected, bit prefill);
    logic [31:0] index [3];
    if (prefill) begin
      offer(n, 0, find_index(n, 0, set, 0));
      offer(n, 0, find_index(n, 0, set, 0));
      wait_core_idle(n);
    end
    for (int i = 0; i < 3; i++) index[i] = find_index(n, 0, set, i == rejected ? 3 : 0);
    hold_spacing = 1;
    hold_delay = 24;
    for (int i = 0; i < 3; i++) hold_group.push_back(descriptor_addr_of(n, 0, index[i]));
    for (int i = 0; i < 3; i++) offer(n, 0, index[i]);
    wait_core_idle(n);
    for (int i = 0; i < 3; i++) offer(n, 0, index[i], 0, i == rejected);
    wait_core_idle(n);
  endtask

  // Hits to one set at every offset from a fill to that set.
  task automatic hits_around_fill(int n, int set);
    logic [31:0] resident [2];
    logic [31:0] incoming;
    for (int i = 0; i < 2; i++) begin
      resident[i] = find_index(n, 0, set, 0);
      offer(n, 0, resident[i]);
      wait_core_idle(n);
    end
    for (int r = 0; r < 2; r++) begin
      incoming = find_index(n, 0, set, r == 0 ? 0 : 3);
      hold_delay = 40;
      hold_spacing = 1;
      hold_release_cycle = -1;
      hold_group.push_back(descriptor_addr_of(n, 0, incoming));
      offer(n, 0, incoming);
      while (hold_release_cycle < 0) @(negedge clk);
      for (int offset = -14; offset <= 16; offset++) offer(n, 0, resident[r], hold_release_cycle + offset);
      wait_core_idle(n);
    end
  endtask

  // Three fills of core n wait on one cold tag line L, with their beats at t, t + 2 and t + 4 and
  // L's beat at T = t + 60. A descriptor of size zero whose base lies on a page of L fails the
  // aperture check and sends no lookup. Its beat comes at T - offset, and it must still leave
  // within 13 edges of that beat.
  task automatic null_fill_beside_waiters(int n, int offset);
    logic [31:0] waiter [3];
    logic [31:0] empty;
    logic [47:0] line;
    outcome_t    outcome;
    longint      t;
    void'(send_invalidate_tags());
    wait_command_idle();
    do begin
      empty = find_index(n, 0, -1, 4);
      outcome = outcome_of(n, 0, empty);
    end while (model.placement(outcome.descriptor_addr) != PLACE_SIZE_ZERO);
    line = outcome.tag_line_addr;
    for (int i = 0; i < 3; i++) begin
      outcome_t candidate;
      do begin
        waiter[i] = find_index(n, 0, -1, 0);
        candidate = outcome_of(n, 0, waiter[i]);
      end while (candidate.tag_line_addr != line);
    end
    t = cycle + 40;
    for (int i = 0; i < 3; i++) beat_plan[descriptor_addr_of(n, 0, waiter[i])] = t + 2 * i;
    beat_plan[line] = t + 60;
    beat_plan[outcome.descriptor_addr] = t + 60 - offset;
    for (int i = 0; i < 3; i++) offer(n, 0, waiter[i]);
    offer(n, 0, empty);
    quiesce();
  endtask

  // Tag lines L1 of bank 0 and L2 of bank 1 are cold. Core 0 asks four times for D1 on L1, which
  // merge on one entry, and once for D2 on L2, and cores 1 and 2 ask once each for a descriptor on
  // L2. The descriptor beats come at t (D1) and at t + 3 to t + 5 (D2 and the two others), L2's
  // beat at T = t + 60 and L1's lead edges before it. D2 is L2's first waiter and its bound ties
  // that of D1's second requester, so it leaves second, ahead of the other partitions' waiters.
  task automatic waiters_of_two_lines(int lead);
    logic [31:0] merged;
    logic [31:0] waiter [3];
    logic [47:0] line [2];
    outcome_t    outcome;
    longint      t;
    void'(send_invalidate_tags());
    wait_command_idle();
    merged = find_index(0, 0, -1, 0, -1, 0);
    outcome = outcome_of(0, 0, merged);
    line[0] = outcome.tag_line_addr;
    waiter[0] = find_index(0, 0, -1, 0, -1, 1);
    outcome = outcome_of(0, 0, waiter[0]);
    line[1] = outcome.tag_line_addr;
    for (int n = 1; n < 3; n++) begin
      do begin
        waiter[n] = find_index(n, 0, -1, 0, -1, 1);
        outcome = outcome_of(n, 0, waiter[n]);
      end while (outcome.tag_line_addr != line[1]);
    end
    t = cycle + 40;
    beat_plan[descriptor_addr_of(0, 0, merged)] = t;
    for (int n = 0; n < 3; n++) beat_plan[descriptor_addr_of(n, 0, waiter[n])] = t + 3 + n;
    beat_plan[line[0]] = t + 60 - lead;
    beat_plan[line[1]] = t + 60;
    for (int r = 0; r < 4; r++) offer(0, 0, merged);
    for (int n = 0; n < 3; n++) offer(n, 0, waiter[n]);
    quiesce();
  endtask

  // Cores 0 to 2 wait on one cold tag line L, with their descriptor beats at t to t + 2 and L's
  // beat at T = t + 60. Core 3's descriptor on L has its beat at T - 5, so its lookup reaches L's
  // directory at L's beat and joins L's waiters as the last one: it must leave after the others.
  task automatic lookup_at_line_beat();
    logic [31:0] waiter [4];
    logic [47:0] line;
    outcome_t    outcome;
    longint      t;
    void'(send_invalidate_tags());
    wait_command_idle();
    waiter[0] = find_index(0, 0, -1, 0);
    outcome = outcome_of(0, 0, waiter[0]);
    line = outcome.tag_line_addr;
    for (int n = 1; n < 4; n++) begin
      do begin
        waiter[n] = find_index(n, 0, -1, 0);
        outcome = outcome_of(n, 0, waiter[n]);
      end while (outcome.tag_line_addr != line);
    end
    t = cycle + 40;
    for (int n = 0; n < 3; n++) beat_plan[descriptor_addr_of(n, 0, waiter[n])] = t + n;
    beat_plan[line] = t + 60;
    beat_plan[descriptor_addr_of(3, 0, waiter[3])] = t + 60 - LOOKUP_EDGE;
    for (int n = 0; n < 4; n++) offer(n, 0, waiter[n]);
    quiesce();
  endtask

  function automatic string after_t(longint at, longint t);
    return at >= t ? $sformatf("t + %0d", at - t) : $sformatf("t - %0d", t - at);
  endfunction

  // Core n asks four times for a descriptor X whose extent fails the aperture check, which merge
  // on one entry and send no lookup, and then once for a descriptor Y whose tag line is in the
  // directory. X's beat comes at t and Y's at t + d. In the control X is a directory hit as well.
  // Nothing else runs in the partition, so the lane holds these five responses alone. Each must
  // leave by its own B(j), taken in the order of b' and then of rank, and after every response
  // with a smaller (b', rank). A miss here always fails the run.
  task automatic null_fill_ahead_of_hit(int n, int d, bit control);
    logic [31:0]  index [2];
    logic [47:0]  addr [2];
    logic [47:0]  line;
    outcome_t     outcome;
    longint       t;
    longint       beat [2];
    longint       bound [$];
    int           rank [$];
    transfer_t    response [$];
    int           order [$];
    longint       lane_bound;
    string        shown;
    string        name [5] = '{"X0", "X1", "X2", "X3", "Y"};
    string        label;

    label = $sformatf("directed lane case d = %0d", d);
    if (control) label = {label, ", X a directory hit"};
    index[1] = find_index(n, 0, -1, 0);
    outcome = outcome_of(n, 0, index[1]);
    line = outcome.tag_line_addr;
    begin
      logic [31:0] companion;
      do begin
        companion = find_index(n, 0, -1, 0);
        outcome = outcome_of(n, 0, companion);
      end while (outcome.tag_line_addr != line);
      offer(n, 0, companion);
      quiesce();
    end
    if (control) begin
      do begin
        index[0] = find_index(n, 0, -1, 0);
        outcome = outcome_of(n, 0, index[0]);
      end while (outcome.tag_line_addr != line);
    end else begin
      index[0] = find_index(n, 0, -1, 4);
    end
    cycles(20);

    for (int i = 0; i < 2; i++) addr[i] = descriptor_addr_of(n, 0, index[i]);
    t = cycle + 40;
    beat_plan[addr[0]] = t;
    beat_plan[addr[1]] = t + d;
    directed_transfers.delete();
    directed_phase = 1'b1;
    for (int r = 0; r < 4; r++) offer(n, 0, index[0]);
    offer(n, 0, index[1]);
    quiesce();
    directed_phase = 1'b0;

    for (int i = 0; i < 2; i++) beat[i] = first_beat_in(beat_key(n, addr[i]), t - 40, cycle);
    if (beat[0] != t || beat[1] != t + d || directed_transfers.size() != 5) begin
      directed_miss($sformatf("%s: beats at %0d and %0d against %0d and %0d, %0d responses of 5", label, beat[0],
                              beat[1], t, t + d, directed_transfers.size()));
      return;
    end

    // X's requesters take ranks 0 to 3 in acceptance order, and Y rank 0.
    directed_transfers.sort() with (item.accept_cycle);
    foreach (directed_transfers[i]) begin
      bit is_x;
      is_x = directed_transfers[i].request[31:0] == index[0];
      response.push_back(directed_transfers[i]);
      bound.push_back(is_x ? t + 13 + longint'(rank.size()) : t + d + 13);
      rank.push_back(is_x ? rank.size() : 0);
    end
    if (response[4].request[31:0] != index[1]) begin
      directed_miss($sformatf("%s: Y accepted ahead of X's requesters", label));
      return;
    end
    foreach (response[i]) order.push_back(i);
    order.sort() with (bound[item] * 8 + rank[item]);

    shown = "";
    lane_bound = -1;
    foreach (order[j]) begin
      int i;
      i = order[j];
      lane_bound = bound[i] > lane_bound ? bound[i] : lane_bound + 1;
      shown = {shown, $sformatf(" %s at %s (b' %s, B %s)", name[i], after_t(response[i].transfer_cycle, t),
                                after_t(bound[i], t), after_t(lane_bound, t))};
      if (response[i].transfer_cycle > lane_bound)
        directed_miss($sformatf("%s: %s request %016h left at %s, after its lane bound B = %s (b' = %s, rank %0d), t = %0d",
                                label, name[i], response[i].request, after_t(response[i].transfer_cycle, t),
                                after_t(lane_bound, t), after_t(bound[i], t), rank[i], t));
      foreach (order[e]) begin
        int k;
        k = order[e];
        if (e >= j || (bound[k] == bound[i] && rank[k] == rank[i])) continue;
        if (response[k].transfer_cycle > response[i].transfer_cycle)
          directed_miss($sformatf("%s: %s (b' = %s, rank %0d) left at %s, ahead of %s (b' = %s, rank %0d) at %s",
                                  label, name[i], after_t(bound[i], t), rank[i], after_t(response[i].transfer_cycle, t),
                                  name[k], after_t(bound[k], t), rank[k], after_t(response[k].transfer_cycle, t)));
      end
    end
    $display("INFO %s:%s", label, shown);
  endtask

  task automatic run_hazards();
    int leads [5] = '{-1, 1, 2, 3, 4};
    int orders2 [2][2] = '{'{0, 1}, '{1, 0}};
    int orders3 [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    int order [$];
    int set;
    logic [31:0] index_scratch;

    start_run(1'b0);
    latency_random = 1'b1;
    latency_low = 16;
    latency_high = 32;

    // DR-1 DESCRIPTOR SETS
    // Two cases run at once on neighbouring cores. Their held reads may form one group, which
    // keeps each case's own return order.
    phase("dr-1 descriptor sets");
    set = 3;
    for (int spacing = 1; spacing <= 2; spacing++) begin
      int case_set [8];
      int case_order [8][$];
      for (int o = 0; o < 2; o++) case_order[o] = '{orders2[o][0], orders2[o][1]};
      for (int o = 0; o < 6; o++) case_order[2 + o] = '{orders3[o][0], orders3[o][1], orders3[o][2]};
      for (int c = 0; c < 8; c++) begin
        case_set[c] = set;
        set += 5;
      end
      for (int c = 0; c < 8; c += 2) begin
        fork
          same_set_misses(case_set[c] % 4, case_set[c], case_order[c], spacing);
          same_set_misses(case_set[c + 1] % 4, case_set[c + 1], case_order[c + 1], spacing);
        join
      end
    end

    // DR-1 DIRECTORY SETS
    phase("dr-1 directory sets");
    for (int o = 0; o < 2; o++) begin
      order = '{orders2[o][0], orders2[o][1]};
      same_directory_set_misses(order, 1);
    end
    for (int o = 0; o < 6; o++) begin
      order = '{orders3[o][0], orders3[o][1], orders3[o][2]};
      same_directory_set_misses(order, 1 + o % 2);
    end

    // DR-2 HITS AROUND A FILL
    phase("dr-2 hits around a fill");
    hits_around_fill(0, 100);
    hits_around_fill(3, 101);

    // DR-14 THREE CLOSE FILLS
    phase("dr-14 three close fills");
    for (int rejected = 0; rejected < 3; rejected++) begin
      three_close_fills(1, 110 + rejected, rejected, 1'b0);
      three_close_fills(2, 113 + rejected, rejected, 1'b1);
    end

    // DR-3 BACK-TO-BACK FILLS UNDER HIT TRAFFIC
    phase("dr-3 back-to-back fills under hit traffic");
    for (int n = 0; n < 4; n++) begin
      build_hot_pool(n, 0);
      for (int i = 0; i < 40; i++) offer(n, 0, pool[n][i].index);
    end
    quiesce();
    hold_spacing = 1;
    hold_delay = 30;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 6; i++) begin
        index_scratch = find_index(n, 0, 64 + 4 * i + n, 0);
        hold_group.push_back(descriptor_addr_of(n, 0, index_scratch));
        offer(n, 0, index_scratch);
      end
      for (int i = 0; i < 80; i++) offer(n, 0, pool[n][i % 40].index, 0, 1'b0, 1'b1);
    end
    quiesce();

    // DR-5 MERGES
    phase("dr-5 merges");
    for (int merged = 1; merged <= 5; merged++) begin
      logic [31:0] index;
      logic [47:0] addr;
      int n;
      n = merged % 4;
      index = find_index(n, 0, -1, 0);
      addr = descriptor_addr_of(n, 0, index);
      hold_delay = 40;
      hold_group.push_back(addr);
      for (int r = 0; r < merged; r++) offer(n, 0, index);
      quiesce();
      if (read_count[beat_key(n, addr)] != 1 && merged <= 4)
        fail($sformatf("%0d merged requests made %0d reads", merged, read_count[beat_key(n, addr)]));
      if (read_count[beat_key(n, addr)] > 2)
        fail($sformatf("%0d requests for one descriptor made %0d reads", merged, read_count[beat_key(n, addr)]));
    end

    // DR-5 FILLS WAITING ON ONE TAG LINE
    phase("dr-5 fills waiting on one tag line");
    void'(send_invalidate_tags());
    wait_command_idle();
    begin
      outcome_t outcome;
      outcome = outcome_of(0, 0, find_index(0, 0, -1, 5, 6));
      hold_delay = 60;
      hold_group.push_back(outcome.tag_line_addr);
    end
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 4; i++) offer(n, 0, find_index(n, 0, -1, 2, 6), 0, 1'b0, 1'b0, 1'b1);
    end
    quiesce();

    // NULL FILL BESIDE A TAG LINE'S WAITERS
    phase("null fill beside a tag line's waiters");
    for (int offset = 1; offset <= 2; offset++) null_fill_beside_waiters(1, offset);

    // DR-24 WAITERS OF TWO LINES IN ONE PARTITION
    phase("dr-24 waiters of two lines in one partition");
    for (int lead = 1; lead <= 2; lead++) waiters_of_two_lines(lead);

    // LOOKUP AT ITS LINE'S BEAT
    phase("lookup at its line's beat");
    lookup_at_line_beat();

    // NULL FILL AHEAD OF A DIRECTORY HIT
    phase("null fill ahead of a directory hit");
    foreach (leads[i]) null_fill_ahead_of_hit(1, leads[i], 1'b0);
    null_fill_ahead_of_hit(1, 1, 1'b1);
  endtask

  // RESETS
  task automatic pulse_trst_n();
    int phase_ps;
    phase_ps = rng.range(0, 19999);
    #(real'(phase_ps) / 1000.0);
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
  endtask

  // The first tck edge after trst_n leaves Test-Logic-Reset.
  task automatic tap_idle_after_reset();
    bit ignored;
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic traffic_on(int miss, int tag_miss);
    for (int n = 0; n < 4; n++) begin
      if (pool[n].size() == 0) build_hot_pool(n, 0);
      set_profile(n, miss, tag_miss, 0, 0, 1'b1);
    end
  endtask

  // Requests stand at every port before the release, so that each is taken in the first cycle
  // after it, and the command link starts with a header there.
  task automatic first_cycle_accesses();
    for (int n = 0; n < 4; n++) offer(n, 0, 32'(n));
  endtask

  // The run bit is written with a reset starting at each clk cycle from one before its update in
  // the TAP to four after, so that the reset meets every stage of the synchronizer. No run may
  // finish, and none may start after rst_n alone, so every core port must take requests again
  // within 160 cycles. A run that starts before trst_n clears the run bit is aborted within that
  // time. The contexts are not written again after rst_n, so every request answers null and
  // nothing in flight delays a closure.
  task automatic sweep_transfer(bit use_rst, bit use_trst);
    logic [STATUS_BITS-1:0] captured;
    realtime                update_time;
    for (int offset = -1; offset <= 4; offset++) begin
      string  resets;
      longint accepted_before [4];
      resets = use_rst ? (use_trst ? "rst_n and trst_n" : "rst_n") : "trst_n";
      phase($sformatf("run bit written with %s at offset %0d", resets, offset));
      if (!control_selected) tap_instruction(IR_MBIST_CTRL);
      control_selected = 1'b1;
      fork
        tap_data(1, 1, captured, update_time);
        begin
          @(shift_done);
          #(30.0 + real'(offset) * period_ns + real'(rng.range(10, int'(period_ns * 1000.0) - 10)) / 1000.0);
          fork
            if (use_rst) begin
              rst_n = 1'b0;
              #(4.0 * period_ns);
              rst_n = 1'b1;
            end
            if (use_trst) begin
              trst_n = 1'b0;
              #20.0;
              trst_n = 1'b1;
            end
          join
        end
      join
      if (use_trst) begin
        tap_idle_after_reset();
        control_selected = 1'b0;
      end
      while (edges_since_release < 2) @(posedge clk);
      wait_command_idle(6000);
      cycles(80);
      accepted_before = accepted_core;
      cycles(80);
      for (int n = 0; n < 4; n++) begin
        if (accepted_core[n] == accepted_before[n])
          fail($sformatf("core %0d port closed 160 cycles after %s at offset %0d, so a BIST run started or did not stop",
                         n, resets, offset), "bist");
      end
      if (!use_trst) tap_data(1, 0, captured, update_time);
    end
  endtask

  task automatic garbage_phase(int count);
    garbage = 1'b1;
    fork
      begin
        repeat (count / 20) begin
          bit ignored;
          tap_cycle(rng.chance(300), rng.chance(500), ignored);
        end
      end
      cycles(count);
    join
    garbage = 1'b0;
    tms = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;
    axi_rvalid = 1'b0;
    for (int n = 0; n < 4; n++) begin
      req_valid[n] = 1'b0;
      rsp_ready[n] = 1'b1;
    end
  endtask

  bit control_selected;

  task automatic run_resets();
    judging = 1'b0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    max_input_wait = 600;

    // RANDOM START, BOTH RESETS AT THEIR MINIMUM
    phase("random start, both resets at their minimum");
    // Judging starts when rst_n falls. A transfer at the edge before that still belongs to the
    // random traffic, whose requests the bench never recorded.
    garbage_phase(300);
    first_cycle_accesses();
    fork
      pulse_rst_n(4, 1'b1);
      pulse_trst_n();
      begin
        @(negedge rst_n);
        judging = 1'b1;
      end
    join
    tap_idle_after_reset();
    traffic_on(100, 30);
    check_idcode();
    wait_command_idle();
    cycles(300);

    // RST_N ALONE IN MID-TRAFFIC
    phase("rst_n alone in mid-traffic");
    first_cycle_accesses();
    pulse_rst_n(4, 1'b1);
    wait_command_idle();
    cycles(400);

    // TRST_N ALONE IN MID-TRAFFIC, DURING A SHIFT
    phase("trst_n alone in mid-traffic, during a shift");
    tap_instruction(IR_MBIST_STATUS);
    fork
      begin
        logic [STATUS_BITS-1:0] status;
        realtime                ignored;
        tap_data(STATUS_BITS, '0, status, ignored);
      end
      begin
        #(real'(rng.range(200, 1000)));
        pulse_trst_n();
      end
    join_any
    disable fork;
    @(posedge tck);
    tap_idle_after_reset();
    fork
      check_idcode();
      cycles(300);
    join

    // BOTH TOGETHER IN MID-TRAFFIC
    phase("both together in mid-traffic");
    first_cycle_accesses();
    fork
      pulse_rst_n(4, 1'b1);
      pulse_trst_n();
    join
    tap_idle_after_reset();
    wait_command_idle();
    cycles(300);

    // RST_N AT RANDOM PHASES
    phase("rst_n at random phases");
    for (int i = 0; i < 3; i++) begin
      first_cycle_accesses();
      pulse_rst_n(rng.range(4, 12), 1'b1);
      wait_command_idle();
      cycles(rng.range(150, 300));
    end

    // RESETS IN EACH CYCLE OF THE RUN BIT'S TRANSFER
    phase("resets in each cycle of the run bit's transfer");
    max_input_wait = 400;
    control_selected = 1'b0;
    traffic_on(0, 0);
    sweep_transfer(1'b1, 1'b0);
    sweep_transfer(1'b0, 1'b1);
    sweep_transfer(1'b1, 1'b1);
    expect_status_clear();
    quiesce();

    // SCAN-MODE BYPASS
    // With scan_mode high the pin reaches the ports and the partitions without the synchronizer,
    // and fills must complete as in func mode.
    phase("rst_n through the scan-mode bypass");
    scan_mode = 1'b1;
    first_cycle_accesses();
    pulse_rst_n(4, 1'b1);
    wait_command_idle();
    for (int n = 0; n < 4; n++) begin
      offer(n, 0, find_index(n, 0, -1, 0));
      offer(n, 0, find_index(n, 0, -1, 0));
    end
    quiesce(2000);
    scan_mode = 1'b0;
  endtask

  // STALLS
  task automatic run_stalls();
    start_run();
    check_latency = 1'b0;
    latency_random = 1'b1;
    latency_low = 4;
    latency_high = 200;
    arready_permille = 700;
    for (int n = 0; n < 4; n++) begin
      build_mixed_pool(n, 128, 64);
      set_profile(n, 150, 40, 300, 300 + 100 * n, 1'b1);
    end
    cycles(1200);
    void'(send_context_write(4'b1001, 1, variant_entry(1)));
    stray_pending = 8;
    cycles(1000);
    change_tag_table();
    void'(send_invalidate_tags());
    cycles(1200);
    quiesce();
  endtask

  // CORNERS
  // Short cases whose outcome follows from one rule of the cache or of a check, each with every
  // answer required to hit or to miss where the rule decides it.

  // Every set of every partition takes six fills and four hits. A fill takes an invalid way, else
  // the way not used last, and both fills and hits count as a use, so each hit below is decided
  // by the replacement of the fill before it.
  task automatic replacement_step(logic [31:0] index [4][128], bit must_miss, bit must_hit);
    for (int n = 0; n < 4; n++) for (int set = 0; set < 128; set++) offer(n, 0, index[n][set], 0, must_miss, must_hit);
    quiesce();
  endtask

  task automatic replacement_order();
    logic [31:0] line [6][4][128];
    for (int l = 0; l < 6; l++) for (int n = 0; n < 4; n++) for (int set = 0; set < 128; set++) line[l][n][set] = find_index(n, 0, set, 0);
    replacement_step(line[0], 1'b1, 1'b0);   // A into way 0
    replacement_step(line[1], 1'b1, 1'b0);   // B into way 1
    replacement_step(line[2], 1'b1, 1'b0);   // C replaces A
    replacement_step(line[1], 1'b0, 1'b1);
    replacement_step(line[2], 1'b0, 1'b1);
    replacement_step(line[3], 1'b1, 1'b0);   // D replaces B
    replacement_step(line[4], 1'b1, 1'b0);   // E replaces C
    replacement_step(line[3], 1'b0, 1'b1);
    replacement_step(line[5], 1'b1, 1'b0);   // F replaces E, since D was used last
    replacement_step(line[3], 1'b0, 1'b1);
  endtask

  // Caches the tag line of a descriptor through another descriptor on that line
  function automatic void cache_line_of(int n, logic [31:0] index);
    logic [31:0] companion;
    outcome_t    outcome;
    logic [47:0] line;
    outcome = outcome_of(n, 0, index);
    line = outcome.tag_line_addr;
    do begin
      companion = find_index(n, 0, -1, 0);
      outcome = outcome_of(n, 0, companion);
    end while (outcome.tag_line_addr != line);
    offer(n, 0, companion);
  endfunction

  // Core 2 takes nine single misses in entries 0 to 8 and then four requesters of one descriptor
  // in entry 9, all on cached tag lines. Entry 9's beat comes first and the others follow one a
  // cycle from two cycles later, so entry 9's requesters stay ahead of the later fills in the
  // lane and each meets its own bound.
  task automatic lane_behind_early_entry();
    logic [31:0] single [9];
    logic [31:0] merged;
    longint      t;
    for (int i = 0; i < 9; i++) single[i] = find_index(2, 0, -1, 0);
    merged = find_index(2, 0, -1, 0);
    for (int i = 0; i < 9; i++) cache_line_of(2, single[i]);
    cache_line_of(2, merged);
    quiesce();
    profile[2].backpressure_permille = 0;
    t = cycle + 80;
    beat_plan[descriptor_addr_of(2, 0, merged)] = t;
    for (int i = 0; i < 9; i++) beat_plan[descriptor_addr_of(2, 0, single[i])] = t + 2 + i;
    for (int i = 0; i < 9; i++) offer(2, 0, single[i]);
    for (int r = 0; r < MAX_REQUESTERS; r++) offer(2, 0, merged);
    quiesce();
  endtask

  // Core 0 takes a fill X on a cached tag line, a fill Y on a line that the directory has lost,
  // and four requesters of a fill Z on a cached line, whose beat comes two cycles before X's, so
  // X and Y wait behind Z in the lane. Core 1's lookup on Y's line comes first, so Y's notice
  // comes three edges after the line's beat at t + d, and X lands at t + 2. The fill placed first
  // leaves first, and of two placed in one cycle the notice goes first. A miss here always fails
  // the run.
  task automatic notice_beside_landing(int d);
    logic [31:0] index [3];
    logic [31:0] first;
    logic [47:0] addr [3];
    logic [47:0] line;
    outcome_t    outcome;
    longint      t;
    longint      left [2];
    bit          notice_first;
    logic [47:0] cached [2];
    outcome_t    other;

    index[0] = find_index(0, 0, -1, 0);
    index[2] = find_index(0, 0, -1, 0);
    outcome = outcome_of(0, 0, index[0]);
    cached[0] = outcome.tag_line_addr;
    outcome = outcome_of(0, 0, index[2]);
    cached[1] = outcome.tag_line_addr;
    do begin
      index[1] = find_index(0, 0, -1, 0);
      outcome = outcome_of(0, 0, index[1]);
      line = outcome.tag_line_addr;
    end while (line == cached[0] || line == cached[1]);
    do begin
      first = find_index(1, 0, -1, 0);
      other = outcome_of(1, 0, first);
    end while (other.tag_line_addr != line);
    for (int i = 0; i < 3; i++) addr[i] = descriptor_addr_of(0, 0, index[i]);
    for (int n = 0; n < 2; n++) profile[n].backpressure_permille = 0;
    void'(send_invalidate_tags());
    wait_command_idle();
    cache_line_of(0, index[0]);
    cache_line_of(0, index[2]);
    quiesce();

    t = cycle + 80;
    beat_plan[descriptor_addr_of(1, 0, first)] = t - 20;
    beat_plan[addr[1]] = t - 18;
    beat_plan[addr[2]] = t - 2;
    beat_plan[line] = t + d;
    beat_plan[addr[0]] = t;
    directed_transfers.delete();
    directed_phase = 1'b1;
    offer(1, 0, first);
    offer(0, 0, index[0]);
    offer(0, 0, index[1]);
    for (int r = 0; r < MAX_REQUESTERS; r++) offer(0, 0, index[2]);
    quiesce();
    directed_phase = 1'b0;

    if (first_beat_in(beat_key(bank_source(outcome.page), line), t - 40, cycle) != t + d) begin
      directed_miss($sformatf("notice beside a landing, d = %0d: the line's beat missed its plan, t = %0d", d, t));
      return;
    end
    left[0] = -1;
    left[1] = -1;
    foreach (directed_transfers[i]) begin
      for (int x = 0; x < 2; x++) begin
        if (directed_transfers[i].core == 0 && directed_transfers[i].request[31:0] == index[x])
          left[x] = directed_transfers[i].transfer_cycle;
      end
    end
    notice_first = d + 3 <= 2;
    if (left[0] < 0 || left[1] < 0 || (notice_first ? left[1] >= left[0] : left[0] >= left[1]))
      directed_miss($sformatf("notice beside a landing, d = %0d: X left at %s and Y at %s, t = %0d", d,
                              after_t(left[0], t), after_t(left[1], t), t));
  endtask

  // Valid descriptors of core 0 on three cold tag lines of bank 1 that share one directory set
  function automatic void find_directory_lines(output logic [31:0] index [3]);
    logic [35:0] page [3];
    int          found;
    found = 0;
    for (int tries = 0; tries < 400000 && found < 3; tries++) begin
      logic [31:0] candidate;
      outcome_t    outcome;
      bit          fresh;
      fresh_next[0] = fresh_next[0] + 1;
      candidate = {8'h0, fresh_next[0][23:0]};
      outcome = outcome_of(0, 0, candidate);
      if (outcome.null_response || model.placement(outcome.descriptor_addr) != PLACE_COLD) continue;
      if (outcome.page[6] != 1'b1 || seen_line.exists(outcome.tag_line_addr)) continue;
      if (found > 0 && outcome.page[13:7] != page[0][13:7]) continue;
      fresh = 1'b1;
      for (int i = 0; i < found; i++) if (outcome.page[35:6] == page[i][35:6]) fresh = 1'b0;
      if (!fresh) continue;
      seen_line[outcome.tag_line_addr] = 1'b1;
      page[found] = outcome.page;
      index[found] = candidate;
      found++;
    end
    if (found < 3) fail("bench found no three cold tag lines in one directory set of bank 1");
  endfunction

  // Core 0 forgets its descriptors first, so that every step sends one lookup
  task automatic directory_step(logic [31:0] index, bit must_read);
    void'(send_invalidate(4'h1, 0, 1'b1));
    wait_command_idle();
    offer(0, 0, index, 0, 1'b1, 1'b0, must_read, !must_read);
    quiesce();
  endtask

  // A miss in the directory is no use of the set, so C must replace A, the way not used last
  task automatic directory_replacement();
    logic [31:0] line [3];
    find_directory_lines(line);
    void'(send_invalidate_tags());
    wait_command_idle();
    directory_step(line[0], 1'b1);   // A into way 0
    directory_step(line[1], 1'b1);   // B into way 1
    directory_step(line[1], 1'b0);
    directory_step(line[2], 1'b1);   // C replaces A
    directory_step(line[1], 1'b0);
    directory_step(line[0], 1'b1);   // A replaces C
  endtask

  // Cores 0 to 3 each miss one descriptor on a warm tag line of bank 1 that the directory has
  // lost. Their beats come two cycles apart, so the lookups reach the bank in core order and
  // core 2's is the line's third waiter. Core 2 asks four times before its beat, and the bank
  // holds the line's next answer while those four leave, so core 3 must not overtake them. A
  // miss here always fails the run.
  task automatic merged_waiter_order();
    logic [31:0] index [4];
    logic [47:0] addr [4];
    logic [47:0] line;
    outcome_t    outcome;
    longint      t;
    longint      line_beat;
    longint      first [4];
    longint      last [4];
    int          k;

    index[0] = find_index(0, 0, -1, 0, -1, 1);
    outcome = outcome_of(0, 0, index[0]);
    line = outcome.tag_line_addr;
    for (int n = 1; n < 4; n++) begin
      do begin
        index[n] = find_index(n, 0, -1, 0, -1, 1);
        outcome = outcome_of(n, 0, index[n]);
      end while (outcome.tag_line_addr != line);
    end
    for (int n = 0; n < 4; n++) begin
      addr[n] = descriptor_addr_of(n, 0, index[n]);
      profile[n].backpressure_permille = 0;
    end
    void'(send_invalidate_tags());
    wait_command_idle();
    cycles(20);

    t = cycle + 60;
    for (int n = 0; n < 4; n++) beat_plan[addr[n]] = t + 2 * n;
    beat_plan[line] = t + 40;
    directed_transfers.delete();
    directed_phase = 1'b1;
    offer(0, 0, index[0]);
    offer(1, 0, index[1]);
    for (int r = 0; r < MAX_REQUESTERS; r++) offer(2, 0, index[2]);
    offer(3, 0, index[3]);
    quiesce();
    directed_phase = 1'b0;

    line_beat = first_beat_in(beat_key(5, line), t, cycle);
    for (int n = 0; n < 4; n++) begin
      if (first_beat_in(beat_key(n, addr[n]), t - 60, cycle) != t + 2 * n) begin
        directed_miss($sformatf("merged waiter order: core %0d's beat missed its plan at t + %0d, t = %0d", n, 2 * n, t));
        return;
      end
    end
    if (line_beat != t + 40 || directed_transfers.size() != 3 + MAX_REQUESTERS) begin
      directed_miss($sformatf("merged waiter order: line beat at %s against t + 40, %0d responses of %0d",
                              after_t(line_beat, t), directed_transfers.size(), 3 + MAX_REQUESTERS));
      return;
    end

    // Core n's responses take ranks k in core order, and each leaves by 13 + k edges after the line's beat
    for (int n = 0; n < 4; n++) begin
      first[n] = -1;
      last[n] = -1;
    end
    directed_transfers.sort() with (item.transfer_cycle);
    k = 0;
    foreach (directed_transfers[i]) begin
      int n;
      n = directed_transfers[i].core;
      if (first[n] < 0) first[n] = directed_transfers[i].transfer_cycle;
      last[n] = directed_transfers[i].transfer_cycle;
      if (directed_transfers[i].transfer_cycle > line_beat + 13 + k)
        directed_miss($sformatf("merged waiter order: core %0d request %016h left at %s, after its bound %s (rank %0d), t = %0d",
                                n, directed_transfers[i].request, after_t(directed_transfers[i].transfer_cycle, t),
                                after_t(line_beat + 13 + k, t), k, t));
      k++;
    end
    for (int n = 1; n < 4; n++) begin
      if (first[n] < last[n - 1])
        directed_miss($sformatf("merged waiter order: core %0d left at %s, ahead of core %0d's last response at %s, t = %0d",
                                n, after_t(first[n], t), n - 1, after_t(last[n - 1], t), t));
    end
  endtask

  // Hits to one set at every offset from a fill to a set that differs from it in one index bit.
  // The fill takes the way of the resident that is being hit, in its first round an empty way 0
  // and in its second an empty way 1. Each partition takes one case at a time.
  task automatic neighbour_fills(int hit_set [4], int fill_set [4]);
    logic [31:0] resident [4][2];
    logic [31:0] incoming;
    void'(send_invalidate(4'hF, 0, 1'b1));
    wait_command_idle();
    for (int r = 0; r < 2; r++) begin
      for (int n = 0; n < 4; n++) begin
        resident[n][r] = find_index(n, 0, hit_set[n], 0);
        offer(n, 0, resident[n][r]);
      end
      quiesce();
    end
    for (int r = 0; r < 2; r++) begin
      hold_delay = 40;
      hold_spacing = 1;
      hold_release_cycle = -1;
      for (int n = 0; n < 4; n++) begin
        incoming = find_index(n, 0, fill_set[n], 0);
        hold_group.push_back(descriptor_addr_of(n, 0, incoming));
        offer(n, 0, incoming, 0, 1'b1);
      end
      while (hold_release_cycle < 0) @(negedge clk);
      for (int n = 0; n < 4; n++) begin
        for (int offset = -14; offset <= 16; offset++) offer(n, 0, resident[n][r], hold_release_cycle + offset, 1'b0, 1'b1);
      end
      quiesce();
    end
  endtask

  // Two descriptors of one set stay in its tag word after an invalidate, so their refills take
  // their own ways, and their tag writes close together must leave both ways valid.
  task automatic close_refills(int set, int spacing, bit swap);
    logic [31:0] first [4];
    logic [31:0] second [4];
    void'(send_invalidate(4'hF, 0, 1'b1));
    wait_command_idle();
    for (int n = 0; n < 4; n++) begin
      first[n] = find_index(n, 0, set, 0);
      second[n] = find_index(n, 0, set, 0);
      offer(n, 0, first[n]);
    end
    quiesce();
    for (int n = 0; n < 4; n++) offer(n, 0, second[n]);
    quiesce();
    void'(send_invalidate(4'hF, 0, 1'b1));
    wait_command_idle();
    hold_spacing = spacing;
    hold_delay = 24;
    for (int n = 0; n < 4; n++) begin
      hold_group.push_back(descriptor_addr_of(n, 0, swap ? second[n] : first[n]));
      hold_group.push_back(descriptor_addr_of(n, 0, swap ? first[n] : second[n]));
      offer(n, 0, first[n], 0, 1'b1);
      offer(n, 0, second[n], 0, 1'b1);
    end
    quiesce();
    for (int n = 0; n < 4; n++) begin
      offer(n, 0, first[n], 0, 1'b0, 1'b1);
      offer(n, 0, second[n], 0, 1'b0, 1'b1);
    end
    quiesce();
  endtask

  // Two descriptors cached in one set and invalidated leave their tags in its tag word. A fresh
  // fill then takes way 0 and a refill of the second right behind it keeps way 1, so the refill's
  // tag word must carry the fresh tag that the fill before it wrote. The cores hold their
  // responses meanwhile, so that the pipeline also stops around the two writes, and latency is
  // not judged until they are taken.
  task automatic frozen_refills(int set, int spacing);
    logic [31:0] evicted [4];
    logic [31:0] kept [4];
    logic [31:0] fresh [4];
    logic [31:0] other [4];
    void'(send_invalidate(4'hF, 0, 1'b1));
    wait_command_idle();
    for (int n = 0; n < 4; n++) begin
      evicted[n] = find_index(n, 0, set, 0);
      kept[n] = find_index(n, 0, set, 0);
      fresh[n] = find_index(n, 0, set, 0);
      other[n] = find_index(n, 0, (set + 64) % 128, 0);
      offer(n, 0, evicted[n]);
    end
    quiesce();
    for (int n = 0; n < 4; n++) offer(n, 0, kept[n]);
    quiesce();
    void'(send_invalidate(4'hF, 0, 1'b1));
    wait_command_idle();
    for (int n = 0; n < 4; n++) offer(n, 0, other[n]);
    quiesce();

    check_latency = 1'b0;
    for (int n = 0; n < 4; n++) profile[n].backpressure_permille = 500 + 130 * n;
    hold_spacing = spacing;
    hold_delay = 40;
    hold_release_cycle = -1;
    for (int n = 0; n < 4; n++) begin
      hold_group.push_back(descriptor_addr_of(n, 0, fresh[n]));
      hold_group.push_back(descriptor_addr_of(n, 0, kept[n]));
      offer(n, 0, fresh[n], 0, 1'b1);
      offer(n, 0, kept[n], 0, 1'b1);
    end
    while (hold_release_cycle < 0) @(negedge clk);
    for (int n = 0; n < 4; n++) begin
      for (int offset = -40; offset <= 20; offset++) offer(n, 0, other[n], hold_release_cycle + offset);
    end
    quiesce();
    for (int n = 0; n < 4; n++) profile[n].backpressure_permille = 0;
    cycles(4);
    check_latency = 1'b1;

    for (int n = 0; n < 4; n++) begin
      offer(n, 0, fresh[n], 0, 1'b0, 1'b1);
      offer(n, 0, kept[n], 0, 1'b0, 1'b1);
      offer(n, 0, evicted[n], 0, 1'b1);
    end
    quiesce();
  endtask

  // A descriptor of context 1 found with the standard entry, which it passes, whose last byte is
  // the last of a granule, or lies d bytes into one. In the second kind a carry lost at bit k of the
  // limit compare takes 2^(k+1) from the overshoot, so it shows when d < 2^(k+1) and base and
  // size differ in bit k; the bits that a descriptor shows this way are returned.
  function automatic logic [31:0] find_extent_end(int n, bit over, logic [11:0] shown_before, output logic [35:0] granule,
                                                  output logic [11:0] shown);
    context_entry_t entry;
    entry = standard_entry(n, 1);
    for (int tries = 0; tries < 400000; tries++) begin
      logic [31:0]  index;
      outcome_t     outcome;
      logic [255:0] word;
      logic [48:0]  last;
      logic [11:0]  differ;
      fresh_next[n] = fresh_next[n] + 1;
      index = {8'h0, fresh_next[n][23:0]};
      outcome = model.evaluate_with(entry, 1, index, model.tag_base, model.tag_generation);
      if (outcome.null_response || model.placement(outcome.descriptor_addr) != PLACE_WARM) continue;
      word = model.memory_word(outcome.descriptor_addr);
      last = {1'b0, word[47:0]} + {17'd0, word[95:64]} - 49'd1;
      differ = word[11:0] ^ word[75:64];
      shown = '0;
      for (int k = 0; k < 12; k++) shown[k] = differ[k] && int'(last[11:0]) < (2 << k);
      if (over ? (shown & ~shown_before) == '0 : last[11:0] != 12'hFFF) continue;
      granule = last[47:12];
      return index;
    end
    fail($sformatf("bench found no descriptor of core %0d ending near a granule edge", n));
    granule = '0;
    shown = '0;
    return 32'h0;
  endfunction

  // A last byte past the limit fails and one on the limit passes. The first kind is drawn until
  // its descriptors show a lost carry at every one of the low twelve bits. Each descriptor has a
  // context entry of its own.
  task automatic aperture_ends();
    logic [11:0] shown_all;
    int          cases;
    shown_all = '0;
    cases = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int i = 0; i < (kind == 0 ? 12 : 4) && !(kind == 0 && shown_all == 12'hFFF); i++) begin
        int             n;
        int             context_number;
        logic [31:0]    index;
        logic [35:0]    granule;
        logic [11:0]    shown;
        context_entry_t entry;
        n = cases % 4;
        context_number = 1 + (cases / 4) % (N_CTX - 1);
        index = find_extent_end(n, kind == 0, shown_all, granule, shown);
        if (kind == 0) shown_all = shown_all | shown;
        entry = standard_entry(n, 1);
        entry.aperture_limit = kind == 0 ? granule - 36'd1 : granule;
        void'(send_context_write(4'(1 << n), context_number, entry));
        wait_command_idle();
        offer(n, context_number, index, 0, 1'b1);
        cases++;
        if (cases % 4 == 0) quiesce();
      end
    end
    quiesce();
    if (shown_all != 12'hFFF) fail($sformatf("descriptors past the limit show a lost carry only at bits %03h", shown_all));
  endtask

  // Each context takes a heap count of alternating bits and then its complement, and answers the
  // last index within it with a descriptor and the first outside with null, so that no count bit
  // can be lost either way. The heap base puts both indices on valid descriptors.
  task automatic heap_counts();
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [31:0] count;
      logic [31:0] last_index [N_CTX];
      logic [47:0] target;
      count = pattern == 0 ? 32'hAAAA_AAAA : 32'h5555_5555;
      target = standard_entry(0, 1).heap_base + 48'h10_0000;
      for (int c = 0; c < N_CTX; c++) begin
        context_entry_t entry;
        context_entry_t probe;
        entry = standard_entry(0, 1);
        entry.heap_count = count;
        do begin
          target = target + 48'd32;
          entry.heap_base = target - ({16'd0, count - 32'd1} << 5);
          probe = entry;
          probe.heap_count = count + 32'd1;
        end while (model.evaluate_with(probe, c, count - 32'd1, model.tag_base, model.tag_generation).null_response ||
                   model.evaluate_with(probe, c, count, model.tag_base, model.tag_generation).null_response ||
                   model.placement(target) != PLACE_WARM || model.placement(target + 48'd32) != PLACE_WARM);
        void'(send_context_write(4'hF, c, entry));
        last_index[c] = count - 32'd1;
      end
      wait_command_idle();
      for (int n = 0; n < 4; n++) begin
        for (int c = 0; c < N_CTX; c++) begin
          offer(n, c, last_index[c], 0, 1'b1);
          offer(n, c, last_index[c] + 32'd1);
        end
      end
      quiesce();
    end
  endtask

  // Every tracker entry of every partition takes four requesters, and the fifth request of each
  // descriptor waits at the input until its fill has answered. Every other descriptor fails its
  // aperture check, and the second round swaps which, so that each entry also answers null.
  task automatic full_entries();
    for (int round = 0; round < 2; round++) begin
      logic [31:0] index [4][TRACKER_DEPTH];
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < TRACKER_DEPTH; i++) index[n][i] = find_index(n, 0, -1, i % 2 == round ? 4 : 0);
      end
      latency_random = 1'b0;
      latency_fixed = 300;
      for (int r = 0; r <= MAX_REQUESTERS; r++) begin
        for (int n = 0; n < 4; n++) for (int i = 0; i < TRACKER_DEPTH; i++) offer(n, 0, index[n][i]);
      end
      quiesce();
    end
    latency_random = 1'b1;
  endtask

  // Entries are taken lowest first, so entry e holds the last of e + 1 fresh misses. Its four
  // requesters come eight cycles apart and its fifth request comes after the joins have been
  // counted, with the read still in flight, and must wait at the input. The input closes while
  // fewer than two entries are free, so the last two entries are left out.
  task automatic fifth_requests();
    for (int round = 0; round < 6; round++) begin
      longint start;
      start = cycle + 40;
      latency_random = 1'b0;
      latency_fixed = 160;
      for (int n = 0; n < 4; n++) begin
        int          entry;
        logic [31:0] index;
        entry = (4 * round + n) % (TRACKER_DEPTH - 2);
        for (int i = 0; i < entry; i++) offer(n, 0, find_index(n, 0, -1, 2));
        index = find_index(n, 0, -1, 0);
        for (int r = 0; r < MAX_REQUESTERS; r++) offer(n, 0, index, start + 8 * r);
        offer(n, 0, index, start + 8 * MAX_REQUESTERS + 8);
      end
      quiesce();
    end
    latency_random = 1'b1;
  endtask

  // The input takes the last entry but one only while every lower entry waits, and then closes
  // until one of them is freed. Its read is held until the lower entries have answered, so that
  // three more requesters can join it.
  task automatic last_entry_requesters();
    longint start;
    latency_random = 1'b0;
    latency_fixed = 100;
    hold_spacing = 1;
    hold_delay = 400;
    start = cycle + 300;
    for (int n = 0; n < 4; n++) begin
      logic [31:0] index;
      for (int i = 0; i < TRACKER_DEPTH - 2; i++) offer(n, 0, find_index(n, 0, -1, 2));
      index = find_index(n, 0, -1, 0);
      hold_group.push_back(descriptor_addr_of(n, 0, index));
      offer(n, 0, index);
      for (int r = 1; r < MAX_REQUESTERS; r++) offer(n, 0, index, start + 8 * r);
    end
    quiesce();
    latency_random = 1'b1;
  endtask

  // A fill of four requesters in entry 15 waits on a missing tag line. Two fills on a cached line
  // land before that line's beat, one of four requesters and then one of a single requester, so
  // the single fill is ready while the first one's requesters leave. The waiting entry takes its
  // place in the answer order at its notice, behind both, so the single fill leaves next and the
  // waiting entry's four follow it. The entries below wait on their own reads meanwhile.
  task automatic notice_order();
    offer(0, 0, find_index(0, 0, -1, 5, 0));
    quiesce();
    latency_random = 1'b0;
    latency_fixed = 40;
    hold_delay = 20;
    hold_spacing = 2;
    for (int n = 0; n < 4; n++) begin
      logic [31:0] waiting;
      logic [31:0] merged;
      logic [31:0] single;
      outcome_t    outcome;
      waiting = find_index(n, 0, -1, 1);
      merged = find_index(n, 0, -1, 5, 0);
      single = find_index(n, 0, -1, 5, 0);
      outcome = outcome_of(n, 0, waiting);
      hold_group.push_back(descriptor_addr_of(n, 0, merged));
      hold_group.push_back(descriptor_addr_of(n, 0, single));
      hold_group.push_back(outcome.tag_line_addr);
      for (int i = 0; i < 15; i++) offer(n, 0, find_index(n, 0, -1, 0));
      for (int r = 0; r < MAX_REQUESTERS; r++) offer(n, 0, waiting);
      for (int r = 0; r < MAX_REQUESTERS; r++) offer(n, 0, merged);
      offer(n, 0, single);
    end
    quiesce();
    latency_random = 1'b1;
  endtask

  task automatic run_corners();
    start_run(1'b0);
    latency_random = 1'b1;
    latency_low = 16;
    latency_high = 32;

    // REPLACEMENT ORDER
    phase("replacement order");
    replacement_order();

    // NEIGHBOUR SETS
    phase("fills to neighbour sets");
    for (int step = 0; step < 4; step++) begin
      int hit_set [4];
      int fill_set [4];
      for (int n = 0; n < 4; n++) begin
        int index_bit;
        int base;
        index_bit = (4 * step + n) % 7;
        base = 7'h55 & ~(1 << index_bit);
        hit_set[n] = step < 2 ? base : base | (1 << index_bit);
        fill_set[n] = hit_set[n] ^ (1 << index_bit);
      end
      neighbour_fills(hit_set, fill_set);
    end

    // CLOSE REFILLS
    phase("close refills into both ways");
    for (int spacing = 1; spacing <= 3; spacing++) begin
      close_refills(20 + spacing, spacing, 1'b0);
      close_refills(30 + spacing, spacing, 1'b1);
    end

    // FROZEN REFILLS
    phase("refills behind a fill with the pipeline stopped");
    for (int spacing = 1; spacing <= 2; spacing++) begin
      frozen_refills(40 + spacing, spacing);
      frozen_refills(50 + spacing, spacing);
    end

    // FULL ENTRIES
    phase("four requesters and a fifth on every entry");
    full_entries();
    fifth_requests();
    last_entry_requesters();

    // APERTURE ENDS
    phase("aperture ends");
    aperture_ends();

    // HEAP COUNTS
    phase("heap counts");
    heap_counts();

    // NOTICE ORDER
    phase("a fill landing just before a waiting entry's notice");
    notice_order();

    // LANE BEHIND AN EARLY ENTRY
    phase("fills behind the requesters of an earlier entry");
    lane_behind_early_entry();

    // NOTICE BESIDE A LANDING
    phase("a notice and a landing in one cycle");
    for (int d = -3; d <= 1; d += 2) notice_beside_landing(d);

    // DIRECTORY REPLACEMENT
    phase("directory replacement order");
    directory_replacement();

    // MERGED WAITER
    phase("a waiter's merged requesters ahead of the line's next waiter");
    merged_waiter_order();
  endtask
