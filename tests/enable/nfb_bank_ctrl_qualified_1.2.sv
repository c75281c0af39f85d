// Bank controller outputs as read, release 1.2

module nfb_bank_ctrl_qualified
  import nfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            prefetch_valid,
  input  logic [BANKS-1:0]                prefetch_bank,
  input  logic [BANK_ADDR_BITS-1:0]       prefetch_row,
  output logic                            prefetch_grant,
  input  logic                            read_valid,
  input  logic [BANKS-1:0]                read_bank,
  input  logic [BANK_ADDR_BITS-1:0]       read_row,
  output logic                            read_grant,
  input  logic                            write_valid,
  input  logic [BANKS-1:0]                write_bank,
  input  logic [BANK_ADDR_BITS-1:0]       write_row,
  input  logic                            write_half,
  input  logic [CELL_BITS-1:0]            write_cell,
  output logic                            write_grant,
  input  logic                            scatter_valid,
  input  logic [BANKS-1:0]                scatter_bank,
  input  logic [BANK_ADDR_BITS-1:0]       scatter_row,
  input  logic                            scatter_half,
  input  logic [CELL_BITS-1:0]            scatter_cell,
  output logic [BANKS-1:0]                scatter_busy,
  output logic [BANKS*BANK_DATA_BITS-1:0] capture
);

  logic [BANKS*BANK_DATA_BITS-1:0] unit_capture;

  nfb_bank_ctrl u_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .prefetch_valid (prefetch_valid),
    .prefetch_bank  (prefetch_bank),
    .prefetch_row   (prefetch_row),
    .prefetch_grant (prefetch_grant),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_grant     (read_grant),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_half     (write_half),
    .write_cell     (write_cell),
    .write_grant    (write_grant),
    .scatter_valid  (scatter_valid),
    .scatter_bank   (scatter_bank),
    .scatter_row    (scatter_row),
    .scatter_half   (scatter_half),
    .scatter_cell   (scatter_cell),
    .scatter_busy   (scatter_busy),
    .capture        (unit_capture)
  );

  // Mark a read of each bank, then the cycle in which its capture holds the word
  // A prefetch or read request wins its bank, so the bank reads exactly when one of them asks for it.
  logic [BANKS-1:0] read_now;
  logic [BANKS-1:0] read_issued;
  logic [BANKS-1:0] captured;

  assign read_now = (prefetch_bank & {BANKS{prefetch_valid}}) | (read_bank & {BANKS{read_valid}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      captured <= '0;
    end else begin
      read_issued <= read_now;
      captured <= read_issued;
    end
  end

  // Show each bank's capture only in that cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      capture[BANK_DATA_BITS*b +: BANK_DATA_BITS] = captured[b] ? unit_capture[BANK_DATA_BITS*b +: BANK_DATA_BITS] : '0;
    end
  end

endmodule
