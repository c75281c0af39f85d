// Merge outputs as read

module nfb_merge_qualified
  import nfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            beat_valid,
  input  logic                            beat_first,
  input  logic                            beat_preamble,
  input  logic [3*LANES-1:0]              lane_owner,
  input  logic [LANES-1:0]                lane_sign,
  input  logic [IQ_BITS*LANES*SLICES-1:0] slice_iq,
  input  logic [IQ_BITS*LANES-1:0]        l1_iq,
  input  logic [SAMPLE_BITS-1:0]          pilot_scale_sp,
  input  logic [SAMPLE_BITS-1:0]          pilot_scale_cp,
  input  logic [SAMPLE_BITS-1:0]          pilot_scale_pre,
  output logic                            out_valid,
  output logic                            out_first,
  output logic                            out_preamble,
  output logic [IQ_BITS*LANES-1:0]        out_iq
);

  logic                            unit_out_first;
  logic                            unit_out_preamble;
  logic [IQ_BITS*LANES-1:0]        unit_out_iq;

  nfb_merge u_unit (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .out_valid       (out_valid),
    .out_first       (unit_out_first),
    .out_preamble    (unit_out_preamble),
    .out_iq          (unit_out_iq)
  );

  // Show the beat only with out_valid
  assign out_first = out_valid && unit_out_first;
  assign out_preamble = out_valid && unit_out_preamble;
  assign out_iq = out_valid ? unit_out_iq : '0;

endmodule
