`timescale 1ns/1ps

// Scan shift through every chain of a routed netlist

// CHAINS and LENGTHS come from lengths.svh, which scripts/scan_chains.py
// writes. A netlist from scripts/bad_netlist.py --bypass must fail here, with
// its chain one flop short.

`include "lengths.svh"

module nfb_scan_tb;

  localparam real PERIOD = 10.0;
  localparam int RANDOM_BITS = 300;

  function automatic int longest();
    int result = 0;
    foreach (LENGTHS[c]) if (LENGTHS[c] > result) result = LENGTHS[c];
    return result;
  endfunction

  localparam int FLUSH = longest() + 8;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Device with its functional inputs at 0 and its resets released
`ifdef TOP
  nfb_top dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .reg_clk       (shift_clk),
    .reg_rst_n     (1'b1),
    .bicm_valid    (4'd0),
    .bicm_ready    (),
    .bicm_cell     (64'd0),
    .bicm_l1_valid (1'b0),
    .bicm_l1_ready (),
    .bicm_l1_cell  (16'd0),
    .ifft_valid    (),
    .ifft_ready    (1'b0),
    .ifft_iq       (),
    .ifft_first    (),
    .ifft_preamble (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  nfb_slice dut (
    .clk         (shift_clk),
    .rst_n       (1'b1),
    .bicm_valid  (1'b0),
    .bicm_ready  (),
    .bicm_cell   (16'd0),
    .req_lanes   (2'd0),
    .req_first   (1'b0),
    .slice_ready (),
    .cell_valid  (),
    .cell_iq     (),
    .cfg_sel     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (16'd0),
    .cfg_rdata   (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Every bit shifted in and sampled out, by edge
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  // Sample the outputs, set the next inputs, then clock both clocks at once
  task automatic shift(input logic [CHAINS-1:0] bits);
    #(PERIOD / 2.0);
    seen.push_back(scan_out);
    scan_in = bits;
    sent.push_back(bits);
    #(PERIOD / 2.0);
    shift_clk = 1'b1;
    #(PERIOD / 2.0);
    shift_clk = 1'b0;
  endtask

  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  int walk_start;
  int random_start;
  int total;
  int failed;

  initial begin
    $display("scan: %0d chains, longest %0d flops", CHAINS, longest());

    // Flush with zeros, shift a single 1, then zeros again
    repeat (FLUSH) shift('0);
    walk_start = sent.size();
    shift('1);
    repeat (FLUSH) shift('0);
    $display("scan: walking one shifted through after %0d edges", sent.size());

    // Pseudo-random bits, a seed a chain
    for (int c = 0; c < CHAINS; c++) state[c] = 32'h9E3779B9 ^ (c * 32'h01000193 + 1);
    random_start = sent.size();
    repeat (longest() + RANDOM_BITS) begin
      logic [CHAINS-1:0] bits;
      bits = '0;
      for (int c = 0; c < CHAINS; c++) bits[c] = next_bit(c);
      shift(bits);
    end
    shift('0);
    total = sent.size();
    $display("scan: %0d random bits a chain shifted, %0d edges in all", longest() + RANDOM_BITS, total);

    // Judge each chain
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int measured;
      int unknown;
      int wrong;
      int compared;
      length = LENGTHS[c];
      measured = -1;
      unknown = 0;
      wrong = 0;
      compared = 0;

      // Find where the walking one comes out
      for (int t = walk_start; t < random_start; t++) begin
        if ($isunknown(seen[t][c])) unknown++;
        else if (seen[t][c] === 1'b1 && measured < 0) measured = t - walk_start;
      end

      // Compare every random bit that reached the output
      for (int t = random_start + length; t < total; t++) begin
        compared++;
        if (seen[t][c] !== sent[t - length][c]) wrong++;
      end

      if (measured == length && unknown == 0 && wrong == 0) begin
        $display("pass chain %0d: %0d flops, walking one after %0d edges, %0d random bits unchanged",
                 c, length, measured, compared);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops expected, walking one after %0d edges, %0d unknown samples, %0d of %0d random bits wrong",
                 c, length, measured, unknown, wrong, compared);
      end
    end

    if (failed > 0) $error("scan: %0d of %0d chains failed", failed, CHAINS);
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
