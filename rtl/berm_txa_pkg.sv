// Berm-TXA package

package berm_txa_pkg;

  // model size
  localparam int TAPS = 3;
  localparam int TAP_IDX_W = 3;

  // block and buffers
  localparam int BLOCK_LEN = 512;
  localparam int ADDR_W = 9;
  localparam int RAM_ADDR_W = 8;

  // number formats
  localparam int SAMPLE_W = 16;
  localparam int SAMPLE_MAX = 32767;
  localparam int COEF_W = 24;
  localparam int COEF_FRAC = 20;
  localparam int PP_W = 20;
  localparam int CSUM_W = 27;
  localparam int MU_W = 4;
  localparam int SHIFT_W = 3;
  localparam int ACC_W = 64;

  // model evaluator
  localparam int CURVE_POINTS = 64;
  localparam int CORDIC_STAGES = 16;

  // capture
  // Five entries, because the registered tready counts the boundary
  // register's beat too, so a lead of four beats is never throttled.
  localparam int SKID_DEPTH = 5;
  localparam int ALIGN_LIMIT = 31;

  // scan chains
  localparam int PART_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 15;
  localparam int SCAN_CHAINS = 4 * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // control bus
  localparam int AXI_ADDR_W = 12;

endpackage
