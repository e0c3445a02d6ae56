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

  // RESULTS TO THE PARTITIONS, LANE B FROM BANK B
  output logic [N_PARTITIONS-1:0][1:0]           tagr_valid,
  output logic [N_PARTITIONS-1:0][2*SLOT_W-1:0]  tagr_slot,
  output logic [N_PARTITIONS-1:0][3:0]           tagr_status,
  output logic [N_PARTITIONS-1:0][2*KEY_W-1:0]   tagr_tag,
  output logic [N_PARTITIONS-1:0][1:0]           tagr_room,

  // LOOKUPS TO THE BANKS
  output logic [1:0]                             lookup_valid,
  output logic [1:0][1:0]                        lookup_partition,
  output logic [1:0][SLOT_W-1:0]                 lookup_slot,
  output logic [1:0][LINE_OFFSET_W-1:0]          lookup_offset,
  output logic [1:0][BANK_SET_W-1:0]             lookup_set,
  output logic [1:0][BANK_TAG_W-1:0]             lookup_tag,
  input  logic [1:0]                             lookup_block,
  input  logic [1:0]                             bank_room,

  // RESULTS FROM THE BANKS
  input  logic [1:0][N_PARTITIONS-1:0]           result_valid,
  input  logic [1:0][N_PARTITIONS-1:0][SLOT_W-1:0] result_slot,
  input  logic [1:0][N_PARTITIONS-1:0][1:0]      result_status,
  input  logic [1:0][N_PARTITIONS-1:0][KEY_W-1:0]  result_tag,

  // R BEAT FROM THE EAST EDGE
  input  logic                                   east_valid,
  input  logic [ARID_W-1:0]                      east_id,
  input  logic                                   east_error,
  input  logic [DESC_W-1:0]                      east_data,

  // R BEAT AT THE SPINE CENTRE
  output logic [N_PARTITIONS-1:0]                fill_valid,
  output logic [1:0]                             line_fill_valid,
  output logic [SLOT_W-1:0]                      fill_slot,
  output logic                                   fill_error,
  output logic [DESC_W-1:0]                      fill_data
);

  localparam int BANK_BIT = LINE_OFFSET_W;   // page bit 6, bit 0 of the tag-line number

  // ---------------------------------------------------------------------------------------------
  // LOOKUP CANDIDATES

  // tagq_ready comes from a register, so a lookup that loses arbitration has already been taken and
  // waits in its partition's hold register. Only resent lookups and lookups held back for a line
  // install ever lose.
  logic [N_PARTITIONS-1:0]             hold_valid;
  logic [N_PARTITIONS-1:0][PAGE_W-1:0] hold_page;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0] hold_slot;
  logic [N_PARTITIONS-1:0]             hold_resend;

  logic [N_PARTITIONS-1:0]             candidate_valid;
  logic [N_PARTITIONS-1:0][PAGE_W-1:0] candidate_page;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0] candidate_slot;
  logic [N_PARTITIONS-1:0]             candidate_first;
  logic [N_PARTITIONS-1:0]             candidate_held;

  logic [N_PARTITIONS-1:0]             candidate_bank;

  always_comb begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      logic [PAGE_W-1:0] page;

      page = hold_valid[p] ? hold_page[p] : tagq_page[p];
      candidate_valid[p] = hold_valid[p] | (tagq_valid[p] & tagq_ready[p]);
      candidate_page[p] = page;
      candidate_bank[p] = page[BANK_BIT];
      candidate_slot[p] = hold_valid[p] ? hold_slot[p] : tagq_slot[p];
      candidate_first[p] = hold_valid[p] ? ~hold_resend[p] : ~tagq_resend[p];
      candidate_held[p] = hold_valid[p];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ARBITRATION, HELD FIRST LOOKUPS, THEN NEW FIRST LOOKUPS, THEN RESENT ONES, ROUND ROBIN WITHIN

  // The three classes are arbitrated side by side and the class is picked last, so that the late
  // partition inputs pass one round robin, not three in a row. An install's block masks the grant.
  logic [1:0][N_PARTITIONS-1:0] request;
  logic [1:0][N_PARTITIONS-1:0] held_first;
  logic [1:0][N_PARTITIONS-1:0] first;
  logic [1:0][N_PARTITIONS-1:0] grant;
  logic [1:0][1:0]              last_grant;
  logic [N_PARTITIONS-1:0]      granted;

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
      logic [N_PARTITIONS-1:0] held_grant;
      logic [N_PARTITIONS-1:0] first_grant;
      logic [N_PARTITIONS-1:0] any_grant;

      request[b] = candidate_valid & (b == 1 ? candidate_bank : ~candidate_bank);
      held_first[b] = request[b] & candidate_first & candidate_held;
      first[b] = request[b] & candidate_first;
      held_grant = round_robin(held_first[b], last_grant[b]);
      first_grant = round_robin(first[b], last_grant[b]);
      any_grant = round_robin(request[b], last_grant[b]);
      if (lookup_block[b]) begin
        grant[b] = '0;
      end else if (|held_first[b]) begin
        grant[b] = held_grant;
      end else if (|first[b]) begin
        grant[b] = first_grant;
      end else begin
        grant[b] = any_grant;
      end
    end
  end

  assign granted = grant[0] | grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic [N_PARTITIONS-1:0] bank_grant;

        bank_grant = grant[b];
        for (int p = 0; p < N_PARTITIONS; p++) begin
          if (bank_grant[p]) begin
            last_grant[b] <= 2'(p);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // HOLD REGISTERS AND READY

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      tagq_ready <= '1;
    end else begin
      hold_valid <= candidate_valid & ~granted;
      tagq_ready <= ~(candidate_valid & ~granted);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < N_PARTITIONS; p++) begin
      if (!hold_valid[p]) begin
        hold_page[p] <= tagq_page[p];
        hold_slot[p] <= tagq_slot[p];
        hold_resend[p] <= tagq_resend[p];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // LOOKUP TO EACH BANK

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [N_PARTITIONS-1:0] bank_grant;

      bank_grant = grant[b];
      lookup_valid[b] = |bank_grant;
      lookup_partition[b] = '0;
      lookup_slot[b] = '0;
      lookup_offset[b] = '0;
      lookup_set[b] = '0;
      lookup_tag[b] = '0;
      for (int p = 0; p < N_PARTITIONS; p++) begin
        if (bank_grant[p]) begin
          lookup_partition[b] = 2'(p);
          lookup_slot[b] = candidate_slot[p];
          lookup_offset[b] = LINE_OFFSET_W'(candidate_page[p]);
          lookup_set[b] = BANK_SET_W'(candidate_page[p] >> (BANK_BIT + 1));
          lookup_tag[b] = BANK_TAG_W'(candidate_page[p] >> (PAGE_W - BANK_TAG_W));
        end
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

      for (int b = 0; b < 2; b++) begin
        logic [N_PARTITIONS-1:0]             bank_valid;
        logic [N_PARTITIONS-1:0][SLOT_W-1:0] bank_slot;
        logic [N_PARTITIONS-1:0][1:0]        bank_status;
        logic [N_PARTITIONS-1:0][KEY_W-1:0]  bank_tag;

        bank_valid = result_valid[b];
        bank_slot = result_slot[b];
        bank_status = result_status[b];
        bank_tag = result_tag[b];
        lane_valid[b] = bank_valid[p];
        lane_slot[b*SLOT_W +: SLOT_W] = bank_slot[p];
        lane_status[b*2 +: 2] = bank_status[p];
        lane_tag[b*KEY_W +: KEY_W] = bank_tag[p];
      end
      tagr_valid[p] = lane_valid;
      tagr_slot[p] = lane_slot;
      tagr_status[p] = lane_status;
      tagr_tag[p] = lane_tag;
      tagr_room[p] = bank_room;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // R BEAT ROUTED BY ID INTO THE CENTRE REGISTER

  logic [2:0] east_source;
  logic       centre_clk;

  assign east_source = east_id[ARID_W-1 -: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      line_fill_valid <= '0;
    end else begin
      for (int p = 0; p < N_PARTITIONS; p++) begin
        fill_valid[p] <= east_valid & (east_source == 3'(p));
      end
      line_fill_valid[0] <= east_valid & (east_source == SOURCE_BANK0);
      line_fill_valid[1] <= east_valid & (east_source == SOURCE_BANK1);
    end
  end

  dfu_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (east_valid),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    fill_slot <= east_id[SLOT_W-1:0];
    fill_error <= east_error;
    fill_data <= east_data;
  end

endmodule
