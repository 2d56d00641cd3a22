// Dollarbird-BTB shared definitions

package btb_pkg;

  // address fields
  localparam int BLOCK_W   = 42;
  localparam int START_W   = 4;
  localparam int CONTEXT_W = 2;
  localparam int PTAG_W    = 20;
  localparam int TARGET_W  = 48;
  localparam int OFFSET_W  = 4;
  localparam int TYPE_W    = 3;
  localparam int USEFUL_W  = 2;

  // first level: 64 sets by 2 ways, tag {block[9:6], ptag}
  localparam int L1_SETS    = 64;
  localparam int L1_SET_W   = 6;
  localparam int L1_WAYS    = 2;
  localparam int L1_TAG_W   = 4 + PTAG_W;
  localparam int L1_WAY_W   = 160;
  localparam int L1_MACROS  = 5;

  // fields of a first-level way; bits 159:138 are written as zero
  localparam int WAY_SLOT_VALID = 0;
  localparam int WAY_CONTEXT    = 2;
  localparam int WAY_TAG        = 4;
  localparam int WAY_OFFSET0    = 28;
  localparam int WAY_OFFSET1    = 32;
  localparam int WAY_TYPE0      = 36;
  localparam int WAY_TYPE1      = 39;
  localparam int WAY_TARGET0    = 42;
  localparam int WAY_TARGET1    = 90;
  localparam int WAY_USED_W     = 138;

  // second level: 4 banks of 256 sets by 4 ways
  localparam int BANKS      = 4;
  localparam int BANK_SET_W = 8;
  localparam int L2_WAYS    = 4;

  // scan chains: two a bank, passed through the top, then the top's own
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_CLK_CHAINS   = 2;
  localparam int TOP_PCLK_CHAINS  = 1;
  localparam int SCAN_CHAINS      = BANKS * BANK_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // branch types
  localparam logic [TYPE_W-1:0] TYPE_CONDITIONAL   = 3'd0;
  localparam logic [TYPE_W-1:0] TYPE_DIRECT_JUMP   = 3'd1;
  localparam logic [TYPE_W-1:0] TYPE_DIRECT_CALL   = 3'd2;
  localparam logic [TYPE_W-1:0] TYPE_INDIRECT_JUMP = 3'd3;
  localparam logic [TYPE_W-1:0] TYPE_INDIRECT_CALL = 3'd4;
  localparam logic [TYPE_W-1:0] TYPE_RETURN        = 3'd5;

  // lookup word: {block, start, context}
  localparam int LOOKUP_W       = 48;
  localparam int LOOKUP_CONTEXT = 0;
  localparam int LOOKUP_START   = 2;
  localparam int LOOKUP_BLOCK   = 6;

  // retire record
  localparam int RECORD_W        = 112;
  localparam int RECORD_ADDRESS  = 0;
  localparam int RECORD_TARGET   = 48;
  localparam int RECORD_TYPE     = 96;
  localparam int RECORD_CONTEXT  = 99;
  localparam int RECORD_RESERVED = 101;

  // result word
  localparam int RESULT_W       = 128;
  localparam int RESULT_HIT     = 0;
  localparam int RESULT_LEVEL   = 1;
  localparam int RESULT_SEQ     = 2;
  localparam int RESULT_CONTEXT = 10;
  localparam int RESULT_START   = 12;
  localparam int RESULT_SLOT0   = 16;
  localparam int RESULT_SLOT1   = 72;
  localparam int SEQ_W          = 8;

  // slot field within a result slot
  localparam int SLOT_W      = 56;
  localparam int SLOT_TARGET = 0;
  localparam int SLOT_TYPE   = 48;
  localparam int SLOT_OFFSET = 51;
  localparam int SLOT_VALID  = 55;

  // fill bus
  localparam int FILL_DATA_W = 512;
  localparam int FILL_CTRL_W = 64;

  // APB register map
  localparam int APB_ADDR_W = 12;
  localparam logic [APB_ADDR_W-1:0] REG_CONTROL          = 12'h000;
  localparam logic [APB_ADDR_W-1:0] REG_LOOKUPS          = 12'h010;
  localparam logic [APB_ADDR_W-1:0] REG_LEVEL1_HITS      = 12'h014;
  localparam logic [APB_ADDR_W-1:0] REG_LEVEL2_HITS      = 12'h018;
  localparam logic [APB_ADDR_W-1:0] REG_ALLOCATIONS      = 12'h01c;
  localparam logic [APB_ADDR_W-1:0] REG_TRACKER_DROPS    = 12'h020;
  localparam logic [APB_ADDR_W-1:0] REG_COALESCE_MERGES  = 12'h024;
  localparam logic [APB_ADDR_W-1:0] REG_DEMOTIONS        = 12'h028;
  localparam logic [APB_ADDR_W-1:0] REG_PROMOTIONS       = 12'h02c;
  localparam logic [APB_ADDR_W-1:0] REG_QUEUE_DROPS      = 12'h030;
  localparam logic [APB_ADDR_W-1:0] REG_RETIRE_STALLS    = 12'h034;
  localparam logic [APB_ADDR_W-1:0] REG_QUEUE_PEAK       = 12'h038;

  // control register bits, all set by presetn
  localparam int CONTROL_LOOKUP    = 0;
  localparam int CONTROL_ALLOCATE  = 1;
  localparam int CONTROL_PROMOTE   = 2;
  localparam int CONTROL_LEVEL2    = 3;

endpackage
