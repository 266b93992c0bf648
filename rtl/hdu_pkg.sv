// Masbate-HDU shared definitions
package hdu_pkg;

  // Port widths
  localparam int CORES = 32;
  localparam int TILES = 8;
  localparam int CORES_PER_TILE = 4;
  localparam int PORTS = 3;
  localparam int BEAT_BITS = 128;
  localparam int WRITEBACK_BITS = 72;
  localparam int REQUEST_BITS = 344;
  localparam int RESPONSE_BITS = 74;
  localparam int ARGS_BITS = 320;
  localparam int HELPER_BITS = 14;
  localparam int THREAD_BITS = 8;
  localparam int RESULT_BITS = 64;

  // Tags
  localparam int SLOT_BITS = 5;
  localparam int GENERATION_BITS = 2;
  localparam int TILE_TAG_BITS = SLOT_BITS + GENERATION_BITS;
  localparam int TAG_BITS = 3 + TILE_TAG_BITS;

  // Routing table
  localparam int ROUTES = 16;
  localparam int ROUTE_ENTRY_BITS = 1 + 2 + HELPER_BITS;

  // Configuration
  localparam int TIMEOUT_BITS = 16;
  localparam int WEIGHT_BITS = 4;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_RESET = 16'h1000;

  // Scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // Return values
  localparam logic [RESULT_BITS-1:0] RETVAL_EINVAL = 64'hFFFF_FFFF_FFFF_FFEA;
  localparam logic [RESULT_BITS-1:0] RETVAL_ENOSYS = 64'hFFFF_FFFF_FFFF_FFDA;
  localparam logic [RESULT_BITS-1:0] RETVAL_ETIMEDOUT = 64'hFFFF_FFFF_FFFF_FF92;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDRESS_WEIGHT0 = 12'h010;
  localparam logic [11:0] ADDRESS_COUNT_TIMEOUT = 12'h020;
  localparam logic [11:0] ADDRESS_COUNT_LATE = 12'h024;
  localparam logic [11:0] ADDRESS_COUNT_STRAY = 12'h028;
  localparam logic [11:0] ADDRESS_HELD = 12'h02C;
  localparam logic [11:0] ADDRESS_ROUTE0 = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4844_5502;

endpackage
