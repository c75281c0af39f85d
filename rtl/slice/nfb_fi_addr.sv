// Frequency interleaver position sequence

module nfb_fi_addr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [9:0] start_cells,
  input  logic       space,
  output logic       out_valid,
  output logic [9:0] out_position
);

  logic       busy;
  logic       final_position;
  logic [9:0] cells;
  logic [9:0] remaining;
  logic [8:0] pair;
  logic       upper;
  logic [8:0] reversed;
  logic       lower_kept;
  logic       upper_kept;
  logic       skip;

  // Pair t = 2u with t = 2u+1
  // Their reversals are r and r + 512, and both are tested in one cycle.
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      reversed[b] = pair[8-b];
    end
  end

  assign lower_kept = {1'b0, reversed} < cells;
  assign upper_kept = {1'b1, reversed} < cells;
  assign skip = busy && !upper && !lower_kept;
  assign out_valid = busy && space && (upper || lower_kept);
  assign out_position = {upper, reversed};
  assign final_position = remaining == 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cells <= '0;
      remaining <= '0;
      pair <= '0;
      upper <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      cells <= start_cells;
      remaining <= start_cells;
      pair <= '0;
      upper <= 1'b0;
    end else if (skip) begin
      pair <= pair + 9'd1;
    end else if (out_valid) begin
      remaining <= remaining - 10'd1;
      if (final_position) begin
        busy <= 1'b0;
      end
      if (upper || !upper_kept) begin
        pair <= pair + 9'd1;
      end
      upper <= !upper && upper_kept;
    end
  end

endmodule
