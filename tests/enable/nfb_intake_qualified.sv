// Intake outputs as read

module nfb_intake_qualified
  import nfb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bicm_valid,
  input  logic [CELL_BITS-1:0] bicm_cell,
  output logic                 bicm_ready,
  output logic                 head_valid,
  output logic [CELL_BITS-1:0] head_cell,
  input  logic                 head_pop,
  output logic                 empty
);

  logic [CELL_BITS-1:0] unit_head_cell;
  logic                 settle;

  // Mark the first edge after reset, as the partition does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b1;
    end else begin
      settle <= 1'b0;
    end
  end

  nfb_intake u_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .settle     (settle),
    .hold       (1'b0),
    .bicm_valid (bicm_valid),
    .bicm_cell  (bicm_cell),
    .bicm_ready (bicm_ready),
    .head_valid (head_valid),
    .head_cell  (unit_head_cell),
    .head_pop   (head_pop),
    .empty      (empty)
  );

  // Show the head cell only with head_valid
  assign head_cell = head_valid ? unit_head_cell : '0;

endmodule
