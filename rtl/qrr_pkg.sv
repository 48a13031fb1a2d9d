// Yonne-QRR widths and field layouts
package qrr_pkg;

  // Sizes
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int CONN_BITS = 10;
  localparam int SEQ_BITS = 16;
  localparam int PN_BITS = 60;
  localparam int HLEN_BITS = 5;
  localparam int TAG_BITS = 4;
  localparam int DCID_BYTES = 20;
  localparam int DCID_BITS = 8 * DCID_BYTES;
  localparam int DCID_LEN_BITS = 5;
  localparam int KEY_BITS = 128;

  // Mask engine speed, reported in the capability register
  localparam int AES_CYCLES_PER_ROUND = 1;

  // Stream sideband widths
  localparam int INGRESS_USER_BITS = 1 + SEQ_BITS + CONN_BITS + HLEN_BITS;
  localparam int EGRESS_USER_BITS = SEQ_BITS + 1;
  localparam int SEAL_REQ_USER_BITS = CONN_BITS + PN_BITS + HLEN_BITS + TAG_BITS;
  localparam int SEAL_RSP_USER_BITS = TAG_BITS;
  localparam int ACK_USER_BITS = CONN_BITS;

  // Ingress tuser fields
  localparam int IU_SOP = 0;
  localparam int IU_SEQ_LSB = 1;
  localparam int IU_CONN_LSB = IU_SEQ_LSB + SEQ_BITS;
  localparam int IU_HLEN_LSB = IU_CONN_LSB + CONN_BITS;

  // Egress tuser fields
  localparam int EU_SEQ_LSB = 0;
  localparam int EU_DROP = SEQ_BITS;

  // Seal request tuser fields
  localparam int SU_CONN_LSB = 0;
  localparam int SU_PN_LSB = SU_CONN_LSB + CONN_BITS;
  localparam int SU_HLEN_LSB = SU_PN_LSB + PN_BITS;
  localparam int SU_TAG_LSB = SU_HLEN_LSB + HLEN_BITS;

  // Table register commands
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_INIT = 2'd2;

  // Scan chains at each level
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TABLE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TABLE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
