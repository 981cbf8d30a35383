package pic_pkg;

  // sizing
  localparam int REWRITE_PIPELINES = 4;
  localparam int LANES = 8;
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int SLICE_QUEUE_DEPTH = 4;

  // widths
  localparam int ADJ_W = 10;
  localparam int LOCAL_INDEX_W = 10;
  localparam int GROUP_NUMBER_W = 13;
  localparam int SLICE_W = 32;
  localparam int BLOCK_W = 5;
  localparam int LEAF_W = 256;
  localparam int LEAF_INDEX_W = 11;
  localparam int SUMMARY_W = 64;
  localparam int DATA_W = 112;
  localparam int CODEWORD_W = 128;
  localparam int HALF_DATA_W = 56;
  localparam int CHECK_W = 8;
  localparam int DESC_W = 552;
  localparam int EVENT_W = 32;
  localparam int COMPLETION_W = 16;

  // group data fields
  localparam int MEMBERS = 8;
  localparam int ACTIVE_LSB = 80;
  localparam int ENABLE_LSB = 88;
  localparam int BACKUP_LSB = 96;
  localparam int BACKUP_W = 16;

  // summary fields
  localparam int SUMMARY_BASE_LSB = 32;
  localparam int SUMMARY_VALID_BIT = 43;

  // event fields
  localparam int EVENT_FAILED_LSB = 0;
  localparam int EVENT_REPLACEMENT_LSB = 10;
  localparam int EVENT_OP_LSB = 20;
  localparam int EVENT_TAG_LSB = 24;

  // completion fields
  localparam int COMPLETION_REJECTED_BIT = 8;
  localparam int COMPLETION_UNCORRECTABLE_BIT = 9;
  localparam int COMPLETION_LEAVES_LSB = 10;

  // event operations
  localparam logic [1:0] OP_DEACTIVATE = 2'd0;
  localparam logic [1:0] OP_REPLACE = 2'd1;
  localparam logic [1:0] OP_REACTIVATE = 2'd2;
  localparam logic [1:0] OP_INVALID = 2'd3;

  // lane table operations
  localparam logic [1:0] TABLE_READ_GROUP = 2'd0;
  localparam logic [1:0] TABLE_WRITE_GROUP = 2'd1;
  localparam logic [1:0] TABLE_WRITE_RAW = 2'd2;
  localparam logic [1:0] TABLE_READ_COUNTER = 2'd3;

  // lookup flags
  localparam int FLAG_CORRECTED = 0;
  localparam int FLAG_UNCORRECTABLE = 1;
  localparam int FLAG_FORWARDED = 2;

  // lane bank addressing
  localparam int BANK_W = 2;
  localparam int ROW_W = 8;

  // lane write buffer, entries in each bank
  localparam int BANK_BUFFER_ENTRIES = REWRITE_PIPELINES + 1;
  localparam int PIPELINE_ID_W = 2;

  // Check bit k of a codeword half covers data bit j where CHECK_MASKS[k][j] is set. Column j of the
  // shortened Hsiao matrix is the j-th byte of weight three in increasing order.
  localparam logic [CHECK_W-1:0][HALF_DATA_W-1:0] CHECK_MASKS = {
    56'hfffff800000000,
    56'hfc0007fff00000,
    56'h83e007c00ffc00,
    56'h421e043c0f03f0,
    56'h2111c22388e38e,
    56'h10893112649a6d,
    56'h0844a88952555b,
    56'h04225844b12cb7
  };

endpackage
