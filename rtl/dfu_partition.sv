// Descriptor fetch partition serving one shader core.
module dfu_partition
  import dfu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // CORE
  input  logic                    core_req_valid,
  output logic                    core_req_ready,
  input  logic [63:0]             core_req_data,
  output logic                    core_rsp_valid,
  input  logic                    core_rsp_ready,
  output logic [DESC_W-1:0]       core_rsp_data,
  output logic [ID_W-1:0]         core_rsp_id,
  output logic                    core_rsp_null,

  // DESCRIPTOR READ
  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic [ADDR_W-1:0]       fetch_addr,
  output logic [SLOT_W-1:0]       fetch_slot,

  // R DATA
  input  logic                    fill_valid,
  input  logic [SLOT_W-1:0]       fill_slot,
  input  logic [DESC_W-1:0]       fill_data,
  input  logic                    fill_error,

  // TAG LOOKUP
  output logic                    tagq_valid,
  input  logic                    tagq_ready,
  output logic [PAGE_W-1:0]       tagq_page,
  output logic [SLOT_W-1:0]       tagq_slot,
  output logic                    tagq_resend,
  output logic [1:0]              tagq_extra,
  input  logic [1:0]              tagr_valid,
  input  logic [2*SLOT_W-1:0]     tagr_slot,
  input  logic [3:0]              tagr_status,
  input  logic [2*KEY_W-1:0]      tagr_tag,
  input  logic [1:0]              tagr_room,
  input  logic [1:0]              tagr_notice,
  input  logic [2*SLOT_W-1:0]     tagr_notice_slot,
  output logic                    tagu_valid,
  output logic [SLOT_W-1:0]       tagu_slot,
  output logic [1:0]              tagu_extra,
  output logic                    tagu_bank,

  // CONFIGURATION
  input  logic                    cfg_valid,
  output logic                    cfg_ack,
  input  logic [1:0]              cfg_op,
  input  logic [CTX_W-1:0]        cfg_ctx,
  input  logic                    cfg_entry_valid,
  input  logic [42:0]             cfg_heap_base,
  input  logic [31:0]             cfg_heap_count,
  input  logic [PAGE_W-1:0]       cfg_aperture_base,
  input  logic [PAGE_W-1:0]       cfg_aperture_limit,
  input  logic [KEY_W-1:0]        cfg_key,

  // MEMORY BIST
  input  logic                    bist_req,
  output logic                    bist_ack,
  output logic                    bist_done,
  output logic [2:0]              bist_fail,
  output logic [47:0]             bist_signature,

  // SCAN
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_mode,        // chains are stitched in the netlist
  input  logic [7:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out
);

  localparam int N = TRACKER_DEPTH;

  assign scan_out = '0;

  // CONTEXT TABLE
  logic [N_CTX-1:0]              context_valid;
  logic [N_CTX-1:0][42:0]        heap_base;
  logic [N_CTX-1:0][31:0]        heap_count;
  logic [N_CTX-1:0][PAGE_W-1:0]  aperture_base;
  logic [N_CTX-1:0][PAGE_W-1:0]  aperture_limit;
  logic [N_CTX-1:0][KEY_W-1:0]   context_key;
  logic                          context_write;
  logic [CTX_W-1:0]              context_entry;

  dfu_context_table u_context_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .write_en             (context_write),
    .write_ctx            (context_entry),
    .write_valid          (cfg_entry_valid),
    .write_heap_base      (cfg_heap_base),
    .write_heap_count     (cfg_heap_count),
    .write_aperture_base  (cfg_aperture_base),
    .write_aperture_limit (cfg_aperture_limit),
    .write_key            (cfg_key),
    .entry_valid          (context_valid),
    .heap_base            (heap_base),
    .heap_count           (heap_count),
    .aperture_base        (aperture_base),
    .aperture_limit       (aperture_limit),
    .key                  (context_key)
  );

  // CONTROL
  logic lookup_idle;
  logic tracker_busy;
  logic idle;
  logic open;
  logic cfg_request;
  logic cfg_active;
  logic bist_request;
  logic bist_active;
  logic cfg_clear_all;
  logic bist_clear_all;

  assign idle = lookup_idle && !tracker_busy;
  // The registered BIST request closes the input at once, since the BIST control may wait in idle
  // behind a configuration change and leave it some cycles after that change has reopened the port.
  assign open = !cfg_active && !bist_request && !bist_active;

  // LOOKUP PIPELINE
  logic                 request_ready;
  logic                 advance_next;
  logic [35:0]          match_key_next;
  logic [N-1:0]         match_vector;
  logic [N-1:0]         count_select;
  logic [2:0]           match_count;
  logic                 miss_ready;
  logic [35:0]          miss_key;
  logic [ID_W-1:0]      miss_id;
  logic [N-1:0]         miss_match;
  logic [N-1:0]         approach_match;
  logic [61:0]          miss_word;
  logic [N-1:0]         miss_entry;
  logic [N-1:0]         free_vector;
  logic [4:0]           free_entries;
  logic                 allocated;
  logic                 write_ready;
  logic [61:0]          tag_write_word;
  logic                 token_valid;
  logic [N-1:0]         token_pick;
  logic                 planned_write;
  logic                 token_take;
  logic [N-1:0]         plan_pick;
  logic [35:0]          plan_key;
  logic [61:0]          plan_copy;
  logic [1:0]           plan_parity;
  logic                 plan_same_set;
  logic [N-1:0]         slot3_pick;
  logic [SLOT_W-1:0]    slot3_entry;
  logic                 slot3_done;
  logic                 slot3_write;
  logic                 slot3_final;
  logic                 slot3_good;
  logic                 slot3_respond;
  logic [ID_W-1:0]      slot3_id;
  logic                 fill_clear;
  logic [6:0]           fill_clear_set;
  logic                 fill_clear_way;
  logic                 fill_set;
  logic [6:0]           fill_set_set;
  logic                 fill_set_way;
  logic                 hit_touch;
  logic [6:0]           hit_touch_set;
  logic                 hit_touch_way;
  logic [6:0]           lookup_set;
  logic [1:0]           lookup_valid;
  logic [15:0]          victim_high;
  logic [7:0]           victim_low;
  logic [1:0]           victim_valid;
  logic                 victim_lru;
  logic [N-1:0]         fill_read_select;
  logic                 fill_read_busy;
  logic [DESC_W-1:0]    fill_read_data;
  logic                 lookup_tag_ce;
  logic                 lookup_tag_we;
  logic [6:0]           lookup_tag_addr;
  logic [63:0]          lookup_tag_wdata;
  logic [63:0]          tag_rdata;
  logic                 data_ce;
  logic                 data_we;
  logic [7:0]           data_addr;
  logic [DESC_W-1:0]    data_wdata;
  logic [DESC_W-1:0]    data_rdata;
  logic                 response_valid;
  logic [DESC_W-1:0]    response_data;
  logic [ID_W-1:0]      response_id;
  logic                 response_null;

  dfu_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .open             (open),
    .advance_next     (advance_next),
    .idle             (lookup_idle),
    .core_req_valid   (core_req_valid),
    .request_ready    (request_ready),
    .core_req_data    (core_req_data),
    .context_valid    (context_valid),
    .heap_base        (heap_base),
    .heap_count       (heap_count),
    .match_key_next   (match_key_next),
    .match_vector     (match_vector),
    .count_select     (count_select),
    .match_count      (match_count),
    .miss_ready       (miss_ready),
    .miss_key         (miss_key),
    .miss_id          (miss_id),
    .miss_match       (miss_match),
    .approach_match   (approach_match),
    .miss_word        (miss_word),
    .miss_entry       (miss_entry),
    .free_vector      (free_vector),
    .free_entries     (free_entries),
    .allocated        (allocated),
    .write_ready      (write_ready),
    .tag_write_word   (tag_write_word),
    .token_valid      (token_valid),
    .token_pick       (token_pick),
    .planned_write    (planned_write),
    .token_take       (token_take),
    .plan_pick        (plan_pick),
    .plan_key         (plan_key),
    .plan_copy        (plan_copy),
    .plan_parity      (plan_parity),
    .plan_same_set    (plan_same_set),
    .slot3_pick       (slot3_pick),
    .slot3_entry      (slot3_entry),
    .slot3_done       (slot3_done),
    .slot3_write      (slot3_write),
    .slot3_final      (slot3_final),
    .slot3_good       (slot3_good),
    .slot3_respond    (slot3_respond),
    .slot3_id         (slot3_id),
    .fill_clear       (fill_clear),
    .fill_clear_set   (fill_clear_set),
    .fill_clear_way   (fill_clear_way),
    .fill_set         (fill_set),
    .fill_set_set     (fill_set_set),
    .fill_set_way     (fill_set_way),
    .hit_touch        (hit_touch),
    .hit_touch_set    (hit_touch_set),
    .hit_touch_way    (hit_touch_way),
    .lookup_set       (lookup_set),
    .lookup_valid     (lookup_valid),
    .victim_high      (victim_high),
    .victim_low       (victim_low),
    .victim_valid     (victim_valid),
    .victim_lru       (victim_lru),
    .fill_read_select (fill_read_select),
    .fill_read_busy   (fill_read_busy),
    .fill_read_data   (fill_read_data),
    .tag_ce           (lookup_tag_ce),
    .tag_we           (lookup_tag_we),
    .tag_addr         (lookup_tag_addr),
    .tag_wdata        (lookup_tag_wdata),
    .tag_rdata        (tag_rdata),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .data_addr        (data_addr),
    .data_wdata       (data_wdata),
    .data_rdata       (data_rdata),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_id      (response_id),
    .response_null    (response_null)
  );

  // The ready is gated here rather than in the lookup, so that rst_n reaches the port without
  // passing the lookup's own reset buffers.
  assign core_req_ready = request_ready && rst_n;

  // MISS TRACKER
  logic [N-1:0]       fill_write;
  logic [DESC_W-1:0]  staged_data;
  logic               fill_landed;
  logic [N_CTX-1:0]   check_ctx;
  logic               check_valid;
  logic [SLOT_W-1:0]  check_slot;
  logic               check_null;
  logic [1:0]         check_parity;
  logic [PAGE_W-1:0]  check_page;
  logic [N-1:0]       page_select;
  logic [PAGE_W-1:0]  page_data;
  logic [N-1:0]       line_select;
  logic [N-1:0]       same_line;

  dfu_miss_tracker u_miss_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance_next   (advance_next),
    .heap_base      (heap_base),
    .context_key    (context_key),
    .match_key_next (match_key_next),
    .match_vector   (match_vector),
    .count_select   (count_select),
    .match_count    (match_count),
    .miss_ready     (miss_ready),
    .miss_key       (miss_key),
    .miss_id        (miss_id),
    .miss_match     (miss_match),
    .approach_match (approach_match),
    .miss_word      (miss_word),
    .miss_entry     (miss_entry),
    .free_vector    (free_vector),
    .free_entries   (free_entries),
    .allocated      (allocated),
    .busy_any       (tracker_busy),
    .write_ready    (write_ready),
    .tag_write_word (tag_write_word),
    .token_valid    (token_valid),
    .token_pick     (token_pick),
    .planned_write  (planned_write),
    .token_take     (token_take),
    .plan_pick      (plan_pick),
    .plan_key       (plan_key),
    .plan_copy      (plan_copy),
    .plan_parity    (plan_parity),
    .plan_same_set  (plan_same_set),
    .slot2_pick     (fill_read_select),
    .slot3_pick     (slot3_pick),
    .slot3_entry    (slot3_entry),
    .slot3_done     (slot3_done),
    .slot3_write    (slot3_write),
    .slot3_final    (slot3_final),
    .slot3_good     (slot3_good),
    .slot3_respond  (slot3_respond),
    .slot3_id       (slot3_id),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_write     (fill_write),
    .fill_landed    (fill_landed),
    .check_ctx      (check_ctx),
    .check_valid    (check_valid),
    .check_slot     (check_slot),
    .check_null     (check_null),
    .check_parity   (check_parity),
    .check_page     (check_page),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_addr     (fetch_addr),
    .fetch_slot     (fetch_slot),
    .tagq_valid     (tagq_valid),
    .tagq_ready     (tagq_ready),
    .tagq_page      (tagq_page),
    .tagq_slot      (tagq_slot),
    .tagq_resend    (tagq_resend),
    .tagq_extra     (tagq_extra),
    .resend_hold    (fill_read_busy),
    .page_select    (page_select),
    .page_data      (page_data),
    .line_select    (line_select),
    .same_line      (same_line),
    .tagr_valid     (tagr_valid),
    .tagr_slot      (tagr_slot),
    .tagr_status    (tagr_status),
    .tagr_tag       (tagr_tag),
    .tagr_room      (tagr_room),
    .tagr_notice    (tagr_notice),
    .tagr_notice_slot (tagr_notice_slot),
    .tagu_valid       (tagu_valid),
    .tagu_slot        (tagu_slot),
    .tagu_extra       (tagu_extra),
    .tagu_bank        (tagu_bank)
  );

  // FILL BUFFER
  // The descriptor port serves the fill slot in slot 2 and the page port a resent tag lookup, so
  // the select of the descriptor read comes straight from flops.
  dfu_fill_buffer u_fill_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_en    (fill_write),
    .write_data  (staged_data),
    .read_select (fill_read_select),
    .read_data   (fill_read_data),
    .page_select (page_select),
    .page_data   (page_data),
    .line_select (line_select),
    .same_line   (same_line)
  );

  dfu_validate u_validate (
    .clk            (clk),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .fill_landed    (fill_landed),
    .check_ctx      (check_ctx),
    .aperture_base  (aperture_base),
    .aperture_limit (aperture_limit),
    .check_valid    (check_valid),
    .check_slot     (check_slot),
    .check_null     (check_null),
    .check_parity   (check_parity),
    .check_page     (check_page),
    .staged_data    (staged_data)
  );

  // RESPONSE
  dfu_response u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .new_valid      (response_valid),
    .new_data       (response_data),
    .new_id         (response_id),
    .new_null       (response_null),
    .advance_next   (advance_next),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_ready (core_rsp_ready),
    .core_rsp_data  (core_rsp_data),
    .core_rsp_id    (core_rsp_id),
    .core_rsp_null  (core_rsp_null)
  );

  // VALID AND LRU
  logic       walk_clear;
  logic [6:0] walk_clear_set;
  logic [1:0] walk_clear_ways;

  dfu_cache_state u_cache_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_all       (cfg_clear_all || bist_clear_all),
    .clear           (fill_clear || walk_clear),
    .clear_set       (walk_clear ? walk_clear_set : fill_clear_set),
    .clear_ways      (walk_clear ? walk_clear_ways : {fill_clear_way, !fill_clear_way}),
    .fill_set        (fill_set),
    .fill_set_set    (fill_set_set),
    .fill_set_way    (fill_set_way),
    .tag_write       (fill_clear),
    .tag_write_set   (fill_clear_set),
    .tag_write_way   (fill_clear_way),
    .hit_touch       (hit_touch),
    .hit_touch_set   (hit_touch_set),
    .hit_touch_way   (hit_touch_way),
    .lookup_set      (lookup_set),
    .lookup_valid    (lookup_valid),
    .victim_high     (victim_high),
    .victim_low      (victim_low),
    .victim_valid    (victim_valid),
    .victim_lru      (victim_lru)
  );

  // A set walk runs only on a drained pipeline, so it never meets a fill's tag write, whose clear
  // it would take the place of.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(walk_clear && fill_clear));
    end
  end

  // CONFIGURATION PORT
  logic       walk_read;
  logic [6:0] walk_set;

  dfu_cfg_port u_cfg_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_ack         (cfg_ack),
    .cfg_op          (cfg_op),
    .cfg_ctx         (cfg_ctx),
    .idle            (idle),
    .bist_active     (bist_active),
    .request         (cfg_request),
    .active          (cfg_active),
    .context_write   (context_write),
    .context_entry   (context_entry),
    .clear_all       (cfg_clear_all),
    .walk_read       (walk_read),
    .walk_set        (walk_set),
    .tag_rdata       (tag_rdata),
    .walk_clear      (walk_clear),
    .walk_clear_set  (walk_clear_set),
    .walk_clear_ways (walk_clear_ways)
  );

  // MEMORY BIST
  logic           bist_en;
  logic           bist_lo_ce;
  logic           bist_lo_we;
  logic [7:0]     bist_lo_addr;
  logic [127:0]   bist_lo_wdata;
  logic           bist_hi_ce;
  logic           bist_hi_we;
  logic [7:0]     bist_hi_addr;
  logic [127:0]   bist_hi_wdata;
  logic           bist_tag_ce;
  logic           bist_tag_we;
  logic [6:0]     bist_tag_addr;
  logic [63:0]    bist_tag_wdata;

  dfu_partition_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_signature (bist_signature),
    .idle           (idle),
    .cfg_request    (cfg_request),
    .cfg_active     (cfg_active),
    .request        (bist_request),
    .active         (bist_active),
    .clear_all      (bist_clear_all),
    .bist_en        (bist_en),
    .lo_ce          (bist_lo_ce),
    .lo_we          (bist_lo_we),
    .lo_addr        (bist_lo_addr),
    .lo_wdata       (bist_lo_wdata),
    .lo_rdata       (data_rdata[127:0]),
    .hi_ce          (bist_hi_ce),
    .hi_we          (bist_hi_we),
    .hi_addr        (bist_hi_addr),
    .hi_wdata       (bist_hi_wdata),
    .hi_rdata       (data_rdata[255:128]),
    .tag_ce         (bist_tag_ce),
    .tag_we         (bist_tag_we),
    .tag_addr       (bist_tag_addr),
    .tag_wdata      (bist_tag_wdata),
    .tag_rdata      (tag_rdata)
  );

  // MACROS
  // The set walk of a configuration change has the tag macro to itself, since the pipeline is drained.
  logic       tag_ce;
  logic [6:0] tag_addr;

  assign tag_ce = lookup_tag_ce || walk_read;
  assign tag_addr = walk_read ? walk_set : lookup_tag_addr;

  dfu_sram_256x128 u_data_lo (
    .clk        (clk),
    .ce         (data_ce),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata[127:0]),
    .rdata      (data_rdata[127:0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_lo_ce),
    .bist_we    (bist_lo_we),
    .bist_addr  (bist_lo_addr),
    .bist_wdata (bist_lo_wdata)
  );

  dfu_sram_256x128 u_data_hi (
    .clk        (clk),
    .ce         (data_ce),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata[255:128]),
    .rdata      (data_rdata[255:128]),
    .bist_en    (bist_en),
    .bist_ce    (bist_hi_ce),
    .bist_we    (bist_hi_we),
    .bist_addr  (bist_hi_addr),
    .bist_wdata (bist_hi_wdata)
  );

  dfu_sram_128x64 u_tag (
    .clk        (clk),
    .ce         (tag_ce),
    .we         (lookup_tag_we),
    .addr       (tag_addr),
    .wdata      (lookup_tag_wdata),
    .rdata      (tag_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_tag_ce),
    .bist_we    (bist_tag_we),
    .bist_addr  (bist_tag_addr),
    .bist_wdata (bist_tag_wdata)
  );

endmodule
