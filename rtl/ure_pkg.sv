package ure_pkg;

  // partition to top descriptor, one per frag_data word
  localparam int DESC_PORT_LSB          = 0;   // [1:0] local port
  localparam int DESC_INDEX_LSB         = 2;   // [9:2] Port-ID index in the port's window
  localparam int DESC_LANES_LSB         = 10;  // [13:10] valid lanes of frag_data
  localparam int DESC_OFFSET_LSB        = 14;  // [27:14] frame offset of the first valid byte
  localparam int DESC_FRAME_START       = 28;
  localparam int DESC_FRAME_END         = 29;
  localparam int DESC_FRAG_START        = 30;
  localparam int DESC_FRAG_END          = 31;
  localparam int DESC_SEQ_LSB           = 32;  // [47:32] R-TAG sequence
  localparam int DESC_SEQ_VALID         = 48;
  localparam int DESC_UNTAGGED          = 49;
  localparam int DESC_FCS_GOOD          = 50;
  localparam int DESC_FAULT             = 51;
  localparam int DESC_ERROR             = 52;
  localparam int DESC_PARTNER_CRC_LSB   = 53;  // [84:53] partner leg's saved context CRC
  localparam int DESC_PARTNER_COUNT_LSB = 85;  // [98:85] partner leg's saved byte count
  localparam int DESC_PARTNER_VALID     = 99;
  localparam int DESC_WIDTH             = 100;

  localparam int PORTS           = 16;
  localparam int PAIRS           = 8;
  localparam int PARTITIONS      = 4;
  localparam int PORTS_PER_PART  = 4;
  localparam int STREAM_INDEXES  = 256;
  localparam int HISTORY_LENGTH  = 16;
  localparam int MAX_FRAME_BYTES = 16384;

  localparam logic [15:0] RTAG_ETHERTYPE = 16'hF1C1;
  localparam logic [15:0] VLAN_ETHERTYPE = 16'h8100;
  localparam logic [39:0] GEM_HEADER_XOR = 40'hB6AB31E055;
  localparam logic [31:0] CRC32_RESIDUE  = 32'hDEBB20E3;

endpackage
