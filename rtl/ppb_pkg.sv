package ppb_pkg;

  // sizing
  localparam int CONTEXTS_DEFAULT = 256;
  localparam int SLICES = 4;
  localparam int FLOWS = 128;

  // port widths
  localparam int HDR_W = 256;
  localparam int KEY_W = 160;
  localparam int FLOW_W = 7;
  localparam int LEN_W = 14;
  localparam int OFF_W = 5;
  localparam int ACTION_W = 64;
  localparam int PORT_W = 4;
  localparam int SLOT_W = 8;
  localparam int TAG_W = 10;
  localparam int SEARCH_TAG_W = 18;
  localparam int RING_W = 48;

  // scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_W = SLICES * SLICE_CHAINS + TOP_CHAINS + 1;

  // dispatch to slice output, in cycles
  localparam int SLICE_LATENCY = 7;

  // search engine contract
  localparam int CREDITS = 8;
  localparam int CREDIT_START = 16;
  localparam int QUIET_CYCLES = 1024;

  // action word fields
  localparam int ACT_MAC_LSB = 0;
  localparam int ACT_MAC_W = 42;
  localparam int ACT_PORT_LSB = 42;
  localparam int ACT_VLAN_LSB = 46;
  localparam int ACT_VLAN_W = 12;
  localparam int ACT_DSCP_LSB = 58;
  localparam int ACT_DSCP_W = 6;

endpackage
