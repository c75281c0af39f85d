// Lane queue with capture shown only after its own prefetches

module nfb_lane_queue_masked
  import nfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LANES-1:0]                req_lanes,
  input  logic                            req_first,
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0]                lane_zero,
  output logic [CELL_BITS*LANES-1:0]      lane_cell,
  output logic                            slice_ready,
  output logic                            underrun,
  output logic                            short_symbol,
  input  logic                            write_start,
  input  logic                            write_half,
  input  logic                            write_done,
  input  logic [9:0]                      write_cells,
  output logic [1:0]                      half_free,
  output logic                            request_valid,
  output logic [BANKS-1:0]                request_bank,
  output logic [BANK_ADDR_BITS-1:0]       request_row,
  input  logic                            request_grant,
  input  logic [BANKS*BANK_DATA_BITS-1:0] capture
);

  logic [BANKS*BANK_DATA_BITS-1:0] shown;
  logic [BANKS-1:0]                read_issued;
  logic [BANKS-1:0]                captured;

  nfb_lane_queue u_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_lanes     (req_lanes),
    .req_first     (req_first),
    .lane_valid    (lane_valid),
    .lane_zero     (lane_zero),
    .lane_cell     (lane_cell),
    .slice_ready   (slice_ready),
    .underrun      (underrun),
    .short_symbol  (short_symbol),
    .write_start   (write_start),
    .write_half    (write_half),
    .write_done    (write_done),
    .write_cells   (write_cells),
    .half_free     (half_free),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .request_row   (request_row),
    .request_grant (request_grant),
    .capture       (shown)
  );

  // Mark this unit's own prefetches, two edges before the capture holds the word
  // The reads of the read stream are left out, so the mask is narrower than the bank controller's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      captured <= '0;
    end else begin
      read_issued <= request_bank & {BANKS{request_valid}};
      captured <= read_issued;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      shown[BANK_DATA_BITS*b +: BANK_DATA_BITS] = captured[b] ? capture[BANK_DATA_BITS*b +: BANK_DATA_BITS] : '0;
    end
  end

endmodule
