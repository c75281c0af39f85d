// Sequential walk through the bank map

module nfb_bank_walk
  import nfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [BANK_ADDR_BITS-1:0] clear_row,
  input  logic                      step,
  output logic [BANKS-1:0]          bank,
  output logic [BANK_ADDR_BITS-1:0] row
);

  logic [2:0] digit [4];
  logic [2:0] bank_index;
  logic [4:0] carry;
  logic [2:0] wraps;
  logic [3:0] bank_total;

  // Count the word in base 5
  // Each digit that wraps from 4 to 0 adds one to the bank step.
  assign carry[0] = 1'b1;

  for (genvar d = 0; d < 4; d++) begin : chain
    assign carry[d+1] = carry[d] && digit[d] == 3'd4;
  end

  assign wraps = {2'd0, carry[1]} + {2'd0, carry[2]} + {2'd0, carry[3]} + {2'd0, carry[4]};
  assign bank_total = {1'b0, bank_index} + {1'b0, wraps} + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        digit[d] <= '0;
      end
      bank_index <= '0;
      row <= '0;
    end else if (clear) begin
      for (int d = 0; d < 4; d++) begin
        digit[d] <= '0;
      end
      bank_index <= '0;
      row <= clear_row;
    end else if (step) begin
      for (int d = 0; d < 4; d++) begin
        if (carry[d]) begin
          digit[d] <= digit[d] == 3'd4 ? 3'd0 : digit[d] + 3'd1;
        end
      end
      bank_index <= bank_total >= 4'd5 ? 3'(bank_total - 4'd5) : bank_total[2:0];
      row <= row + {{(BANK_ADDR_BITS-1){1'b0}}, carry[1]};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank[b] = bank_index == 3'(b);
    end
  end

endmodule
