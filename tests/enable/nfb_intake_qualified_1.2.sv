// Intake outputs as read, release 1.2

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

  nfb_intake u_unit (
    .clk        (clk),
    .rst_n      (rst_n),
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
