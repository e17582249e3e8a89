// Shared sizes, scan chain counts and credit pools of the compressor.
package fbc_pkg;

  // SIZING
  localparam int ROWS = 8;

  // SCAN CHAINS
  localparam int SLICE_CHAINS = 12;
  localparam int ENC_CHAINS = 16;
  localparam int TOP_CHAINS = 24;
  localparam int RING_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS + ENC_CHAINS + TOP_CHAINS + RING_CHAINS;

  // CREDITS
  localparam int RING_BEATS = 32;     // bitstream buffer beats per slice
  localparam int SLICE_DESCS = 8;     // tile descriptors per slice
  localparam int RET_CREDITS = 4;     // return beats per slice
  localparam int ENC_IN_CREDITS = 16; // encoder input beats
  localparam int WB_CREDITS = 4;      // encoder write beats

endpackage
