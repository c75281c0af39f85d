// Preamble builder outputs as read, with the memory test idle and scan off

module nfb_preamble_qualified
  import nfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_valid,
  input  logic                     port_ready,
  input  logic                     port_first,
  output logic                     port_hold,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [CELL_BITS-1:0]     in_cell,
  input  logic [8:0]               l1_columns,
  input  logic [11:0]              l1_offset,
  input  logic [2:0]               l1_mode,
  input  logic [SAMPLE_BITS-1:0]   l1_scale,
  input  logic                     start,
  input  logic                     done,
  output logic                     complete,
  output logic                     primed,
  input  logic [LANES-1:0]         take,
  output logic [IQ_BITS*LANES-1:0] l1_iq
);

  logic [IQ_BITS*LANES-1:0] unit_l1_iq;

  nfb_preamble u_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_valid (port_valid),
    .port_ready (port_ready),
    .port_first (port_first),
    .port_hold  (port_hold),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_cell    (in_cell),
    .l1_columns (l1_columns),
    .l1_offset  (l1_offset),
    .l1_mode    (l1_mode),
    .l1_scale   (l1_scale),
    .start      (start),
    .done       (done),
    .complete   (complete),
    .primed     (primed),
    .take       (take),
    .l1_iq      (unit_l1_iq),
    .scan_mode    (1'b0),
    .bist_hold    (1'b0),
    .bist_enable  (1'b0),
    .bist_select  (1'b0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_row     ('0),
    .bist_data    ('0),
    .bist_mask    ('0),
    .bist_capture (1'b0),
    .capture      ()
  );

  // Delay each lane's take to the cycle in which the merge reads l1_iq
  // The scheduler raises beat_valid with the take, and the merge's final stage is six cycles later.
  localparam int READ_DELAY = 6;

  logic [LANES-1:0] take_delay [READ_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < READ_DELAY; d++) begin
        take_delay[d] <= '0;
      end
    end else begin
      take_delay[0] <= take;
      for (int d = 1; d < READ_DELAY; d++) begin
        take_delay[d] <= take_delay[d-1];
      end
    end
  end

  // Show each lane only in that cycle
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      l1_iq[IQ_BITS*l +: IQ_BITS] = take_delay[READ_DELAY-1][l] ? unit_l1_iq[IQ_BITS*l +: IQ_BITS] : '0;
    end
  end

endmodule
