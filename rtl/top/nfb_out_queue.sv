// Output queue and IFFT register

module nfb_out_queue
  import nfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_preamble,
  input  logic [IQ_BITS*LANES-1:0]  in_iq,
  output logic                      ifft_valid,
  input  logic                      ifft_ready,
  output logic                      ifft_first,
  output logic                      ifft_preamble,
  output logic [IQ_BITS*LANES-1:0]  ifft_iq,
  output logic                      credit_return,
  output logic [31:0]               out_stalls
);

  localparam int BEAT_BITS = IQ_BITS * LANES + 2;
  // Bits to count 0 to n - 1
  function automatic int index_bits(input int n);
    int bits;
    bits = 1;
    while ((1 << bits) < n) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int POINTER_BITS = index_bits(OUTPUT_QUEUE_BEATS);

  logic [BEAT_BITS-1:0]     entry [OUTPUT_QUEUE_BEATS];
  logic [POINTER_BITS-1:0]  head;
  logic [POINTER_BITS-1:0]  tail;
  logic [POINTER_BITS:0]    count;
  logic                     empty;
  logic                     load;
  logic                     push;
  logic                     pop;
  logic [BEAT_BITS-1:0]     in_beat;

  assign in_beat = {in_first, in_preamble, in_iq};
  assign empty = count == '0;
  assign load = !ifft_valid || ifft_ready;

  // Write every beat into the queue, and take it straight back out when the queue was empty
  // The writes then never depend on ifft_ready, which only moves the read side.
  assign push = in_valid;
  assign pop = load && (!empty || in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= in_beat;
    end
  end

  // Load the output register from the queue head, or from the merge when the queue is empty
  // The data only change with a beat, so they hold between beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_valid <= 1'b0;
    end else if (load) begin
      ifft_valid <= !empty || in_valid;
    end
  end

  // Reset the beat flags, since they qualify beats as control outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_first <= 1'b0;
      ifft_preamble <= 1'b0;
    end else if (pop) begin
      {ifft_first, ifft_preamble} <= empty ? in_beat[BEAT_BITS-1 -: 2] : entry[head][BEAT_BITS-1 -: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ifft_iq <= empty ? in_iq : entry[head][IQ_BITS*LANES-1:0];
    end
  end

  // Return a credit for every beat taken, count the stalled cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      out_stalls <= '0;
    end else begin
      credit_return <= ifft_valid && ifft_ready;
      if (ifft_valid && !ifft_ready && out_stalls != '1) begin
        out_stalls <= out_stalls + 32'd1;
      end
    end
  end

endmodule
