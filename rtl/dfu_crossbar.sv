// Spine crossbar between the four partitions, the two tag banks and the R beat from the AXI master.
module dfu_crossbar
  import dfu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // LOOKUPS FROM THE PARTITIONS
  input  logic [N_PARTITIONS-1:0]                tagq_valid,
  output logic [N_PARTITIONS-1:0]                tagq_ready,
  input  logic [N_PARTITIONS-1:0][PAGE_W-1:0]    tagq_page,
  input  logic [N_PARTITIONS-1:0][SLOT_W-1:0]    tagq_slot,
  input  logic [N_PARTITIONS-1:0]                tagq_resend,
  input  logic [N_PARTITIONS-1:0][1:0]           tagq_extra,

  // JOIN REPORTS FROM THE PARTITIONS
  input  logic [N_PARTITIONS-1:0]                tagu_valid,
  input  logic [N_PARTITIONS-1:0][SLOT_W-1:0]    tagu_slot,
  input  logic [N_PARTITIONS-1:0][1:0]           tagu_extra,
  input  logic [N_PARTITIONS-1:0]                tagu_bank,

  // RESULTS TO THE PARTITIONS, LANE B FROM BANK B
  output logic [N_PARTITIONS-1:0][1:0]           tagr_valid,
  output logic [N_PARTITIONS-1:0][2*SLOT_W-1:0]  tagr_slot,
  output logic [N_PARTITIONS-1:0][3:0]           tagr_status,
  output logic [N_PARTITIONS-1:0][2*KEY_W-1:0]   tagr_tag,
  output logic [N_PARTITIONS-1:0][1:0]           tagr_room,
  output logic [N_PARTITIONS-1:0][1:0]           tagr_notice,
  output logic [N_PARTITIONS-1:0][2*SLOT_W-1:0]  tagr_notice_slot,

  // LOOKUPS TO THE BANKS, READ BY THE DIRECTORY IN THE SAME CYCLE
  output logic [1:0]                             lookup_valid,
  output logic [1:0][1:0]                        lookup_partition,
  output logic [1:0][SLOT_W-1:0]                 lookup_slot,
  output logic [1:0][LINE_OFFSET_W-1:0]          lookup_offset,
  output logic [1:0][BANK_SET_W-1:0]             lookup_set,
  output logic [1:0][BANK_TAG_W-1:0]             lookup_tag,
  output logic [1:0][1:0]                        lookup_extra,
  output logic [1:0]                             lookup_resend,
  input  logic [1:0]                             lookup_block,     // no grant in the next cycle
  input  logic [1:0][N_PARTITIONS-1:0]           bank_room,        // by bank and partition

  // JOIN REPORTS TO THE BANKS, ONE A CYCLE FROM THE REPORT REGISTERS
  output logic [1:0]                             update_valid,
  output logic [1:0][1:0]                        update_partition,
  output logic [1:0][SLOT_W-1:0]                 update_slot,
  output logic [1:0][1:0]                        update_extra,

  // RESULTS FROM THE BANKS
  input  logic [1:0][N_PARTITIONS-1:0]           result_valid,
  input  logic [1:0][N_PARTITIONS-1:0][SLOT_W-1:0] result_slot,
  input  logic [1:0][N_PARTITIONS-1:0][1:0]      result_status,
  input  logic [1:0][N_PARTITIONS-1:0][KEY_W-1:0]  result_tag,
  input  logic [1:0][N_PARTITIONS-1:0]           notice_valid,
  input  logic [1:0][N_PARTITIONS-1:0][SLOT_W-1:0] notice_slot,

  // R BEAT FROM THE EAST EDGE
  input  logic                                   east_valid,
  input  logic [ARID_W-1:0]                      east_id,
  input  logic                                   east_error,
  input  logic [DESC_W-1:0]                      east_data,

  // R BEAT TO THE PARTITIONS
  output logic [N_PARTITIONS-1:0]                fill_valid,
  output logic [N_PARTITIONS-1:0][SLOT_W-1:0]    fill_slot,        // one copy for each partition
  output logic [1:0]                             fill_error,       // one copy for each column
  output logic [1:0][DESC_W-1:0]                 fill_data
);

  localparam int BANK_BIT = LINE_OFFSET_W;   // page bit 6, bit 0 of the tag-line number

  // ---------------------------------------------------------------------------------------------
  // JOIN REPORTS
  // Each partition's report waits in a register of its own until its bank takes it, lowest
  // partition first. A newer report of the same partition replaces it, which loses the older one.
  // Reports are rare, and a lost one costs only an order miss.
  logic [N_PARTITIONS-1:0]              report_valid;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0]  report_slot;
  logic [N_PARTITIONS-1:0][1:0]         report_extra;
  logic [N_PARTITIONS-1:0]              report_bank;
  logic [N_PARTITIONS-1:0]              report_taken;

  always_comb begin
    report_taken = '0;
    for (int b = 0; b < 2; b++) begin
      logic [N_PARTITIONS-1:0] asking;
      logic                    found;

      asking = report_valid & ~(report_bank ^ {N_PARTITIONS{1'(b)}});
      found = 1'b0;
      update_valid[b] = |asking;
      update_partition[b] = '0;
      update_slot[b] = '0;
      update_extra[b] = '0;
      for (int p = 0; p < N_PARTITIONS; p++) begin
        if (asking[p] && !found) begin
          found = 1'b1;
          report_taken[p] = 1'b1;
          update_partition[b] = 2'(p);
          update_slot[b] = report_slot[p];
          update_extra[b] = report_extra[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= tagu_valid | (report_valid & ~report_taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      if (tagu_valid[p]) begin
        report_slot[p] <= tagu_slot[p];
        report_extra[p] <= tagu_extra[p];
        report_bank[p] <= tagu_bank[p];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // LOOKUP REGISTERS

  // tagq_valid leaves the partition through its reset gating, so every lookup is first taken into
  // its partition's input register and arbitrated from there. A lookup that loses moves to a hold
  // register of its own kind, so that a resent lookup waiting for its bank never holds back the
  // first lookup behind it. Resent lookups have two hold registers in order, and only the older
  // one is arbitrated, since a partition can send a second resend before it sees the first held.
  logic [N_PARTITIONS-1:0]             input_valid;
  logic [N_PARTITIONS-1:0][PAGE_W-1:0] input_page;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0] input_slot;
  logic [N_PARTITIONS-1:0]             input_resend;
  logic [N_PARTITIONS-1:0][1:0]        input_extra;

  logic [N_PARTITIONS-1:0]             first_valid;    // held first lookups
  logic [N_PARTITIONS-1:0][PAGE_W-1:0] first_page;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0] first_slot;
  logic [N_PARTITIONS-1:0][1:0]        first_extra;

  logic [N_PARTITIONS-1:0]             resend_valid;   // held resent lookups, older
  logic [N_PARTITIONS-1:0][PAGE_W-1:0] resend_page;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0] resend_slot;
  logic [N_PARTITIONS-1:0][1:0]        resend_extra;

  logic [N_PARTITIONS-1:0]             queued_valid;   // held resent lookups, younger
  logic [N_PARTITIONS-1:0][PAGE_W-1:0] queued_page;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0] queued_slot;
  logic [N_PARTITIONS-1:0][1:0]        queued_extra;

  logic [N_PARTITIONS-1:0]             taken;

  assign taken = tagq_valid & tagq_ready;

  // ---------------------------------------------------------------------------------------------
  // ARBITRATION, HELD FIRST LOOKUPS, THEN NEW FIRST LOOKUPS, THEN RESENT ONES

  // The grant drives the directory address in the same cycle. First lookups take fixed priority,
  // since at most one arrives in a cycle, and resent ones take turns. An install's block masks the
  // grant in the cycle of its directory write.
  logic [1:0][N_PARTITIONS-1:0] held_request;
  logic [1:0][N_PARTITIONS-1:0] first_request;
  logic [1:0][N_PARTITIONS-1:0] resend_request;
  logic [1:0][N_PARTITIONS-1:0] grant_held;
  logic [1:0][N_PARTITIONS-1:0] grant_first;
  logic [1:0][N_PARTITIONS-1:0] grant_resend;
  logic [1:0][1:0]              last_grant;
  logic [1:0]                   block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= '0;
    end else begin
      block <= lookup_block;
    end
  end

  function automatic logic [N_PARTITIONS-1:0] lowest(logic [N_PARTITIONS-1:0] eligible);
    return eligible & (~eligible + N_PARTITIONS'(1));
  endfunction

  function automatic logic [N_PARTITIONS-1:0] round_robin(logic [N_PARTITIONS-1:0] eligible,
                                                          logic [1:0] last);
    logic [N_PARTITIONS-1:0] winner;
    winner = '0;
    for (int k = N_PARTITIONS; k >= 1; k--) begin
      if (eligible[2'(last + 2'(k))]) begin
        winner = '0;
        winner[2'(last + 2'(k))] = 1'b1;
      end
    end
    return winner;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [N_PARTITIONS-1:0] held_win;
      logic [N_PARTITIONS-1:0] first_win;
      logic [N_PARTITIONS-1:0] resend_win;
      logic [N_PARTITIONS-1:0] resend_in_hold;

      for (int p = 0; p < N_PARTITIONS; p++) begin
        held_request[b][p] = first_valid[p] & (first_page[p][BANK_BIT] == 1'(b));
        first_request[b][p] = input_valid[p] & ~input_resend[p] & (input_page[p][BANK_BIT] == 1'(b));
        resend_in_hold[p] = resend_valid[p] & (resend_page[p][BANK_BIT] == 1'(b));
        resend_request[b][p] = resend_in_hold[p]
                             | (input_valid[p] & input_resend[p] & ~resend_valid[p]
                                & (input_page[p][BANK_BIT] == 1'(b)));
      end
      held_win = lowest(held_request[b]);
      first_win = lowest(first_request[b]);
      resend_win = round_robin(resend_request[b], last_grant[b]);
      grant_held[b] = '0;
      grant_first[b] = '0;
      grant_resend[b] = '0;
      if (block[b]) begin
        grant_held[b] = '0;
      end else if (|held_request[b]) begin
        grant_held[b] = held_win;
      end else if (|first_request[b]) begin
        grant_first[b] = first_win;
      end else begin
        grant_resend[b] = resend_win;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic [N_PARTITIONS-1:0] bank_grant;

        bank_grant = grant_resend[b];
        for (int p = 0; p < N_PARTITIONS; p++) begin
          if (bank_grant[p]) begin
            last_grant[b] <= 2'(p);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // LOOKUP TO EACH BANK

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [PAGE_W-1:0] page;

      lookup_valid[b] = |(grant_held[b] | grant_first[b] | grant_resend[b]);
      lookup_resend[b] = |grant_resend[b];
      lookup_partition[b] = '0;
      lookup_slot[b] = '0;
      lookup_extra[b] = '0;
      page = '0;
      for (int p = 0; p < N_PARTITIONS; p++) begin
        logic from_input;
        logic from_resend;

        from_input = grant_first[b][p] | (grant_resend[b][p] & ~resend_valid[p]);
        from_resend = grant_resend[b][p] & resend_valid[p];
        if (grant_held[b][p] | grant_first[b][p] | grant_resend[b][p]) begin
          lookup_partition[b] = lookup_partition[b] | 2'(p);
        end
        page = page | ({PAGE_W{grant_held[b][p]}} & first_page[p])
                    | ({PAGE_W{from_input}} & input_page[p])
                    | ({PAGE_W{from_resend}} & resend_page[p]);
        lookup_slot[b] = lookup_slot[b] | ({SLOT_W{grant_held[b][p]}} & first_slot[p])
                                        | ({SLOT_W{from_input}} & input_slot[p])
                                        | ({SLOT_W{from_resend}} & resend_slot[p]);
        lookup_extra[b] = lookup_extra[b] | ({2{grant_held[b][p]}} & first_extra[p])
                                          | ({2{from_input}} & input_extra[p])
                                          | ({2{from_resend}} & resend_extra[p]);
      end
      lookup_offset[b] = LINE_OFFSET_W'(page);
      lookup_set[b] = BANK_SET_W'(page >> (BANK_BIT + 1));
      lookup_tag[b] = BANK_TAG_W'(page >> (PAGE_W - BANK_TAG_W));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // HOLD REGISTERS AND READY

  // tagq_ready is low while a first lookup is held, while the input register keeps a lookup that
  // found its hold registers full, and for one cycle after a resend is taken while both resend
  // holds of the same partition are full. That resend may have to stay in the input register, so
  // no lookup is taken behind it. The throttle below makes this rare, but it cannot see a resend
  // on its way through the partition's pick and output registers.
  logic [N_PARTITIONS-1:0] input_granted;
  logic [N_PARTITIONS-1:0] first_granted;
  logic [N_PARTITIONS-1:0] resend_granted;
  logic [N_PARTITIONS-1:0] input_to_first;
  logic [N_PARTITIONS-1:0] input_to_resend;
  logic [N_PARTITIONS-1:0] input_to_queued;
  logic [N_PARTITIONS-1:0] queued_moves;
  logic [N_PARTITIONS-1:0] input_keep;
  logic [N_PARTITIONS-1:0] first_next;
  logic [N_PARTITIONS-1:0] resend_next;
  logic [N_PARTITIONS-1:0] queued_next;

  always_comb begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      logic input_lost;

      first_granted[p] = grant_held[0][p] | grant_held[1][p];
      resend_granted[p] = (grant_resend[0][p] | grant_resend[1][p]) & resend_valid[p];
      input_granted[p] = grant_first[0][p] | grant_first[1][p]
                       | ((grant_resend[0][p] | grant_resend[1][p]) & ~resend_valid[p]);
      input_lost = input_valid[p] & ~input_granted[p];
      input_to_first[p] = input_lost & ~input_resend[p] & (~first_valid[p] | first_granted[p]);
      queued_moves[p] = queued_valid[p] & resend_granted[p];
      input_to_resend[p] = input_lost & input_resend[p] & (~resend_valid[p] | resend_granted[p])
                         & ~queued_valid[p];
      input_to_queued[p] = input_lost & input_resend[p] & ~input_to_resend[p]
                         & (~queued_valid[p] | resend_granted[p]);
      input_keep[p] = input_lost & ~input_to_first[p] & ~input_to_resend[p] & ~input_to_queued[p];
      first_next[p] = (first_valid[p] & ~first_granted[p]) | input_to_first[p];
      resend_next[p] = (resend_valid[p] & ~resend_granted[p]) | queued_valid[p] | input_to_resend[p];
      queued_next[p] = (queued_valid[p] & ~resend_granted[p]) | input_to_queued[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      first_valid <= '0;
      resend_valid <= '0;
      queued_valid <= '0;
      tagq_ready <= '1;
    end else begin
      input_valid <= taken | input_keep;
      first_valid <= first_next;
      resend_valid <= resend_next;
      queued_valid <= queued_next;
      tagq_ready <= ~first_next & ~input_keep & ~(taken & tagq_resend & queued_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      if (!input_keep[p]) begin
        input_page[p] <= tagq_page[p];
        input_slot[p] <= tagq_slot[p];
        input_resend[p] <= tagq_resend[p];
        input_extra[p] <= tagq_extra[p];
      end
      if (input_to_first[p]) begin
        first_page[p] <= input_page[p];
        first_slot[p] <= input_slot[p];
        first_extra[p] <= input_extra[p];
      end
      if (queued_moves[p]) begin
        resend_page[p] <= queued_page[p];
        resend_slot[p] <= queued_slot[p];
        resend_extra[p] <= queued_extra[p];
      end else if (input_to_resend[p]) begin
        resend_page[p] <= input_page[p];
        resend_slot[p] <= input_slot[p];
        resend_extra[p] <= input_extra[p];
      end
      if (input_to_queued[p]) begin
        queued_page[p] <= input_page[p];
        queued_slot[p] <= input_slot[p];
        queued_extra[p] <= input_extra[p];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // RESEND THROTTLE

  // Each partition sees room in one cycle of four at most, and never while a resend of its own is
  // in the crossbar, so a third resend seldom finds both resend holds full. The throttle reads
  // only the crossbar's own registers.
  logic [1:0]                   room_phase;
  logic [N_PARTITIONS-1:0][1:0] room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_phase <= '0;
      room_q <= '0;
    end else begin
      room_phase <= room_phase + 2'd1;
      for (int p = 0; p < N_PARTITIONS; p++) begin
        logic resend_inside;

        resend_inside = resend_next[p] | (input_valid[p] & input_resend[p]);
        room_q[p] <= {bank_room[1][p], bank_room[0][p]} & {2{(room_phase == 2'(p)) & ~resend_inside}};
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // RESULT LANES

  always_comb begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      logic [1:0]          lane_valid;
      logic [2*SLOT_W-1:0] lane_slot;
      logic [3:0]          lane_status;
      logic [2*KEY_W-1:0]  lane_tag;
      logic [1:0]          lane_notice;
      logic [2*SLOT_W-1:0] lane_notice_slot;

      for (int b = 0; b < 2; b++) begin
        logic [N_PARTITIONS-1:0]             bank_valid;
        logic [N_PARTITIONS-1:0][SLOT_W-1:0] bank_slot;
        logic [N_PARTITIONS-1:0][1:0]        bank_status;
        logic [N_PARTITIONS-1:0][KEY_W-1:0]  bank_tag;
        logic [N_PARTITIONS-1:0]             bank_notice;
        logic [N_PARTITIONS-1:0][SLOT_W-1:0] bank_notice_slot;

        bank_valid = result_valid[b];
        bank_slot = result_slot[b];
        bank_status = result_status[b];
        bank_tag = result_tag[b];
        bank_notice = notice_valid[b];
        bank_notice_slot = notice_slot[b];
        lane_valid[b] = bank_valid[p];
        lane_slot[b*SLOT_W +: SLOT_W] = bank_slot[p];
        lane_status[b*2 +: 2] = bank_status[p];
        lane_tag[b*KEY_W +: KEY_W] = bank_tag[p];
        lane_notice[b] = bank_notice[p];
        lane_notice_slot[b*SLOT_W +: SLOT_W] = bank_notice_slot[p];
      end
      tagr_valid[p] = lane_valid;
      tagr_slot[p] = lane_slot;
      tagr_status[p] = lane_status;
      tagr_tag[p] = lane_tag;
      tagr_room[p] = room_q[p];
      tagr_notice[p] = lane_notice;
      tagr_notice_slot[p] = lane_notice_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // R BEAT ROUTED BY ID INTO THE COLUMN REGISTERS

  logic [2:0] east_source;

  assign east_source = east_id[ARID_W-1 -: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      for (int p = 0; p < N_PARTITIONS; p++) begin
        fill_valid[p] <= east_valid & (east_source == 3'(p));
      end
    end
  end

  // Column 0 feeds the west partitions (0 and 2) and column 1 the east ones (1 and 3). Each register
  // stands between its two partitions' fill pins, so the 256-bit bus does not span both tag banks.
  for (genvar c = 0; c < 2; c++) begin : g_column
    logic column_clk;

    dfu_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (east_valid & ((east_source == 3'(c)) | (east_source == 3'(c + 2)))),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      fill_error[c] <= east_error;
      fill_data[c] <= east_data;
    end
  end

  // Each partition has its own copy of the slot, written by its own beats, so that each copy can
  // stand near its partition.
  for (genvar p = 0; p < N_PARTITIONS; p++) begin : g_slot
    logic slot_clk;

    dfu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (east_valid & (east_source == 3'(p))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fill_slot[p] <= east_id[SLOT_W-1:0];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(input_keep & taken)));   // a kept lookup is never overwritten
      assert (!(|(queued_valid & ~resend_valid)));   // the younger resend hold fills second
    end
  end

endmodule
