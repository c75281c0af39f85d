// Slice memory with its interleavers and banks in one box

module nfb_slice_mem
  import nfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [15:0]            in_cell,
  output logic                   in_ready,
  output logic                   need_dummy,
  input  logic [LANES-1:0]       req_lanes,
  input  logic                   req_first,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_zero,
  output logic [16*LANES-1:0]    lane_cell,
  output logic                   slice_ready,
  input  logic [9:0]             ti_cells_shadow,
  input  logic [39:0]            symbol_cells_shadow,
  input  logic [15:0]            commit_block,
  input  logic                   commit_armed,
  output logic                   commit_taken,
  output logic [15:0]            block_count,
  output logic [9:0]             active_ti_cells,
  output logic                   first_block_done,
  output logic                   underrun,
  output logic                   short_symbol
);

  logic [1:0]                      half_free;
  logic                            write_start;
  logic                            write_half;
  logic                            write_done;
  logic [9:0]                      write_cells;
  logic                            prefetch_valid;
  logic [BANKS-1:0]                prefetch_bank;
  logic [BANK_ADDR_BITS-1:0]       prefetch_row;
  logic                            prefetch_grant;
  logic [BANKS*BANK_DATA_BITS-1:0] capture;

  // Hand the box the input cell only with in_valid
  // The writer reads in_cell only under in_valid, so the box may see any cell between valids.
  nfb_slice_mem_box u_box (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_cell             (in_valid ? in_cell : '0),
    .in_ready            (in_ready),
    .need_dummy          (need_dummy),
    .ti_cells_shadow     (ti_cells_shadow),
    .symbol_cells_shadow (symbol_cells_shadow),
    .commit_block        (commit_block),
    .commit_armed        (commit_armed),
    .commit_taken        (commit_taken),
    .block_count         (block_count),
    .active_ti_cells     (active_ti_cells),
    .first_block_done    (first_block_done),
    .half_free           (half_free),
    .write_start         (write_start),
    .write_half          (write_half),
    .write_done          (write_done),
    .write_cells         (write_cells),
    .prefetch_valid      (prefetch_valid),
    .prefetch_bank       (prefetch_bank),
    .prefetch_row        (prefetch_row),
    .prefetch_grant      (prefetch_grant),
    .capture             (capture)
  );

  // Keep the lane queue as logic
  // Its lane_valid is held low in reset, which a box would not show to the mapper lanes.
  nfb_lane_queue u_lane_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_lanes     (req_lanes),
    .req_first     (req_first),
    .lane_valid    (lane_valid),
    .lane_zero     (lane_zero),
    .lane_cell     (lane_cell),
    .slice_ready   (slice_ready),
    .underrun      (underrun),
    .short_symbol  (short_symbol),
    .write_start   (write_start),
    .write_half    (write_half),
    .write_done    (write_done),
    .write_cells   (write_cells),
    .half_free     (half_free),
    .request_valid (prefetch_valid),
    .request_bank  (prefetch_bank),
    .request_row   (prefetch_row),
    .request_grant (prefetch_grant),
    .capture       (capture)
  );

endmodule
