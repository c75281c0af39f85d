// Time interleaver address sequence

module nfb_ti_addr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [11:0] load_modulus,
  input  logic [11:0] load_multiplier,
  input  logic        step,
  input  logic        last,
  output logic [11:0] address,
  output logic [11:0] multiplier_next
);

  logic [11:0] modulus;
  logic [11:0] multiplier;
  logic [12:0] multiplier_wrap;
  logic [11:0] cursor;
  logic [11:0] cursor_sum;
  logic [12:0] cursor_wrapped;
  logic [1:0]  doublings;
  logic [12:0] doubled;
  logic [11:0] doubled_wrapped;

  // Step the address modulo 4N-1
  assign cursor_sum = cursor + multiplier;
  assign cursor_wrapped = {1'b0, cursor} + multiplier_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modulus <= 12'd3359;
      multiplier <= 12'd1;
      multiplier_wrap <= 13'd1 - 13'd3359;
      cursor <= '0;
    end else if (load) begin
      modulus <= load_modulus;
      multiplier <= load_multiplier;
      multiplier_wrap <= {1'b0, load_multiplier} - {1'b0, load_modulus};
      cursor <= '0;
    end else if (step) begin
      cursor <= cursor_wrapped[12] ? cursor_sum : cursor_wrapped[11:0];
    end
  end

  // Fix the last position
  assign address = last ? modulus : cursor;

  // Prepare the next block's multiplier
  // It is doubled twice modulo 4N-1, one step a cycle after the load.
  assign doubled = {multiplier_next, 1'b0};
  assign doubled_wrapped = 12'(doubled - {1'b0, modulus});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_next <= 12'd4;
      doublings <= '0;
    end else if (load) begin
      multiplier_next <= load_multiplier;
      doublings <= 2'd2;
    end else if (doublings != 2'd0) begin
      multiplier_next <= doubled >= {1'b0, modulus} ? doubled_wrapped : doubled[11:0];
      doublings <= doublings - 2'd1;
    end
  end

endmodule
