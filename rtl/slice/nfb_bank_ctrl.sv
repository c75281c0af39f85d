// Bank arbiters and SRAMs

module nfb_bank_ctrl
  import nfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_mode,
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
  output logic [BANKS*BANK_DATA_BITS-1:0] capture,
  input  logic                            bist_hold,
  input  logic                            bist_enable,
  input  logic                            bist_select,
  input  logic                            bist_write,
  input  logic                            bist_read,
  input  logic [BANK_ADDR_BITS-1:0]       bist_row,
  input  logic [1:0]                      bist_data,
  input  logic [2*BANKS-1:0]              bist_mask,
  input  logic                            bist_capture
);

  logic [BANKS-1:0] prefetch_wants;
  logic [BANKS-1:0] read_wants;
  logic [BANKS-1:0] write_wants;
  logic [BANKS-1:0] scatter_wants;
  logic [BANKS-1:0] prefetch_wins;
  logic [BANKS-1:0] read_wins;
  logic [BANKS-1:0] write_wins;
  logic [BANKS-1:0] scatter_wins;

  // Arbitrate each bank by fixed priority
  assign prefetch_wants = prefetch_bank & {BANKS{prefetch_valid}};
  assign read_wants = read_bank & {BANKS{read_valid}};
  assign write_wants = write_bank & {BANKS{write_valid}};
  assign scatter_wants = scatter_bank & {BANKS{scatter_valid}};

  assign prefetch_wins = prefetch_wants;
  assign read_wins = read_wants & ~prefetch_wants;
  assign write_wins = write_wants & ~prefetch_wants & ~read_wants;
  assign scatter_wins = scatter_wants & ~prefetch_wants & ~read_wants & ~write_wants;

  // Report the taken banks to the writer
  assign scatter_busy = prefetch_wants | read_wants | write_wants;

  assign prefetch_grant = |prefetch_wins;
  assign read_grant = |read_wins;
  assign write_grant = |write_wins;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic                      enable;
    logic                      write;
    logic [BANK_ADDR_BITS-1:0] address;
    logic                      half;
    logic [CELL_BITS-1:0]      cell_data;
    logic [BANK_DATA_BITS-1:0] read_data;
    logic                      read_issued;

    // Steer the winner to the SRAM pins
    assign enable = prefetch_wants[b] | read_wants[b] | write_wants[b] | scatter_wants[b];
    assign write = write_wins[b] | scatter_wins[b];
    assign address = ({BANK_ADDR_BITS{prefetch_wins[b]}} & prefetch_row)
                   | ({BANK_ADDR_BITS{read_wins[b]}} & read_row)
                   | ({BANK_ADDR_BITS{write_wins[b]}} & write_row)
                   | ({BANK_ADDR_BITS{scatter_wins[b]}} & scatter_row);
    assign half = write_wins[b] ? write_half : scatter_half;
    assign cell_data = write_wins[b] ? write_cell : scatter_cell;

    nfb_sram_512x32 u_sram (
      .clk         (clk),
      .scan_mode   (scan_mode),
      .enable      (enable),
      .write       (write),
      .addr        (address),
      .wdata       ({cell_data, cell_data}),
      .wmask       ({{CELL_BITS{half}}, {CELL_BITS{~half}}}),
      .rdata       (read_data),
      .hold        (bist_hold),
      .bist_enable (bist_enable),
      .bist_select (bist_select),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_row    (bist_row),
      .bist_data   (bist_data),
      .bist_mask   (bist_mask[2*b +: 2])
    );

    // Note a read on this edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
      end else begin
        read_issued <= enable && !write;
      end
    end

    // Capture the read data, also after a read of the memory test
    // Each read data bit drives this flop alone, because the SRAM access leaves little of the cycle.
    // The clock gate takes the registered read_issued and bist_capture for the same reason. The lane
    // queue and the read stream use capture only in the cycle after a read of that bank.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[BANK_DATA_BITS*b +: BANK_DATA_BITS] <= '0;
      end else if (read_issued || bist_capture) begin
        capture[BANK_DATA_BITS*b +: BANK_DATA_BITS] <= read_data;
      end
    end
  end

endmodule
