// Nitratine-FB frame builder top level

module nfb_top
  import nfb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic [SLICES-1:0]          bicm_valid,
  output logic [SLICES-1:0]          bicm_ready,
  input  logic [CELL_BITS*SLICES-1:0] bicm_cell,
  input  logic                       bicm_l1_valid,
  output logic                       bicm_l1_ready,
  input  logic [CELL_BITS-1:0]       bicm_l1_cell,
  output logic                       ifft_valid,
  input  logic                       ifft_ready,
  output logic [IQ_BITS*LANES-1:0]   ifft_iq,
  output logic                       ifft_first,
  output logic                       ifft_preamble,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [11:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out
);

  localparam int SLICE_SCAN = SLICE_CHAINS * SLICES;

  logic                              core_rst_n;
  logic                              port_rst_n;
  logic                              answer_rst_n;
  logic                              access_start;
  logic                              access_write;
  logic [11:0]                       access_addr;
  logic [31:0]                       access_wdata;
  logic                              access_done;
  logic [31:0]                       access_rdata;
  logic [SLICES-1:0]                 cfg_sel;
  logic                              cfg_write;
  logic [7:0]                        cfg_addr;
  logic [15:0]                       cfg_wdata;
  logic [16*SLICES-1:0]              cfg_rdata;
  logic                              map_req;
  logic                              map_write;
  logic [9:0]                        map_addr;
  logic [31:0]                       map_wdata;
  logic                              map_ack;
  logic [31:0]                       map_rdata;
  logic                              run;
  logic [9:0]                        frame_quads;
  logic [15:0]                       commit_block;
  logic                              commit_armed;
  logic                              commit_take;
  logic [CARRIER_BITS*SLICES-1:0]    slice_start;
  logic [CARRIER_BITS*SLICES-1:0]    slice_end;
  logic [SLICES-1:0]                 slice_enable;
  logic [CARRIER_BITS*NOTCHES-1:0]   notch_start;
  logic [CARRIER_BITS*NOTCHES-1:0]   notch_end;
  logic [NOTCHES-1:0]                notch_enable;
  logic [SAMPLE_BITS-1:0]            pilot_scale_sp;
  logic [SAMPLE_BITS-1:0]            pilot_scale_cp;
  logic [SAMPLE_BITS-1:0]            pilot_scale_pre;
  logic [SAMPLE_BITS-1:0]            l1_scale;
  logic [2:0]                        l1_mode;
  logic [8:0]                        l1_columns;
  logic [11:0]                       l1_offset;
  logic                              preamble_active;
  logic [31:0]                       symbol_count;
  logic [31:0]                       out_stalls;
  logic                              out_stall;
  logic                              map_restart;
  logic                              map_consume;
  logic                              map_written;
  logic [63:0]                       map_word;
  logic                              map_word_valid;
  logic                              l1_complete;
  logic                              l1_primed;
  logic                              l1_start;
  logic                              l1_done;
  logic [LANES-1:0]                  l1_take;
  logic [IQ_BITS*LANES-1:0]          l1_iq;
  logic                              l1_hold;
  logic                              l1_edge_valid;
  logic                              l1_edge_ready;
  logic [CELL_BITS-1:0]              l1_edge_cell;
  logic                              l1_valid;
  logic                              l1_ready;
  logic [CELL_BITS-1:0]              l1_cell;
  logic [SLICES-1:0]                 edge_valid;
  logic [SLICES-1:0]                 edge_ready;
  logic [CELL_BITS*SLICES-1:0]       edge_cell;
  logic [SLICES-1:0]                 slice_valid;
  logic [SLICES-1:0]                 slice_ready_in;
  logic [CELL_BITS*SLICES-1:0]       slice_cell;
  logic [SLICES-1:0]                 slice_ready;
  logic [SLICES-1:0]                 slice_ready_seen;
  logic [SLICES*LANES-1:0]           req_lanes;
  logic [SLICES-1:0]                 req_first;
  logic [SLICES*LANES-1:0]           cell_valid_unused;
  logic [IQ_BITS*LANES*SLICES-1:0]   slice_iq;
  logic                              beat_valid;
  logic                              beat_first;
  logic                              beat_preamble;
  logic [3*LANES-1:0]                lane_owner;
  logic [LANES-1:0]                  lane_sign;
  logic                              merged_valid;
  logic                              merged_first;
  logic                              merged_preamble;
  logic [IQ_BITS*LANES-1:0]          merged_iq;
  logic                              credit_return;
  logic [TOP_CHAINS-1:SLICE_SCAN]    scan_in_unused;
  logic                              l1_transfer;
  logic                              mbist_write;
  logic                              mbist_fresh;
  logic                              mbist_window;
  logic [15:0]                       mbist_read_data;
  logic                              bist_hold;
  logic                              bist_enable;
  logic                              bist_select;
  logic                              bist_write;
  logic                              bist_read;
  logic [8:0]                        bist_row;
  logic [1:0]                        bist_data;
  logic [11:0]                       bist_mask;
  logic                              bist_capture;
  logic [63:0]                       map_capture;
  logic [127:0]                      l1_capture;

  // Synchronize the resets
  // The partitions synchronize rst_n themselves, so they get it straight from the pin.
  nfb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  nfb_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  // The register port's answer clears with either reset
  nfb_reset_sync u_answer_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (rst_n & reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (answer_rst_n)
  );

  // Register port and register file
  nfb_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .answer_rst_n (answer_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  nfb_top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .map_req         (map_req),
    .map_write       (map_write),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_ack         (map_ack),
    .map_rdata       (map_rdata),
    .run             (run),
    .frame_quads     (frame_quads),
    .commit_block    (commit_block),
    .commit_armed    (commit_armed),
    .commit_take     (commit_take),
    .slice_start     (slice_start),
    .slice_end       (slice_end),
    .slice_enable    (slice_enable),
    .notch_start     (notch_start),
    .notch_end       (notch_end),
    .notch_enable    (notch_enable),
    .pilot_scale_sp  (pilot_scale_sp),
    .pilot_scale_cp  (pilot_scale_cp),
    .pilot_scale_pre (pilot_scale_pre),
    .l1_scale        (l1_scale),
    .l1_mode         (l1_mode),
    .l1_columns      (l1_columns),
    .l1_offset       (l1_offset),
    .preamble_active (preamble_active),
    .l1_complete     (l1_complete),
    .slice_ready     (slice_ready_seen),
    .symbol_count    (symbol_count),
    .out_stalls      (out_stalls),
    .out_stall       (out_stall),
    .l1_take         (l1_transfer),
    .mbist_write     (mbist_write),
    .mbist_fresh     (mbist_fresh),
    .mbist_window    (mbist_window),
    .mbist_read_data (mbist_read_data)
  );

  // Test the pilot map and the L1 buffers
  // Macro 0 is the pilot map with two 32-bit cells a word, macros 1 and 2 the L1 buffers with four.
  assign l1_transfer = bicm_l1_valid && bicm_l1_ready;

  nfb_mbist #(
    .MACROS     (3),
    .WIDTH      (64),
    .QUAD_CELLS (3'b110),
    .BASE       (8'h40)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .register_write (mbist_write),
    .address        (access_addr[7:0]),
    .write_data     (access_wdata[15:0]),
    .read_data      (mbist_read_data),
    .fresh          (mbist_fresh),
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
    .capture        ({l1_capture, map_capture})
  );

  // Pass each BICM stream through a skid register at the pins and another in front of its partition
  for (genvar s = 0; s < SLICES; s++) begin : g_stream
    nfb_bicm_skid u_edge_skid (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (bicm_valid[s]),
      .in_ready  (bicm_ready[s]),
      .in_cell   (bicm_cell[CELL_BITS*s +: CELL_BITS]),
      .out_valid (edge_valid[s]),
      .out_ready (edge_ready[s]),
      .out_cell  (edge_cell[CELL_BITS*s +: CELL_BITS]),
      .hold      (1'b0)
    );

    nfb_bicm_skid u_slice_skid (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (edge_valid[s]),
      .in_ready  (edge_ready[s]),
      .in_cell   (edge_cell[CELL_BITS*s +: CELL_BITS]),
      .out_valid (slice_valid[s]),
      .out_ready (slice_ready_in[s]),
      .out_cell  (slice_cell[CELL_BITS*s +: CELL_BITS]),
      .hold      (1'b0)
    );
  end

  nfb_bicm_skid u_l1_edge_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (bicm_l1_valid),
    .in_ready  (bicm_l1_ready),
    .in_cell   (bicm_l1_cell),
    .out_valid (l1_edge_valid),
    .out_ready (l1_edge_ready),
    .out_cell  (l1_edge_cell),
    .hold      (l1_hold || mbist_window)
  );

  nfb_bicm_skid u_l1_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (l1_edge_valid),
    .in_ready  (l1_edge_ready),
    .in_cell   (l1_edge_cell),
    .out_valid (l1_valid),
    .out_ready (l1_ready),
    .out_cell  (l1_cell),
    .hold      (1'b0)
  );

  // Partitions
  nfb_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bicm_valid  (slice_valid[0]),
    .bicm_ready  (slice_ready_in[0]),
    .bicm_cell   (slice_cell[CELL_BITS*0 +: CELL_BITS]),
    .req_lanes   (req_lanes[LANES*0 +: LANES]),
    .req_first   (req_first[0]),
    .slice_ready (slice_ready[0]),
    .cell_valid  (cell_valid_unused[LANES*0 +: LANES]),
    .cell_iq     (slice_iq[IQ_BITS*LANES*0 +: IQ_BITS*LANES]),
    .cfg_sel     (cfg_sel[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[16*0 +: 16]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out    (scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS])
  );

  nfb_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bicm_valid  (slice_valid[1]),
    .bicm_ready  (slice_ready_in[1]),
    .bicm_cell   (slice_cell[CELL_BITS*1 +: CELL_BITS]),
    .req_lanes   (req_lanes[LANES*1 +: LANES]),
    .req_first   (req_first[1]),
    .slice_ready (slice_ready[1]),
    .cell_valid  (cell_valid_unused[LANES*1 +: LANES]),
    .cell_iq     (slice_iq[IQ_BITS*LANES*1 +: IQ_BITS*LANES]),
    .cfg_sel     (cfg_sel[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[16*1 +: 16]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out    (scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS])
  );

  nfb_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bicm_valid  (slice_valid[2]),
    .bicm_ready  (slice_ready_in[2]),
    .bicm_cell   (slice_cell[CELL_BITS*2 +: CELL_BITS]),
    .req_lanes   (req_lanes[LANES*2 +: LANES]),
    .req_first   (req_first[2]),
    .slice_ready (slice_ready[2]),
    .cell_valid  (cell_valid_unused[LANES*2 +: LANES]),
    .cell_iq     (slice_iq[IQ_BITS*LANES*2 +: IQ_BITS*LANES]),
    .cfg_sel     (cfg_sel[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[16*2 +: 16]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out    (scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS])
  );

  nfb_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bicm_valid  (slice_valid[3]),
    .bicm_ready  (slice_ready_in[3]),
    .bicm_cell   (slice_cell[CELL_BITS*3 +: CELL_BITS]),
    .req_lanes   (req_lanes[LANES*3 +: LANES]),
    .req_first   (req_first[3]),
    .slice_ready (slice_ready[3]),
    .cell_valid  (cell_valid_unused[LANES*3 +: LANES]),
    .cell_iq     (slice_iq[IQ_BITS*LANES*3 +: IQ_BITS*LANES]),
    .cfg_sel     (cfg_sel[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[16*3 +: 16]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out    (scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS])
  );

  // Carrier scheduler and pilot map
  nfb_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run              (run),
    .frame_quads      (frame_quads),
    .slice_start      (slice_start),
    .slice_end        (slice_end),
    .slice_enable     (slice_enable),
    .notch_start      (notch_start),
    .notch_end        (notch_end),
    .notch_enable     (notch_enable),
    .commit_block     (commit_block),
    .commit_armed     (commit_armed),
    .commit_take      (commit_take),
    .preamble_active  (preamble_active),
    .symbol_count     (symbol_count),
    .map_restart      (map_restart),
    .map_consume      (map_consume),
    .map_written      (map_written),
    .map_word         (map_word),
    .map_word_valid   (map_word_valid),
    .l1_complete      (l1_complete),
    .l1_primed        (l1_primed),
    .l1_start         (l1_start),
    .l1_done          (l1_done),
    .l1_take          (l1_take),
    .slice_ready      (slice_ready),
    .slice_ready_seen (slice_ready_seen),
    .req_lanes        (req_lanes),
    .req_first        (req_first),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_preamble    (beat_preamble),
    .lane_owner       (lane_owner),
    .lane_sign        (lane_sign),
    .credit_return    (credit_return)
  );

  nfb_pilot_map u_pilot_map (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .restart      (map_restart),
    .consume      (map_consume),
    .word         (map_word),
    .word_valid   (map_word_valid),
    .map_req      (map_req),
    .map_write    (map_write),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_ack      (map_ack),
    .map_rdata    (map_rdata),
    .map_written  (map_written),
    .scan_mode    (scan_mode),
    .bist_hold    (bist_hold),
    .bist_enable  (bist_enable),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_row     (bist_row),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask[3:0]),
    .bist_capture (bist_capture),
    .capture      (map_capture)
  );

  // Preamble builder
  nfb_preamble u_preamble (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_valid   (bicm_l1_valid),
    .port_ready   (bicm_l1_ready),
    .port_first   (bicm_l1_cell[CELL_BITS-1]),
    .port_hold    (l1_hold),
    .in_valid     (l1_valid),
    .in_ready     (l1_ready),
    .in_cell      (l1_cell),
    .l1_columns   (l1_columns),
    .l1_offset    (l1_offset),
    .l1_mode      (l1_mode),
    .l1_scale     (l1_scale),
    .start        (l1_start),
    .done         (l1_done),
    .complete     (l1_complete),
    .primed       (l1_primed),
    .take         (l1_take),
    .l1_iq        (l1_iq),
    .scan_mode    (scan_mode),
    .bist_hold    (bist_hold),
    .bist_enable  (bist_enable),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_row     (bist_row),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask[11:4]),
    .bist_capture (bist_capture),
    .capture      (l1_capture)
  );

  // Merge and output queue
  nfb_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_preamble   (beat_preamble),
    .lane_owner      (lane_owner),
    .lane_sign       (lane_sign),
    .slice_iq        (slice_iq),
    .l1_iq           (l1_iq),
    .pilot_scale_sp  (pilot_scale_sp),
    .pilot_scale_cp  (pilot_scale_cp),
    .pilot_scale_pre (pilot_scale_pre),
    .out_valid       (merged_valid),
    .out_first       (merged_first),
    .out_preamble    (merged_preamble),
    .out_iq          (merged_iq)
  );

  // A stalled output cycle, the event that OUT_STALLS counts
  assign out_stall = ifft_valid && !ifft_ready;

  nfb_out_queue u_out_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (merged_valid),
    .in_first      (merged_first),
    .in_preamble   (merged_preamble),
    .in_iq         (merged_iq),
    .ifft_valid    (ifft_valid),
    .ifft_ready    (ifft_ready),
    .ifft_first    (ifft_first),
    .ifft_preamble (ifft_preamble),
    .ifft_iq       (ifft_iq),
    .credit_return (credit_return),
    .out_stalls    (out_stalls)
  );

  // Tie off the top's own chains, which are stitched in layout
  assign scan_out[TOP_CHAINS-1:SLICE_SCAN] = '0;
  assign scan_in_unused = scan_in[TOP_CHAINS-1:SLICE_SCAN];

endmodule
