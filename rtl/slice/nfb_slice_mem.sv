// Slice memory side: interleavers, banks and lane queue

module nfb_slice_mem
  import nfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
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
  output logic                   short_symbol,
  input  logic                   bist_hold,
  input  logic                   bist_enable,
  input  logic                   bist_select,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [BANK_ADDR_BITS-1:0] bist_row,
  input  logic [1:0]             bist_data,
  input  logic [2*BANKS-1:0]     bist_mask,
  input  logic                   bist_capture,
  output logic [BANKS*BANK_DATA_BITS-1:0] capture
);

  logic                            read_busy;
  logic [11:0]                     read_position;
  logic [11:0]                     read_cleared;
  logic                            block_complete;
  logic [9:0]                      block_cells;
  logic [39:0]                     block_symbol_cells;
  logic [11:0]                     block_modulus;
  logic [11:0]                     block_multiplier;
  logic                            symbol_valid;
  logic [9:0]                      symbol_cells;
  logic                            symbol_take;
  logic                            cell_valid;
  logic [CELL_BITS-1:0]            cell_data;
  logic                            cell_take;
  logic [1:0]                      half_free;
  logic                            write_start;
  logic                            write_half;
  logic                            write_done;
  logic [9:0]                      write_cells;
  logic                            prefetch_valid;
  logic [BANKS-1:0]                prefetch_bank;
  logic [BANK_ADDR_BITS-1:0]       prefetch_row;
  logic                            prefetch_grant;
  logic                            read_valid;
  logic [BANKS-1:0]                read_bank;
  logic [BANK_ADDR_BITS-1:0]       read_row;
  logic                            read_grant;
  logic                            write_valid;
  logic [BANKS-1:0]                write_bank;
  logic [BANK_ADDR_BITS-1:0]       write_row;
  logic                            write_cell_half;
  logic [CELL_BITS-1:0]            write_cell;
  logic                            write_grant;
  logic                            scatter_valid;
  logic [BANKS-1:0]                scatter_bank;
  logic [BANK_ADDR_BITS-1:0]       scatter_row;
  logic                            scatter_half;
  logic [CELL_BITS-1:0]            scatter_cell;
  logic [BANKS-1:0]                scatter_busy;

  // Write the time interleaver in place
  nfb_ti_write u_ti_write (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_cell             (in_cell),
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
    .read_busy           (read_busy),
    .read_position       (read_position),
    .read_cleared        (read_cleared),
    .block_complete      (block_complete),
    .block_cells         (block_cells),
    .block_symbol_cells  (block_symbol_cells),
    .block_modulus       (block_modulus),
    .block_multiplier    (block_multiplier),
    .request_valid       (write_valid),
    .request_bank        (write_bank),
    .request_row         (write_row),
    .request_half        (write_cell_half),
    .request_cell        (write_cell),
    .request_grant       (write_grant)
  );

  // Read each complete block ahead of the next block's writes
  nfb_ti_read u_ti_read (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (block_complete),
    .start_cells        (block_cells),
    .start_symbol_cells (block_symbol_cells),
    .start_modulus      (block_modulus),
    .start_multiplier   (block_multiplier),
    .busy               (read_busy),
    .position           (read_position),
    .cleared            (read_cleared),
    .request_valid      (read_valid),
    .request_bank       (read_bank),
    .request_row        (read_row),
    .request_grant      (read_grant),
    .capture            (capture),
    .symbol_valid       (symbol_valid),
    .symbol_cells       (symbol_cells),
    .symbol_take        (symbol_take),
    .cell_valid         (cell_valid),
    .cell_data          (cell_data),
    .cell_take          (cell_take)
  );

  // Scatter each symbol into the write half
  nfb_fi_write u_fi_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .symbol_valid  (symbol_valid),
    .symbol_cells  (symbol_cells),
    .symbol_take   (symbol_take),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_take     (cell_take),
    .half_free     (half_free),
    .write_start   (write_start),
    .write_half    (write_half),
    .write_done    (write_done),
    .write_cells   (write_cells),
    .request_valid (scatter_valid),
    .request_bank  (scatter_bank),
    .request_row   (scatter_row),
    .request_half  (scatter_half),
    .request_cell  (scatter_cell),
    .bank_busy     (scatter_busy)
  );

  // Share the five banks
  nfb_bank_ctrl u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .prefetch_valid (prefetch_valid),
    .prefetch_bank  (prefetch_bank),
    .prefetch_row   (prefetch_row),
    .prefetch_grant (prefetch_grant),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_grant     (read_grant),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_half     (write_cell_half),
    .write_cell     (write_cell),
    .write_grant    (write_grant),
    .scatter_valid  (scatter_valid),
    .scatter_bank   (scatter_bank),
    .scatter_row    (scatter_row),
    .scatter_half   (scatter_half),
    .scatter_cell   (scatter_cell),
    .scatter_busy   (scatter_busy),
    .capture        (capture),
    .bist_hold      (bist_hold),
    .bist_enable    (bist_enable),
    .bist_select    (bist_select),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_row       (bist_row),
    .bist_data      (bist_data),
    .bist_mask      (bist_mask),
    .bist_capture   (bist_capture)
  );

  // Prefetch the read half and serve the lanes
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
