// Writer, read stream, frequency interleaver and banks, wired as in the slice memory

module nfb_slice_mem_box
  import nfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            in_valid,
  input  logic [15:0]                     in_cell,
  output logic                            in_ready,
  output logic                            need_dummy,
  input  logic [9:0]                      ti_cells_shadow,
  input  logic [39:0]                     symbol_cells_shadow,
  input  logic [15:0]                     commit_block,
  input  logic                            commit_armed,
  output logic                            commit_taken,
  output logic [15:0]                     block_count,
  output logic [9:0]                      active_ti_cells,
  output logic                            first_block_done,
  input  logic [1:0]                      half_free,
  output logic                            write_start,
  output logic                            write_half,
  output logic                            write_done,
  output logic [9:0]                      write_cells,
  input  logic                            prefetch_valid,
  input  logic [BANKS-1:0]                prefetch_bank,
  input  logic [BANK_ADDR_BITS-1:0]       prefetch_row,
  output logic                            prefetch_grant,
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
    .cell_data               (cell_data),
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
    .cell_data          (cell_data),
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
    .capture        (capture)
  );


endmodule
