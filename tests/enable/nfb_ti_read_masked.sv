// Read stream with capture shown only after its own reads

module nfb_ti_read_masked
  import nfb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [9:0]                  start_cells,
  input  logic [39:0]                 start_symbol_cells,
  input  logic [11:0]                 start_modulus,
  input  logic [11:0]                 start_multiplier,
  output logic                        busy,
  output logic [11:0]                 position,
  output logic [11:0]                 cleared,
  output logic                        request_valid,
  output logic [BANKS-1:0]            request_bank,
  output logic [BANK_ADDR_BITS-1:0]   request_row,
  input  logic                        request_grant,
  input  logic [BANKS*BANK_DATA_BITS-1:0] capture,
  output logic                        symbol_valid,
  output logic [9:0]                  symbol_cells,
  input  logic                        symbol_take,
  output logic                        cell_valid,
  output logic [CELL_BITS-1:0]        cell_data,
  input  logic                        cell_take
);

  logic [BANKS*BANK_DATA_BITS-1:0] shown;
  logic [BANKS-1:0]                read_issued;
  logic [BANKS-1:0]                captured;

  nfb_ti_read u_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .start_cells        (start_cells),
    .start_symbol_cells (start_symbol_cells),
    .start_modulus      (start_modulus),
    .start_multiplier   (start_multiplier),
    .busy               (busy),
    .position           (position),
    .cleared            (cleared),
    .request_valid      (request_valid),
    .request_bank       (request_bank),
    .request_row        (request_row),
    .request_grant      (request_grant),
    .capture            (shown),
    .symbol_valid       (symbol_valid),
    .symbol_cells       (symbol_cells),
    .symbol_take        (symbol_take),
    .cell_valid         (cell_valid),
    .cell_data          (cell_data),
    .cell_take          (cell_take)
  );

  // Mark this unit's own reads, two edges before the capture holds the word
  // The prefetches of the lane queue are left out, so the mask is narrower than the bank controller's.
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
