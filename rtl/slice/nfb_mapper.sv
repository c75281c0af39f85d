// Slice cell mapper

module nfb_mapper
  import nfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0]             lane_zero,
  input  logic [CELL_BITS*LANES-1:0]   lane_cell,
  input  logic [3*PLPS-1:0]            plp_mode,
  input  logic [SAMPLE_BITS*PLPS-1:0]  plp_scale,
  input  logic [SAMPLE_BITS-1:0]       header_scale,
  output logic [LANES-1:0]             sample_valid,
  output logic [IQ_BITS*LANES-1:0]     sample
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    nfb_mapper_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (lane_valid[l]),
      .in_zero      (lane_zero[l]),
      .in_cell      (lane_cell[CELL_BITS*l +: CELL_BITS]),
      .plp_mode     (plp_mode),
      .plp_scale    (plp_scale),
      .header_scale (header_scale),
      .sample_valid (sample_valid[l]),
      .sample       (sample[IQ_BITS*l +: IQ_BITS])
    );
  end

endmodule
