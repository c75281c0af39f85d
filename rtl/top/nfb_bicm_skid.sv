// BICM skid register

module nfb_bicm_skid
  import nfb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [CELL_BITS-1:0] in_cell,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [CELL_BITS-1:0] out_cell,
  input  logic                 hold
);

  logic                 spare_valid;
  logic [CELL_BITS-1:0] spare_cell;
  logic                 accept;
  logic                 out_free;
  logic                 spare_next;

  assign accept = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;

  // Move the spare or the input into the output register, or park the input in the spare
  always_comb begin
    if (out_free) begin
      spare_next = 1'b0;
    end else if (accept) begin
      spare_next = 1'b1;
    end else begin
      spare_next = spare_valid;
    end
  end

  // in_ready is a register of its own so that the port is driven by a flop, and hold closes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      in_ready <= !spare_next && !hold;
    end
  end

  // Steer the data
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_cell <= spare_valid ? spare_cell : in_cell;
    end
    if (in_ready) begin
      spare_cell <= in_cell;
    end
  end

endmodule
