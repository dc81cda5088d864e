// Sizes shared by every Bayard-BRE unit.
package bre_pkg;

  // SIZING
  localparam int N = 4;                      // neighbors per slice, 3 to 5
  localparam int SLICES = 4;
  localparam int PORTS = 4;
  localparam int NEIGHBORS = SLICES * N;
  localparam int W = $clog2(NEIGHBORS);      // global neighbor number

  // FORMATS
  localparam int BITS = 256;
  localparam int SET_W = 7;
  localparam int HANDLE_W = 25;
  localparam int DESC_W = HANDLE_W + SET_W + BITS;   // 288
  localparam int COPY_W = W + DESC_W;

  // BUFFER DEPTHS
  localparam int RX_DEPTH = 4;
  localparam int QUEUE_DEPTH = 6;
  localparam int BUILDER_DEPTH = 4;
  localparam int COUNT_W = 3;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + 5;

  // APB MAP
  localparam logic [11:0] ADDR_MASK0 = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_CONFIG = 12'h028;

endpackage
