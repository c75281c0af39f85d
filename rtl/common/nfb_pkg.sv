// Nitratine-FB shared parameters

package nfb_pkg;

  // carrier lanes per output beat (1 or 2; 3 and 4 need another bank plan)
  localparam int LANES = 2;

  // raster and slices
  localparam int RASTER_CARRIERS = 3408;
  localparam int SLICES = 4;
  localparam int SLICE_CARRIERS_MAX = 840;
  localparam int NOTCHES = 4;
  localparam int CARRIER_BITS = 12;

  // cells and samples
  localparam int CELL_BITS = 16;
  localparam int LABEL_BITS = 12;
  localparam int PLP_BITS = 3;
  localparam int PLPS = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int IQ_BITS = 2 * SAMPLE_BITS;

  // time interleaver block and banks
  localparam int TI_SYMBOLS = 4;
  localparam int TI_CELLS_MAX = TI_SYMBOLS * SLICE_CARRIERS_MAX;
  localparam int BANKS = 5;
  localparam int BANK_WORDS = 512;
  localparam int BANK_ADDR_BITS = 9;
  localparam int BANK_DATA_BITS = 32;
  localparam int TI_ROW_BASE = 0;
  localparam int FI_ROW_BASE_A = 336;
  localparam int FI_ROW_BASE_B = 420;

  // output path
  localparam int REQUEST_LATENCY = 11;
  localparam int OUTPUT_QUEUE_BEATS = 16;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 21;

endpackage
