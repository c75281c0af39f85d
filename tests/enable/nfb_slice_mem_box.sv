// Box for the writer, read stream, frequency interleaver and banks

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

endmodule
