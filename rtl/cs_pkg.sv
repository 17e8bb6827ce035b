// Core-wide constants
package cs_pkg;

  // Lag units per engine
`ifdef CS_LAG_UNITS
  localparam int LAG_UNITS = `CS_LAG_UNITS;
`else
  localparam int LAG_UNITS = 2;
`endif

  // Cycles per sample slot and lag positions per slot
  localparam int SLOT_CYCLES = (32 + LAG_UNITS - 1) / LAG_UNITS;
  localparam int LAG_SLOTS = SLOT_CYCLES * LAG_UNITS;

  // Channels, lags and bins
  localparam int CHANNELS = 4;
  localparam int LAGS = 32;
  localparam int BINS = 128;

  // Sample store geometry
  localparam int BLOCK_SAMPLES = 256;
  localparam int STORE_ADDR_BITS = 8;

  // Accumulator word and pre-accumulator widths
  localparam int ACC_BITS = 32;
  localparam int PRODUCT_BITS = 17;
  localparam int PREACC_BITS = 25;
  localparam int SPILL_BITS = 20;

  // Engine dump read latency, input pin to output pin
  localparam int DUMP_LATENCY = 4;

  // Scan chains
  localparam int ENGINE_CHAINS = 8;
  localparam int TOP_CHAINS = 6;
  localparam int SCAN_CHAINS = CHANNELS * ENGINE_CHAINS + TOP_CHAINS;

endpackage
