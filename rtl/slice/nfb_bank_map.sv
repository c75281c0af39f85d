// Region word to bank and row

module nfb_bank_map
  import nfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [10:0]               in_word,
  input  logic [16:0]               in_tag,
  output logic                      out_valid,
  output logic [BANKS-1:0]          out_bank,
  output logic [BANK_ADDR_BITS-1:0] out_row,
  output logic [16:0]               out_tag
);

  localparam int TABLE_SIZE = 512;

  // Tabulate the base-5 digit sums of the quotients, modulo 5
  function automatic logic [3*TABLE_SIZE-1:0] digit_sum_table();
    logic [3*TABLE_SIZE-1:0] table_bits;
    int rest;
    int sum;
    table_bits = '0;
    for (int value = 0; value < TABLE_SIZE; value++) begin
      rest = value;
      sum = 0;
      while (rest > 0) begin
        sum = sum + rest % 5;
        rest = rest / 5;
      end
      table_bits[3*value +: 3] = 3'(sum % 5);
    end
    return table_bits;
  endfunction

  localparam logic [3*TABLE_SIZE-1:0] DIGIT_SUMS = digit_sum_table();

  // Shift one dividend bit into a remainder modulo 5, quotient bit on top
  function automatic logic [3:0] divide_step(input logic [2:0] remainder, input logic dividend_bit);
    logic [3:0] partial;
    logic [3:0] result;
    partial = {remainder, dividend_bit};
    if (partial >= 4'd5) begin
      result = {1'b1, 3'(partial - 4'd5)};
    end else begin
      result = {1'b0, partial[2:0]};
    end
    return result;
  endfunction

  logic [3:0]                high_quotient;
  logic [2:0]                high_remainder;
  logic [4:0]                low_quotient;
  logic [2:0]                low_remainder;
  logic                      first_valid;
  logic [3:0]                first_quotient;
  logic [2:0]                first_remainder;
  logic [4:0]                first_low_word;
  logic [16:0]               first_tag;
  logic                      second_valid;
  logic [BANK_ADDR_BITS-1:0] second_quotient;
  logic [2:0]                second_remainder;
  logic [16:0]               second_tag;
  logic [2:0]                quotient_digits;
  logic [3:0]                digit_total;
  logic [2:0]                bank_index;

  // Divide the upper six bits
  // An 11-bit word has a quotient below 410, so the top two quotient bits are dropped.
  always_comb begin
    logic [3:0] result;
    result = '0;
    for (int b = 10; b >= 5; b--) begin
      result = divide_step(result[2:0], in_word[b]);
      if (b <= 8) begin
        high_quotient[b-5] = result[3];
      end
    end
    high_remainder = result[2:0];
  end

  // Load each stage only with a word
  // The users take out_bank, out_row and out_tag only with out_valid, so the stages hold between words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_quotient <= '0;
      first_remainder <= '0;
      first_low_word <= '0;
      first_tag <= '0;
    end else begin
      first_valid <= in_valid;
      if (in_valid) begin
        first_quotient <= high_quotient;
        first_remainder <= high_remainder;
        first_low_word <= in_word[4:0];
        first_tag <= in_tag;
      end
    end
  end

  // Divide the lower five bits
  always_comb begin
    logic [3:0] result;
    result = {1'b0, first_remainder};
    for (int b = 4; b >= 0; b--) begin
      result = divide_step(result[2:0], first_low_word[b]);
      low_quotient[b] = result[3];
    end
    low_remainder = result[2:0];
  end

  // Finish the quotient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_quotient <= '0;
      second_remainder <= '0;
      second_tag <= '0;
    end else begin
      second_valid <= first_valid;
      if (first_valid) begin
        second_quotient <= {first_quotient, low_quotient};
        second_remainder <= low_remainder;
        second_tag <= first_tag;
      end
    end
  end

  // Add the last digit to the digit sum of the quotient
  assign quotient_digits = DIGIT_SUMS[3*second_quotient +: 3];
  assign digit_total = {1'b0, quotient_digits} + {1'b0, second_remainder};
  assign bank_index = digit_total >= 4'd5 ? 3'(digit_total - 4'd5) : digit_total[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bank <= '0;
      out_row <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= second_valid;
      if (second_valid) begin
        for (int b = 0; b < BANKS; b++) begin
          out_bank[b] <= bank_index == 3'(b);
        end
        out_row <= second_quotient;
        out_tag <= second_tag;
      end
    end
  end

endmodule
