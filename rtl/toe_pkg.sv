// Hedonic-TOE field map

package toe_pkg;

  // Sizes
  localparam int CONN_W = 10;
  localparam int SEQ_W = 32;
  localparam int WINDOW_W = 20;
  localparam int SCALE_W = 4;
  localparam int COUNT_W = 8;
  localparam int HANDLE_W = 16;
  localparam int OPLEN_W = 16;
  localparam int MSS_W = 14;
  localparam int FENCE_PTR_W = 9;
  localparam int TID_W = 4;

  // Header record types, hdr_data[127:126]
  localparam logic [1:0] REC_RECEIVE = 2'd0;
  localparam logic [1:0] REC_CREDIT = 2'd1;
  localparam logic [1:0] REC_ORDERED = 2'd2;
  localparam logic [1:0] REC_CONFIG = 2'd3;

  // Common record fields
  localparam int REC_TYPE_HI = 127;
  localparam int REC_TYPE_LO = 126;
  localparam int REC_CONN_HI = 125;
  localparam int REC_CONN_LO = 116;

  // Receive header record
  localparam int RX_SEQ_HI = 115;
  localparam int RX_SEQ_LO = 84;
  localparam int RX_LEN_HI = 83;
  localparam int RX_LEN_LO = 68;
  localparam int RX_READ_REQ = 67;

  // Credit record
  localparam int CR_BYTES_HI = 115;
  localparam int CR_BYTES_LO = 96;

  // Ordered operation record
  localparam int OP_KIND_HI = 115;
  localparam int OP_KIND_LO = 114;
  localparam int OP_HANDLE_HI = 111;
  localparam int OP_HANDLE_LO = 96;
  localparam int OP_LEN_HI = 95;
  localparam int OP_LEN_LO = 80;

  // Ordered operation kinds
  localparam logic [1:0] OP_FENCED_SEND = 2'd0;
  localparam logic [1:0] OP_SEND = 2'd1;
  localparam logic [1:0] OP_TERMINATE = 2'd2;

  // Configuration record, address in the connection field
  localparam int CF_TARGET_HI = 115;
  localparam int CF_TARGET_LO = 114;
  localparam int CF_READ = 113;
  localparam int CF_DATA_HI = 95;
  localparam int CF_DATA_LO = 0;

  // Configuration targets
  localparam logic [1:0] CFG_GLOBAL = 2'd0;
  localparam logic [1:0] CFG_RECEIVE = 2'd1;
  localparam logic [1:0] CFG_TRANSMIT = 2'd2;

  // ACK descriptor kinds, ack_data[95:94]
  localparam logic [1:0] DESC_ACK = 2'd0;
  localparam logic [1:0] DESC_RELEASE = 2'd1;
  localparam logic [1:0] DESC_CONFIG = 2'd2;
  localparam logic [1:0] DESC_ERROR = 2'd3;

  // Descriptor fields
  localparam int DESC_KIND_HI = 95;
  localparam int DESC_KIND_LO = 94;
  localparam int DESC_CONN_HI = 93;
  localparam int DESC_CONN_LO = 84;
  localparam int ACK_NUMBER_HI = 83;
  localparam int ACK_NUMBER_LO = 52;
  localparam int ACK_WINDOW_HI = 51;
  localparam int ACK_WINDOW_LO = 36;
  localparam int ACK_DUPLICATE = 35;
  localparam int ACK_UPDATE = 34;
  localparam int REL_HANDLE_HI = 83;
  localparam int REL_HANDLE_LO = 68;
  localparam int REL_SEQ_HI = 67;
  localparam int REL_SEQ_LO = 36;
  localparam int REL_KIND_HI = 35;
  localparam int REL_KIND_LO = 34;
  localparam int CRSP_TARGET_HI = 83;
  localparam int CRSP_TARGET_LO = 82;
  localparam int CRSP_DATA_HI = 81;
  localparam int CRSP_DATA_LO = 0;
  localparam int ERR_CODE_HI = 83;
  localparam int ERR_CODE_LO = 80;
  localparam int ERR_TID_HI = 79;
  localparam int ERR_TID_LO = 76;

  // Error codes
  localparam logic [3:0] ERR_BUSY_TID = 4'd1;
  localparam logic [3:0] ERR_BAD_TID = 4'd2;
  localparam logic [3:0] ERR_CONN_ACTIVE = 4'd3;
  localparam logic [3:0] ERR_SHORT = 4'd4;
  localparam logic [3:0] ERR_LONG = 4'd5;
  localparam logic [3:0] ERR_NO_FIRST = 4'd6;
  localparam logic [3:0] ERR_BIST_DROP = 4'd7;

  // Receive-state word
  localparam int RS_RCV_NXT_HI = 63;
  localparam int RS_RCV_NXT_LO = 32;
  localparam int RS_WINDOW_HI = 31;
  localparam int RS_WINDOW_LO = 12;
  localparam int RS_SCALE_HI = 11;
  localparam int RS_SCALE_LO = 8;
  localparam logic [3:0] SCALE_MAX = 4'd14;
  localparam int RS_COUNT_HI = 7;
  localparam int RS_COUNT_LO = 0;

  // Transmit-state word, all zero after the initialization sweep
  localparam int TS_SND_NXT_HI = 31;
  localparam int TS_SND_NXT_LO = 0;
  localparam int TS_MARKER_HI = 40;
  localparam int TS_MARKER_LO = 32;
  localparam int TS_MSS_HI = 54;
  localparam int TS_MSS_LO = 41;
  localparam int TS_MARKER_EN = 55;
  localparam int TS_CRC_EN = 56;
  localparam int TS_DONE_HI = 64;
  localparam int TS_DONE_LO = 57;
  localparam int TS_HEAD_HI = 73;
  localparam int TS_HEAD_LO = 65;
  localparam int TS_TAIL_HI = 82;
  localparam int TS_TAIL_LO = 74;
  localparam int TS_HELD = 83;
  localparam int TS_ACTIVE = 84;

  // Configurable part of the transmit-state word, as written and read by configuration
  localparam int TS_CONFIG_W = 57;

  // Fence-queue entry
  localparam int FQ_CONN_HI = 9;
  localparam int FQ_CONN_LO = 0;
  localparam int FQ_HANDLE_HI = 25;
  localparam int FQ_HANDLE_LO = 10;
  localparam int FQ_KIND_HI = 27;
  localparam int FQ_KIND_LO = 26;
  localparam int FQ_COUNT_HI = 35;
  localparam int FQ_COUNT_LO = 28;
  localparam int FQ_NEXT_HI = 44;
  localparam int FQ_NEXT_LO = 36;
  localparam int FQ_LEN_HI = 60;
  localparam int FQ_LEN_LO = 45;

  // Read payload descriptor, pay_tuser
  localparam int PAY_TUSER_W = 140;
  localparam int PU_CONN_HI = 9;
  localparam int PU_CONN_LO = 0;
  localparam int PU_STAG_HI = 41;
  localparam int PU_STAG_LO = 10;
  localparam int PU_OFFSET_HI = 105;
  localparam int PU_OFFSET_LO = 42;
  localparam int PU_LENGTH_HI = 137;
  localparam int PU_LENGTH_LO = 106;
  localparam int PU_FIRST = 138;
  localparam int PU_NULL = 139;

  // Segment side band, seg_tuser
  localparam int SEG_TUSER_W = 59;
  localparam int SU_CONN_HI = 9;
  localparam int SU_CONN_LO = 0;
  localparam int SU_SEQ_HI = 41;
  localparam int SU_SEQ_LO = 10;
  localparam int SU_LENGTH_HI = 57;
  localparam int SU_LENGTH_LO = 42;
  localparam int SU_BAD = 58;

  // Global registers
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_VIOLATIONS = 10'h002;
  localparam logic [9:0] REG_SHORT = 10'h003;
  localparam logic [9:0] REG_FENCE_FREE = 10'h004;
  localparam logic [9:0] REG_SCRATCH = 10'h005;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h20E7_0001;

endpackage
