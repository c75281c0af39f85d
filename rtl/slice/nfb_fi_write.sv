// Frequency interleaver writer

module nfb_fi_write
  import nfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      symbol_valid,
  input  logic [9:0]                symbol_cells,
  output logic                      symbol_take,
  input  logic                      cell_valid,
  input  logic [CELL_BITS-1:0]      cell_data,
  output logic                      cell_take,
  input  logic [1:0]                half_free,
  output logic                      write_start,
  output logic                      write_half,
  output logic                      write_done,
  output logic [9:0]                write_cells,
  output logic                      request_valid,
  output logic [BANKS-1:0]          request_bank,
  output logic [BANK_ADDR_BITS-1:0] request_row,
  output logic                      request_half,
  output logic [CELL_BITS-1:0]      request_cell,
  input  logic [BANKS-1:0]          bank_busy
);

  localparam int DEPTH = 8;
  localparam int SLOTS = 2;

  logic                      active;
  logic [9:0]                remaining;
  logic                      final_write;
  logic                      generator_valid;
  logic [9:0]                generator_position;
  logic [3:0]                pending;
  logic                      map_valid;
  logic [BANKS-1:0]          map_bank;
  logic [BANK_ADDR_BITS-1:0] map_row;
  logic [16:0]               map_tag;
  logic [BANKS-1:0]          fifo_bank [DEPTH];
  logic [BANK_ADDR_BITS-1:0] fifo_row [DEPTH];
  logic [DEPTH-1:0]          fifo_half;
  logic [2:0]                fifo_write;
  logic [2:0]                fifo_read;
  logic [3:0]                fifo_count;
  logic                      pair;
  logic                      slot_valid [SLOTS];
  logic [BANKS-1:0]          slot_bank [SLOTS];
  logic [BANK_ADDR_BITS-1:0] slot_row [SLOTS];
  logic [SLOTS-1:0]          slot_half;
  logic [CELL_BITS-1:0]      slot_cell [SLOTS];
  logic                      slot_open [SLOTS];
  logic                      chosen;
  logic                      fill_slot;
  logic                      finish;

  // Start a symbol on the write half once the lane queue has let it go
  assign write_start = !active && symbol_valid && half_free[write_half];
  assign symbol_take = write_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      write_half <= 1'b0;
      write_cells <= '0;
      remaining <= '0;
      final_write <= 1'b0;
    end else if (write_start) begin
      active <= 1'b1;
      write_cells <= symbol_cells;
      remaining <= symbol_cells;
      final_write <= symbol_cells == 10'd1;
    end else if (finish) begin
      active <= 1'b0;
      write_half <= ~write_half;
    end else if (request_valid) begin
      remaining <= remaining - 10'd1;
      final_write <= remaining == 10'd2;
    end
  end

  // Finish at the last write
  // A request names a free bank and is always granted.
  assign finish = request_valid && final_write;
  assign write_done = finish;

  // Generate the positions of the symbol
  nfb_fi_addr u_address (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (write_start),
    .start_cells  (symbol_cells),
    .space        (pending != 4'(DEPTH)),
    .out_valid    (generator_valid),
    .out_position (generator_position)
  );

  // Map the word to its bank
  nfb_bank_map u_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (generator_valid),
    .in_word   ({2'd0, generator_position[9:1]}),
    .in_tag    ({16'd0, generator_position[0]}),
    .out_valid (map_valid),
    .out_bank  (map_bank),
    .out_row   (map_row),
    .out_tag   (map_tag)
  );

  // Queue the positions with the row of the half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        fifo_bank[e] <= '0;
        fifo_row[e] <= '0;
        fifo_half[e] <= 1'b0;
      end
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      pending <= '0;
    end else begin
      if (map_valid) begin
        fifo_bank[fifo_write] <= map_bank;
        fifo_row[fifo_write] <= map_row + (write_half ? BANK_ADDR_BITS'(FI_ROW_BASE_B) : BANK_ADDR_BITS'(FI_ROW_BASE_A));
        fifo_half[fifo_write] <= map_tag[0];
        fifo_write <= fifo_write + 3'd1;
      end
      if (pair) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (map_valid || pair || generator_valid || request_valid) begin
        fifo_count <= fifo_count + {3'd0, map_valid} - {3'd0, pair};
        pending <= pending + {3'd0, generator_valid} - {3'd0, request_valid};
      end
    end
  end

  // Write a paired cell whose bank is free
  // The cells of a symbol can be written in any order.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_open[s] = slot_valid[s] && (slot_bank[s] & bank_busy) == '0;
    end
  end

  assign chosen = !slot_open[0] && slot_open[1];
  assign request_valid = slot_open[0] || slot_open[1];
  assign request_bank = slot_bank[chosen];
  assign request_row = slot_row[chosen];
  assign request_half = slot_half[chosen];
  assign request_cell = slot_cell[chosen];

  // Pair the next position with the next cell
  assign fill_slot = slot_valid[0] && !(request_valid && !chosen);
  assign pair = fifo_count != 4'd0 && cell_valid && !(slot_valid[0] && slot_valid[1] && !request_valid);
  assign cell_take = pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
        slot_bank[s] <= '0;
        slot_row[s] <= '0;
        slot_half[s] <= 1'b0;
        slot_cell[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (pair && fill_slot == 1'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_bank[s] <= fifo_bank[fifo_read];
          slot_row[s] <= fifo_row[fifo_read];
          slot_half[s] <= fifo_half[fifo_read];
          slot_cell[s] <= cell_data;
        end else if (request_valid && chosen == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

endmodule
