// Time interleaver writer with the input cell shown only with its valid

module nfb_ti_write_masked
  import nfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [CELL_BITS-1:0]      in_cell,
  output logic                      in_ready,
  output logic                      need_dummy,
  input  logic [9:0]                ti_cells_shadow,
  input  logic [39:0]               symbol_cells_shadow,
  input  logic [15:0]               commit_block,
  input  logic                      commit_armed,
  output logic                      commit_taken,
  output logic [15:0]               block_count,
  output logic [9:0]                active_ti_cells,
  output logic                      first_block_done,
  input  logic                      read_busy,
  input  logic [11:0]               read_position,
  input  logic [11:0]               read_cleared,
  output logic                      block_complete,
  output logic [9:0]                block_cells,
  output logic [39:0]               block_symbol_cells,
  output logic [11:0]               block_modulus,
  output logic [11:0]               block_multiplier,
  output logic                      request_valid,
  output logic [BANKS-1:0]          request_bank,
  output logic [BANK_ADDR_BITS-1:0] request_row,
  output logic                      request_half,
  output logic [CELL_BITS-1:0]      request_cell,
  input  logic                      request_grant
);

  nfb_ti_write u_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .read_busy           (read_busy),
    .read_position       (read_position),
    .read_cleared        (read_cleared),
    .block_complete      (block_complete),
    .block_cells         (block_cells),
    .block_symbol_cells  (block_symbol_cells),
    .block_modulus       (block_modulus),
    .block_multiplier    (block_multiplier),
    .request_valid       (request_valid),
    .request_bank        (request_bank),
    .request_row         (request_row),
    .request_half        (request_half),
    .request_cell        (request_cell),
    .request_grant       (request_grant)
  );

endmodule
