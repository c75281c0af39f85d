// Scheduler outputs as read

module nfb_scheduler_qualified
  import nfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            run,
  input  logic [9:0]                      frame_quads,
  input  logic [CARRIER_BITS*SLICES-1:0]  slice_start,
  input  logic [CARRIER_BITS*SLICES-1:0]  slice_end,
  input  logic [SLICES-1:0]               slice_enable,
  input  logic [CARRIER_BITS*NOTCHES-1:0] notch_start,
  input  logic [CARRIER_BITS*NOTCHES-1:0] notch_end,
  input  logic [NOTCHES-1:0]              notch_enable,
  input  logic [15:0]                     commit_block,
  input  logic                            commit_armed,
  output logic                            commit_take,
  output logic                            preamble_active,
  output logic [31:0]                     symbol_count,
  output logic                            map_restart,
  output logic                            map_consume,
  input  logic                            map_written,
  input  logic [63:0]                     map_word,
  input  logic                            map_word_valid,
  input  logic                            l1_complete,
  input  logic                            l1_primed,
  output logic                            l1_start,
  output logic                            l1_done,
  output logic [LANES-1:0]                l1_take,
  input  logic [SLICES-1:0]               slice_ready,
  output logic [SLICES-1:0]               slice_ready_seen,
  output logic [SLICES*LANES-1:0]         req_lanes,
  output logic [SLICES-1:0]               req_first,
  output logic                            beat_valid,
  output logic                            beat_first,
  output logic                            beat_preamble,
  output logic [3*LANES-1:0]              lane_owner,
  output logic [LANES-1:0]                lane_sign,
  input  logic                            credit_return
);

  logic [3*LANES-1:0]              unit_lane_owner;
  logic [LANES-1:0]                unit_lane_sign;

  nfb_scheduler u_unit (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .lane_owner       (unit_lane_owner),
    .lane_sign        (unit_lane_sign),
    .credit_return    (credit_return)
  );

  // Show the owners and signs only with beat_valid
  assign lane_owner = beat_valid ? unit_lane_owner : '0;
  assign lane_sign = beat_valid ? unit_lane_sign : '0;

endmodule
