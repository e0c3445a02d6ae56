// Sizes, codes and field positions shared by both levels of the descriptor fetch unit.
package dfu_pkg;

  // SIZING
  localparam int N_CTX          = 6;   // context-table entries, 6 to 12 accepted
  localparam int N_PARTITIONS   = 4;
  localparam int TRACKER_DEPTH  = 24;  // miss-tracker entries and fill slots
  localparam int MAX_REQUESTERS = 4;   // requesters merged on one tracker entry
  localparam int BANK_QUEUE     = 8;   // tag-bank miss-queue entries
  localparam int BANK_WAITERS   = 4;   // lookups waiting on one miss-queue entry

  // TAG LINE FIELDS OF A PAGE NUMBER
  localparam int LINE_OFFSET_W  = 6;   // page bits 5:0, tag within the line
  localparam int BANK_SET_W     = 7;   // page bits 13:7, bank set
  localparam int BANK_TAG_W     = 22;  // page bits 35:14, directory way tag

  // WIDTHS
  localparam int ADDR_W  = 48;
  localparam int PAGE_W  = 36;         // address bits 47:12
  localparam int DESC_W  = 256;
  localparam int ID_W    = 16;
  localparam int SLOT_W  = 5;
  localparam int ARID_W  = 8;
  localparam int CTX_W   = 4;
  localparam int KEY_W   = 4;

  // AXI READ SOURCES
  localparam logic [2:0] SOURCE_BANK0 = 3'd4;
  localparam logic [2:0] SOURCE_BANK1 = 3'd5;

  // COMMAND LINK
  localparam logic [7:0] CMD_TARGET          = 8'h1D;
  localparam logic [7:0] OP_CONTEXT_WRITE    = 8'h01;
  localparam logic [7:0] OP_INVALIDATE_DESC  = 8'h02;
  localparam logic [7:0] OP_INVALIDATE_TAGS  = 8'h03;
  localparam logic [7:0] OP_SET_TAG_BASE     = 8'h04;

  // PARTITION CONFIGURATION OPERATIONS
  localparam logic [1:0] CFG_CONTEXT_WRITE   = 2'd0;
  localparam logic [1:0] CFG_INVALIDATE_CTX  = 2'd1;
  localparam logic [1:0] CFG_INVALIDATE_ALL  = 2'd2;

  // TAG RESULT CODES
  localparam logic [1:0] TAG_HIT   = 2'd0;
  localparam logic [1:0] TAG_MISS  = 2'd1;
  localparam logic [1:0] TAG_RETRY = 2'd2;
  localparam logic [1:0] TAG_ERROR = 2'd3;

endpackage
