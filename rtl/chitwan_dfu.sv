// Descriptor fetch unit: four partitions around a spine of tag banks, crossbar, AXI master and decoder.
module chitwan_dfu
  import dfu_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  // CORE 0
  input  logic          core0_req_valid,
  output logic          core0_req_ready,
  input  logic [63:0]   core0_req_data,
  output logic          core0_rsp_valid,
  input  logic          core0_rsp_ready,
  output logic [255:0]  core0_rsp_data,
  output logic [15:0]   core0_rsp_id,
  output logic          core0_rsp_null,

  // CORE 1
  input  logic          core1_req_valid,
  output logic          core1_req_ready,
  input  logic [63:0]   core1_req_data,
  output logic          core1_rsp_valid,
  input  logic          core1_rsp_ready,
  output logic [255:0]  core1_rsp_data,
  output logic [15:0]   core1_rsp_id,
  output logic          core1_rsp_null,

  // CORE 2
  input  logic          core2_req_valid,
  output logic          core2_req_ready,
  input  logic [63:0]   core2_req_data,
  output logic          core2_rsp_valid,
  input  logic          core2_rsp_ready,
  output logic [255:0]  core2_rsp_data,
  output logic [15:0]   core2_rsp_id,
  output logic          core2_rsp_null,

  // CORE 3
  input  logic          core3_req_valid,
  output logic          core3_req_ready,
  input  logic [63:0]   core3_req_data,
  output logic          core3_rsp_valid,
  input  logic          core3_rsp_ready,
  output logic [255:0]  core3_rsp_data,
  output logic [15:0]   core3_rsp_id,
  output logic          core3_rsp_null,

  // COMMAND LINK
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,

  // AXI4 READ MASTER
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [47:0]   axi_araddr,
  output logic [7:0]    axi_arid,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic [7:0]    axi_rid
);

  // RESET
  logic rst_n_sync;
  logic port_rst_n;

  // DESCRIPTOR READS AND R BEAT
  logic [N_PARTITIONS-1:0]              fetch_valid;
  logic [N_PARTITIONS-1:0]              fetch_ready;
  logic [N_PARTITIONS-1:0][ADDR_W-1:0]  fetch_addr;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0]  fetch_slot;
  logic                                 east_valid;
  logic [ARID_W-1:0]                    east_id;
  logic                                 east_error;
  logic [DESC_W-1:0]                    east_data;
  logic [N_PARTITIONS-1:0]              fill_valid;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0]  fill_slot;
  logic [1:0]                           fill_error;
  logic [1:0][DESC_W-1:0]               fill_data;

  // TAG LOOKUPS
  logic [N_PARTITIONS-1:0]                tagq_valid;
  logic [N_PARTITIONS-1:0]                tagq_ready;
  logic [N_PARTITIONS-1:0][PAGE_W-1:0]    tagq_page;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0]    tagq_slot;
  logic [N_PARTITIONS-1:0]                tagq_resend;
  logic [N_PARTITIONS-1:0][1:0]           tagq_extra;
  logic [N_PARTITIONS-1:0]                tagu_valid;
  logic [N_PARTITIONS-1:0][SLOT_W-1:0]    tagu_slot;
  logic [N_PARTITIONS-1:0][1:0]           tagu_extra;
  logic [N_PARTITIONS-1:0]                tagu_bank;
  logic [N_PARTITIONS-1:0][1:0]           tagr_valid;
  logic [N_PARTITIONS-1:0][2*SLOT_W-1:0]  tagr_slot;
  logic [N_PARTITIONS-1:0][3:0]           tagr_status;
  logic [N_PARTITIONS-1:0][2*KEY_W-1:0]   tagr_tag;
  logic [N_PARTITIONS-1:0][1:0]           tagr_room;
  logic [N_PARTITIONS-1:0][1:0]           tagr_notice;
  logic [N_PARTITIONS-1:0][2*SLOT_W-1:0]  tagr_notice_slot;

  // TAG BANKS
  logic [1:0]                               lookup_valid;
  logic [1:0][1:0]                          lookup_partition;
  logic [1:0][SLOT_W-1:0]                   lookup_slot;
  logic [1:0][LINE_OFFSET_W-1:0]            lookup_offset;
  logic [1:0][BANK_SET_W-1:0]               lookup_set;
  logic [1:0][BANK_TAG_W-1:0]               lookup_tag;
  logic [1:0][1:0]                          lookup_extra;
  logic [1:0]                               lookup_resend;
  logic [1:0]                               update_valid;
  logic [1:0][1:0]                          update_partition;
  logic [1:0][SLOT_W-1:0]                   update_slot;
  logic [1:0][1:0]                          update_extra;
  logic [1:0]                               lookup_block;
  logic [1:0][N_PARTITIONS-1:0]             bank_room;
  logic [1:0][N_PARTITIONS-1:0]             result_valid;
  logic [1:0][N_PARTITIONS-1:0][SLOT_W-1:0] result_slot;
  logic [1:0][N_PARTITIONS-1:0][1:0]        result_status;
  logic [1:0][N_PARTITIONS-1:0][KEY_W-1:0]  result_tag;
  logic [1:0][N_PARTITIONS-1:0]             notice_valid;
  logic [1:0][N_PARTITIONS-1:0][SLOT_W-1:0] notice_slot;
  logic [1:0]                               read_valid;
  logic [1:0]                               read_ready;
  logic [1:0][2:0]                          read_slot;
  logic [1:0][ADDR_W-1:5]                   read_addr;
  logic [1:0]                               bank_idle;
  logic                                     bank_clear;

  // CONFIGURATION
  logic [N_PARTITIONS-1:0]  cfg_valid;
  logic [N_PARTITIONS-1:0]  cfg_ack;
  logic [1:0]               cfg_op;
  logic [CTX_W-1:0]         cfg_ctx;
  logic                     cfg_entry_valid;
  logic [ADDR_W-1:5]        cfg_heap_base;
  logic [31:0]              cfg_heap_count;
  logic [PAGE_W-1:0]        cfg_aperture_base;
  logic [PAGE_W-1:0]        cfg_aperture_limit;
  logic [KEY_W-1:0]         cfg_key;
  logic [ADDR_W-1:5]        tag_base;
  logic                     tag_clear;

  // MEMORY BIST
  logic                     bist_run;
  logic                     bist_run_done;
  logic                     bist_req;
  logic [N_PARTITIONS-1:0]  bist_ack;
  logic [N_PARTITIONS-1:0]  bist_done;
  logic [15:0]              bist_fail;
  logic [255:0]             bist_signature;
  logic                     cmd_hold;
  logic                     cmd_idle;
  logic                     engine_start;
  logic                     engine_abort;
  logic [1:0][1:0]          engine_busy;
  logic [1:0][1:0]          engine_done;
  logic                     bank_bist;
  logic                     bist_bank_clear;

  // ---------------------------------------------------------------------------------------------
  // RESET AND TEST ACCESS

  dfu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (rst_n_sync),
    .port_rst_n (port_rst_n)
  );

  dfu_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .run        (bist_run),
    .done_async (bist_run_done),
    .fail       (bist_fail),
    .signature  (bist_signature)
  );

  dfu_mbist_ctrl u_mbist_ctrl (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .run_async  (bist_run),
    .done       (bist_run_done),
    .part_req   (bist_req),
    .part_ack   (bist_ack),
    .part_done  (bist_done),
    .cmd_hold   (cmd_hold),
    .cmd_idle   (cmd_idle),
    .eng_start  (engine_start),
    .eng_abort  (engine_abort),
    .eng_busy   (|engine_busy),
    .eng_done   (&engine_done),
    .bank_bist  (bank_bist),
    .bank_clear (bist_bank_clear)
  );

  // The top's own chains are stitched by the scan flow.
  assign scan_out[35:32] = 4'b0;

  // ---------------------------------------------------------------------------------------------
  // PARTITIONS

  dfu_partition u_part0 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .core_req_valid     (core0_req_valid),
    .core_req_ready     (core0_req_ready),
    .core_req_data      (core0_req_data),
    .core_rsp_valid     (core0_rsp_valid),
    .core_rsp_ready     (core0_rsp_ready),
    .core_rsp_data      (core0_rsp_data),
    .core_rsp_id        (core0_rsp_id),
    .core_rsp_null      (core0_rsp_null),
    .fetch_valid        (fetch_valid[0]),
    .fetch_ready        (fetch_ready[0]),
    .fetch_addr         (fetch_addr[0]),
    .fetch_slot         (fetch_slot[0]),
    .fill_valid         (fill_valid[0]),
    .fill_slot          (fill_slot[0]),
    .fill_data          (fill_data[0]),
    .fill_error         (fill_error[0]),
    .tagq_valid         (tagq_valid[0]),
    .tagq_ready         (tagq_ready[0]),
    .tagq_page          (tagq_page[0]),
    .tagq_slot          (tagq_slot[0]),
    .tagq_resend        (tagq_resend[0]),
    .tagq_extra         (tagq_extra[0]),
    .tagr_valid         (tagr_valid[0]),
    .tagr_slot          (tagr_slot[0]),
    .tagr_status        (tagr_status[0]),
    .tagr_tag           (tagr_tag[0]),
    .tagr_room          (tagr_room[0]),
    .tagr_notice        (tagr_notice[0]),
    .tagr_notice_slot   (tagr_notice_slot[0]),
    .tagu_valid         (tagu_valid[0]),
    .tagu_slot          (tagu_slot[0]),
    .tagu_extra         (tagu_extra[0]),
    .tagu_bank          (tagu_bank[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_ack            (cfg_ack[0]),
    .cfg_op             (cfg_op),
    .cfg_ctx            (cfg_ctx),
    .cfg_entry_valid    (cfg_entry_valid),
    .cfg_heap_base      (cfg_heap_base),
    .cfg_heap_count     (cfg_heap_count),
    .cfg_aperture_base  (cfg_aperture_base),
    .cfg_aperture_limit (cfg_aperture_limit),
    .cfg_key            (cfg_key),
    .bist_req           (bist_req),
    .bist_ack           (bist_ack[0]),
    .bist_done          (bist_done[0]),
    .bist_fail          (bist_fail[2:0]),
    .bist_signature     (bist_signature[47:0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  dfu_partition u_part1 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .core_req_valid     (core1_req_valid),
    .core_req_ready     (core1_req_ready),
    .core_req_data      (core1_req_data),
    .core_rsp_valid     (core1_rsp_valid),
    .core_rsp_ready     (core1_rsp_ready),
    .core_rsp_data      (core1_rsp_data),
    .core_rsp_id        (core1_rsp_id),
    .core_rsp_null      (core1_rsp_null),
    .fetch_valid        (fetch_valid[1]),
    .fetch_ready        (fetch_ready[1]),
    .fetch_addr         (fetch_addr[1]),
    .fetch_slot         (fetch_slot[1]),
    .fill_valid         (fill_valid[1]),
    .fill_slot          (fill_slot[1]),
    .fill_data          (fill_data[1]),
    .fill_error         (fill_error[1]),
    .tagq_valid         (tagq_valid[1]),
    .tagq_ready         (tagq_ready[1]),
    .tagq_page          (tagq_page[1]),
    .tagq_slot          (tagq_slot[1]),
    .tagq_resend        (tagq_resend[1]),
    .tagq_extra         (tagq_extra[1]),
    .tagr_valid         (tagr_valid[1]),
    .tagr_slot          (tagr_slot[1]),
    .tagr_status        (tagr_status[1]),
    .tagr_tag           (tagr_tag[1]),
    .tagr_room          (tagr_room[1]),
    .tagr_notice        (tagr_notice[1]),
    .tagr_notice_slot   (tagr_notice_slot[1]),
    .tagu_valid         (tagu_valid[1]),
    .tagu_slot          (tagu_slot[1]),
    .tagu_extra         (tagu_extra[1]),
    .tagu_bank          (tagu_bank[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_ack            (cfg_ack[1]),
    .cfg_op             (cfg_op),
    .cfg_ctx            (cfg_ctx),
    .cfg_entry_valid    (cfg_entry_valid),
    .cfg_heap_base      (cfg_heap_base),
    .cfg_heap_count     (cfg_heap_count),
    .cfg_aperture_base  (cfg_aperture_base),
    .cfg_aperture_limit (cfg_aperture_limit),
    .cfg_key            (cfg_key),
    .bist_req           (bist_req),
    .bist_ack           (bist_ack[1]),
    .bist_done          (bist_done[1]),
    .bist_fail          (bist_fail[5:3]),
    .bist_signature     (bist_signature[95:48]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  dfu_partition u_part2 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .core_req_valid     (core2_req_valid),
    .core_req_ready     (core2_req_ready),
    .core_req_data      (core2_req_data),
    .core_rsp_valid     (core2_rsp_valid),
    .core_rsp_ready     (core2_rsp_ready),
    .core_rsp_data      (core2_rsp_data),
    .core_rsp_id        (core2_rsp_id),
    .core_rsp_null      (core2_rsp_null),
    .fetch_valid        (fetch_valid[2]),
    .fetch_ready        (fetch_ready[2]),
    .fetch_addr         (fetch_addr[2]),
    .fetch_slot         (fetch_slot[2]),
    .fill_valid         (fill_valid[2]),
    .fill_slot          (fill_slot[2]),
    .fill_data          (fill_data[0]),
    .fill_error         (fill_error[0]),
    .tagq_valid         (tagq_valid[2]),
    .tagq_ready         (tagq_ready[2]),
    .tagq_page          (tagq_page[2]),
    .tagq_slot          (tagq_slot[2]),
    .tagq_resend        (tagq_resend[2]),
    .tagq_extra         (tagq_extra[2]),
    .tagr_valid         (tagr_valid[2]),
    .tagr_slot          (tagr_slot[2]),
    .tagr_status        (tagr_status[2]),
    .tagr_tag           (tagr_tag[2]),
    .tagr_room          (tagr_room[2]),
    .tagr_notice        (tagr_notice[2]),
    .tagr_notice_slot   (tagr_notice_slot[2]),
    .tagu_valid         (tagu_valid[2]),
    .tagu_slot          (tagu_slot[2]),
    .tagu_extra         (tagu_extra[2]),
    .tagu_bank          (tagu_bank[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_ack            (cfg_ack[2]),
    .cfg_op             (cfg_op),
    .cfg_ctx            (cfg_ctx),
    .cfg_entry_valid    (cfg_entry_valid),
    .cfg_heap_base      (cfg_heap_base),
    .cfg_heap_count     (cfg_heap_count),
    .cfg_aperture_base  (cfg_aperture_base),
    .cfg_aperture_limit (cfg_aperture_limit),
    .cfg_key            (cfg_key),
    .bist_req           (bist_req),
    .bist_ack           (bist_ack[2]),
    .bist_done          (bist_done[2]),
    .bist_fail          (bist_fail[8:6]),
    .bist_signature     (bist_signature[143:96]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  dfu_partition u_part3 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .core_req_valid     (core3_req_valid),
    .core_req_ready     (core3_req_ready),
    .core_req_data      (core3_req_data),
    .core_rsp_valid     (core3_rsp_valid),
    .core_rsp_ready     (core3_rsp_ready),
    .core_rsp_data      (core3_rsp_data),
    .core_rsp_id        (core3_rsp_id),
    .core_rsp_null      (core3_rsp_null),
    .fetch_valid        (fetch_valid[3]),
    .fetch_ready        (fetch_ready[3]),
    .fetch_addr         (fetch_addr[3]),
    .fetch_slot         (fetch_slot[3]),
    .fill_valid         (fill_valid[3]),
    .fill_slot          (fill_slot[3]),
    .fill_data          (fill_data[1]),
    .fill_error         (fill_error[1]),
    .tagq_valid         (tagq_valid[3]),
    .tagq_ready         (tagq_ready[3]),
    .tagq_page          (tagq_page[3]),
    .tagq_slot          (tagq_slot[3]),
    .tagq_resend        (tagq_resend[3]),
    .tagq_extra         (tagq_extra[3]),
    .tagr_valid         (tagr_valid[3]),
    .tagr_slot          (tagr_slot[3]),
    .tagr_status        (tagr_status[3]),
    .tagr_tag           (tagr_tag[3]),
    .tagr_room          (tagr_room[3]),
    .tagr_notice        (tagr_notice[3]),
    .tagr_notice_slot   (tagr_notice_slot[3]),
    .tagu_valid         (tagu_valid[3]),
    .tagu_slot          (tagu_slot[3]),
    .tagu_extra         (tagu_extra[3]),
    .tagu_bank          (tagu_bank[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_ack            (cfg_ack[3]),
    .cfg_op             (cfg_op),
    .cfg_ctx            (cfg_ctx),
    .cfg_entry_valid    (cfg_entry_valid),
    .cfg_heap_base      (cfg_heap_base),
    .cfg_heap_count     (cfg_heap_count),
    .cfg_aperture_base  (cfg_aperture_base),
    .cfg_aperture_limit (cfg_aperture_limit),
    .cfg_key            (cfg_key),
    .bist_req           (bist_req),
    .bist_ack           (bist_ack[3]),
    .bist_done          (bist_done[3]),
    .bist_fail          (bist_fail[11:9]),
    .bist_signature     (bist_signature[191:144]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  // ---------------------------------------------------------------------------------------------
  // SPINE

  dfu_cmd_decoder u_cmd_decoder (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .cfg_valid          (cfg_valid),
    .cfg_ack            (cfg_ack),
    .cfg_op             (cfg_op),
    .cfg_ctx            (cfg_ctx),
    .cfg_entry_valid    (cfg_entry_valid),
    .cfg_heap_base      (cfg_heap_base),
    .cfg_heap_count     (cfg_heap_count),
    .cfg_aperture_base  (cfg_aperture_base),
    .cfg_aperture_limit (cfg_aperture_limit),
    .cfg_key            (cfg_key),
    .tag_base           (tag_base),
    .tag_clear          (tag_clear),
    .bank_idle          (bank_idle),
    .cmd_hold           (cmd_hold),
    .cmd_idle           (cmd_idle)
  );

  dfu_axi_master u_axi_master (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_addr  (fetch_addr),
    .fetch_slot  (fetch_slot),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_slot   (read_slot),
    .read_addr   (read_addr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rid     (axi_rid),
    .east_valid  (east_valid),
    .east_id     (east_id),
    .east_error  (east_error),
    .east_data   (east_data)
  );

  dfu_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .tagq_valid       (tagq_valid),
    .tagq_ready       (tagq_ready),
    .tagq_page        (tagq_page),
    .tagq_slot        (tagq_slot),
    .tagq_resend      (tagq_resend),
    .tagq_extra       (tagq_extra),
    .tagu_valid       (tagu_valid),
    .tagu_slot        (tagu_slot),
    .tagu_extra       (tagu_extra),
    .tagu_bank        (tagu_bank),
    .tagr_valid       (tagr_valid),
    .tagr_slot        (tagr_slot),
    .tagr_status      (tagr_status),
    .tagr_tag         (tagr_tag),
    .tagr_room        (tagr_room),
    .tagr_notice      (tagr_notice),
    .tagr_notice_slot (tagr_notice_slot),
    .lookup_valid     (lookup_valid),
    .lookup_partition (lookup_partition),
    .lookup_slot      (lookup_slot),
    .lookup_offset    (lookup_offset),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_extra     (lookup_extra),
    .lookup_resend    (lookup_resend),
    .lookup_block     (lookup_block),
    .bank_room        (bank_room),
    .update_valid     (update_valid),
    .update_partition (update_partition),
    .update_slot      (update_slot),
    .update_extra     (update_extra),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_status    (result_status),
    .result_tag       (result_tag),
    .notice_valid     (notice_valid),
    .notice_slot      (notice_slot),
    .east_valid       (east_valid),
    .east_id          (east_id),
    .east_error       (east_error),
    .east_data        (east_data),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_error       (fill_error),
    .fill_data        (fill_data)
  );

  assign bank_clear = tag_clear | bist_bank_clear;

  dfu_tagbank #(
    .BANK (1'b0)
  ) u_tagbank0 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid[0]),
    .lookup_partition (lookup_partition[0]),
    .lookup_slot      (lookup_slot[0]),
    .lookup_offset    (lookup_offset[0]),
    .lookup_set       (lookup_set[0]),
    .lookup_tag       (lookup_tag[0]),
    .lookup_extra     (lookup_extra[0]),
    .lookup_resend    (lookup_resend[0]),
    .update_valid     (update_valid[0]),
    .update_partition (update_partition[0]),
    .update_slot      (update_slot[0]),
    .update_extra     (update_extra[0]),
    .lookup_block     (lookup_block[0]),
    .room             (bank_room[0]),
    .result_valid     (result_valid[0]),
    .result_slot      (result_slot[0]),
    .result_status    (result_status[0]),
    .result_tag       (result_tag[0]),
    .notice_valid     (notice_valid[0]),
    .notice_slot      (notice_slot[0]),
    .read_valid       (read_valid[0]),
    .read_ready       (read_ready[0]),
    .read_slot        (read_slot[0]),
    .read_addr        (read_addr[0]),
    .tag_base         (tag_base),
    .east_valid       (east_valid),
    .east_id          (east_id),
    .east_error       (east_error),
    .east_data        (east_data),
    .clear            (bank_clear),
    .idle             (bank_idle[0]),
    .bist_en          (bank_bist),
    .bist_start       (engine_start),
    .bist_abort       (engine_abort),
    .bist_busy        (engine_busy[0]),
    .bist_done        (engine_done[0]),
    .bist_fail        (bist_fail[13:12]),
    .bist_signature   (bist_signature[223:192])
  );

  dfu_tagbank #(
    .BANK (1'b1)
  ) u_tagbank1 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid[1]),
    .lookup_partition (lookup_partition[1]),
    .lookup_slot      (lookup_slot[1]),
    .lookup_offset    (lookup_offset[1]),
    .lookup_set       (lookup_set[1]),
    .lookup_tag       (lookup_tag[1]),
    .lookup_extra     (lookup_extra[1]),
    .lookup_resend    (lookup_resend[1]),
    .update_valid     (update_valid[1]),
    .update_partition (update_partition[1]),
    .update_slot      (update_slot[1]),
    .update_extra     (update_extra[1]),
    .lookup_block     (lookup_block[1]),
    .room             (bank_room[1]),
    .result_valid     (result_valid[1]),
    .result_slot      (result_slot[1]),
    .result_status    (result_status[1]),
    .result_tag       (result_tag[1]),
    .notice_valid     (notice_valid[1]),
    .notice_slot      (notice_slot[1]),
    .read_valid       (read_valid[1]),
    .read_ready       (read_ready[1]),
    .read_slot        (read_slot[1]),
    .read_addr        (read_addr[1]),
    .tag_base         (tag_base),
    .east_valid       (east_valid),
    .east_id          (east_id),
    .east_error       (east_error),
    .east_data        (east_data),
    .clear            (bank_clear),
    .idle             (bank_idle[1]),
    .bist_en          (bank_bist),
    .bist_start       (engine_start),
    .bist_abort       (engine_abort),
    .bist_busy        (engine_busy[1]),
    .bist_done        (engine_done[1]),
    .bist_fail        (bist_fail[15:14]),
    .bist_signature   (bist_signature[255:224])
  );

endmodule
