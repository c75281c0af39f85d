// Partition registers, release 1.2: the unit as it is

module nfb_slice_regs_mission
  import nfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         access,
  input  logic                         write,
  input  logic [7:0]                   address,
  input  logic [15:0]                  write_data,
  output logic [15:0]                  read_data,
  output logic [9:0]                   ti_cells_shadow,
  output logic [39:0]                  symbol_cells_shadow,
  output logic [15:0]                  commit_block,
  output logic                         commit_armed,
  input  logic                         commit_taken,
  output logic [SAMPLE_BITS-1:0]       header_scale,
  output logic [3*PLPS-1:0]            plp_mode,
  output logic [SAMPLE_BITS*PLPS-1:0]  plp_scale,
  output logic [16*PLPS-1:0]           plp_frame_cells,
  output logic [16*PLPS-1:0]           plp_header,
  input  logic                         in_frame,
  input  logic                         slice_ready,
  input  logic                         first_block_done,
  input  logic [15:0]                  block_count,
  input  logic [9:0]                   active_ti_cells,
  input  logic                         dummy_inserted,
  input  logic                         underrun,
  input  logic                         short_symbol,
  input  logic                         frame_error
);

  nfb_slice_regs u_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .access              (access),
    .write               (write),
    .address             (address),
    .write_data          (write_data),
    .read_data           (read_data),
    .ti_cells_shadow     (ti_cells_shadow),
    .symbol_cells_shadow (symbol_cells_shadow),
    .commit_block        (commit_block),
    .commit_armed        (commit_armed),
    .commit_taken        (commit_taken),
    .header_scale        (header_scale),
    .plp_mode            (plp_mode),
    .plp_scale           (plp_scale),
    .plp_frame_cells     (plp_frame_cells),
    .plp_header          (plp_header),
    .in_frame            (in_frame),
    .slice_ready         (slice_ready),
    .first_block_done    (first_block_done),
    .block_count         (block_count),
    .active_ti_cells     (active_ti_cells),
    .dummy_inserted      (dummy_inserted),
    .underrun            (underrun),
    .short_symbol        (short_symbol),
    .frame_error         (frame_error)
  );

endmodule
