// Slice BICM intake

module nfb_intake
  import nfb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 settle,
  input  logic                 hold,
  input  logic                 bicm_valid,
  input  logic [CELL_BITS-1:0] bicm_cell,
  output logic                 bicm_ready,
  output logic                 head_valid,
  output logic [CELL_BITS-1:0] head_cell,
  input  logic                 head_pop,
  output logic                 empty
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    port_valid;
  logic                    port_ready;
  logic [CELL_BITS-1:0]    port_cell;
  logic                    skid_valid;
  logic [CELL_BITS-1:0]    storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    pop;

  // Capture the port as it is, with the ready level that the sender saw
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= bicm_valid;
      port_ready <= bicm_ready;
    end
  end

  // Take the cell only while ready, as the FIFO writes it only under port_ready
  always_ff @(posedge clk) begin
    if (bicm_ready || settle) begin
      port_cell <= bicm_cell;
    end
  end

  assign skid_valid = port_valid & port_ready;

  // Write the skid cell into the FIFO
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      storage[write_pointer] <= port_cell;
    end
  end

  assign pop = head_pop & head_valid;
  assign count_next = count + {{POINTER_BITS{1'b0}}, skid_valid} - {{POINTER_BITS{1'b0}}, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (skid_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (skid_valid || pop) begin
        count <= count_next;
      end
    end
  end

  // Offer ready only with room for the skid cell and the next transfer, and never in a memory test
  // The sender may transfer in this cycle and the next before it sees ready fall,
  // so ready stays high only while the FIFO can still take both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bicm_ready <= 1'b0;
    end else begin
      bicm_ready <= (count_next + {{POINTER_BITS{1'b0}}, bicm_ready}) < (POINTER_BITS + 1)'(DEPTH) && !hold;
    end
  end

  assign head_valid = count != '0;
  assign head_cell = storage[read_pointer];
  assign empty = !head_valid && !skid_valid;

endmodule
