// Data slice partition

module nfb_slice
  import nfb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bicm_valid,
  output logic                       bicm_ready,
  input  logic [CELL_BITS-1:0]       bicm_cell,
  input  logic [LANES-1:0]           req_lanes,
  input  logic                       req_first,
  output logic                       slice_ready,
  output logic [LANES-1:0]           cell_valid,
  output logic [IQ_BITS*LANES-1:0]   cell_iq,
  input  logic                       cfg_sel,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [15:0]                cfg_wdata,
  output logic [15:0]                cfg_rdata,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  output logic [SLICE_CHAINS-1:0]    scan_out
);

  logic                         core_rst_n;
  logic                         settle;
  logic [LANES-1:0]             request_lanes;
  logic                         request_first;
  logic                         config_select;
  logic                         config_write;
  logic [7:0]                   config_address;
  logic [15:0]                  config_data;
  logic                         head_valid;
  logic [CELL_BITS-1:0]         head_cell;
  logic                         head_pop;
  logic                         intake_empty;
  logic                         stored_valid;
  logic [CELL_BITS-1:0]         stored_cell;
  logic                         stored_ready;
  logic                         need_dummy;
  logic                         in_frame;
  logic                         dummy_inserted;
  logic                         frame_error;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0]             lane_zero;
  logic [CELL_BITS*LANES-1:0]   lane_cell;
  logic [9:0]                   ti_cells_shadow;
  logic [39:0]                  symbol_cells_shadow;
  logic [15:0]                  commit_block;
  logic                         commit_armed;
  logic                         commit_taken;
  logic [15:0]                  block_count;
  logic [9:0]                   active_ti_cells;
  logic                         first_block_done;
  logic                         underrun;
  logic                         short_symbol;
  logic [SAMPLE_BITS-1:0]       header_scale;
  logic [3*PLPS-1:0]            plp_mode;
  logic [SAMPLE_BITS*PLPS-1:0]  plp_scale;
  logic [16*PLPS-1:0]           plp_frame_cells;
  logic [16*PLPS-1:0]           plp_header;
  logic [LANES-1:0]             sample_valid;
  logic [IQ_BITS*LANES-1:0]     sample;
  logic                         traffic_seen;
  logic [15:0]                  mbist_read_data;
  logic                         mbist_window;
  logic                         bist_hold;
  logic                         bist_enable;
  logic                         bist_select;
  logic                         bist_write;
  logic                         bist_read;
  logic [BANK_ADDR_BITS-1:0]    bist_row;
  logic [1:0]                   bist_data;
  logic [2*BANKS-1:0]           bist_mask;
  logic                         bist_capture;
  logic [BANKS*BANK_DATA_BITS-1:0] bank_capture;

  // Synchronize the reset
  nfb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Register the request and configuration ports
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_lanes <= '0;
      request_first <= 1'b0;
      config_select <= 1'b0;
      config_write <= 1'b0;
    end else begin
      request_lanes <= req_lanes;
      request_first <= req_first;
      config_select <= cfg_sel;
      config_write <= cfg_write;
    end
  end

  // Mark the first edge after reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 1'b1;
    end else begin
      settle <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_addr;
    config_data <= cfg_wdata;
  end

  // Take BICM cells
  nfb_intake u_intake (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .settle     (settle),
    .hold       (mbist_window),
    .bicm_valid (bicm_valid),
    .bicm_cell  (bicm_cell),
    .bicm_ready (bicm_ready),
    .head_valid (head_valid),
    .head_cell  (head_cell),
    .head_pop   (head_pop),
    .empty      (intake_empty)
  );

  // Frame the cells
  nfb_packetizer u_packetizer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_cell       (head_cell),
    .head_pop        (head_pop),
    .intake_empty    (intake_empty),
    .plp_frame_cells (plp_frame_cells),
    .plp_header      (plp_header),
    .need_dummy      (need_dummy),
    .out_valid       (stored_valid),
    .out_cell        (stored_cell),
    .out_ready       (stored_ready),
    .in_frame        (in_frame),
    .dummy_inserted  (dummy_inserted),
    .frame_error     (frame_error)
  );

  // Interleave and queue the cells
  nfb_slice_mem u_slice_mem (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .in_valid            (stored_valid),
    .in_cell             (stored_cell),
    .in_ready            (stored_ready),
    .need_dummy          (need_dummy),
    .req_lanes           (request_lanes),
    .req_first           (request_first),
    .lane_valid          (lane_valid),
    .lane_zero           (lane_zero),
    .lane_cell           (lane_cell),
    .slice_ready         (slice_ready),
    .ti_cells_shadow     (ti_cells_shadow),
    .symbol_cells_shadow (symbol_cells_shadow),
    .commit_block        (commit_block),
    .commit_armed        (commit_armed),
    .commit_taken        (commit_taken),
    .block_count         (block_count),
    .active_ti_cells     (active_ti_cells),
    .first_block_done    (first_block_done),
    .underrun            (underrun),
    .short_symbol        (short_symbol),
    .bist_hold           (bist_hold),
    .bist_enable         (bist_enable),
    .bist_select         (bist_select),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_row            (bist_row),
    .bist_data           (bist_data),
    .bist_mask           (bist_mask),
    .bist_capture        (bist_capture),
    .capture             (bank_capture)
  );

  // Map the lanes
  nfb_mapper u_mapper (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lane_valid   (lane_valid),
    .lane_zero    (lane_zero),
    .lane_cell    (lane_cell),
    .plp_mode     (plp_mode),
    .plp_scale    (plp_scale),
    .header_scale (header_scale),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  // Register the cells for the port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_valid <= '0;
    end else begin
      cell_valid <= sample_valid;
    end
  end

  // Load a lane only around its valid samples, as the mapper gives zeros elsewhere
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sample_valid[l] || cell_valid[l] || settle) begin
        cell_iq[IQ_BITS*l +: IQ_BITS] <= sample[IQ_BITS*l +: IQ_BITS];
      end
    end
  end

  // Hold the registers
  nfb_slice_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .access              (config_select),
    .write               (config_write),
    .address             (config_address),
    .write_data          (config_data),
    .read_data           (cfg_rdata),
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
    .frame_error         (frame_error),
    .mbist_read_data     (mbist_read_data)
  );

  // Note traffic since reset, which refuses a memory test
  // A cell in the intake or a req_first in the input register counts at once, so a transfer that ended at
  // the edge before the start refuses it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      traffic_seen <= 1'b0;
    end else if (!intake_empty || request_first) begin
      traffic_seen <= 1'b1;
    end
  end

  // Test the banks
  nfb_mbist #(
    .MACROS     (BANKS),
    .WIDTH      (BANK_DATA_BITS),
    .QUAD_CELLS ('0),
    .BASE       (8'h20)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .register_write (config_select && config_write),
    .address        (config_address),
    .write_data     (config_data),
    .read_data      (mbist_read_data),
    .fresh          (!traffic_seen && intake_empty && !request_first),
    .window         (mbist_window),
    .hold           (bist_hold),
    .bist_enable    (bist_enable),
    .bist_select    (bist_select),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_row       (bist_row),
    .bist_data      (bist_data),
    .bist_mask      (bist_mask),
    .bist_capture   (bist_capture),
    .capture        (bank_capture)
  );

  // Leave the scan chains to layout
  assign scan_out = '0;

endmodule
