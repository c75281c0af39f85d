// Time interleaver read stream

module nfb_ti_read
  import nfb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [9:0]                  start_cells,
  input  logic [39:0]                 start_symbol_cells,
  input  logic [11:0]                 start_modulus,
  input  logic [11:0]                 start_multiplier,
  output logic                        busy,
  output logic [11:0]                 position,
  output logic [11:0]                 cleared,
  output logic                        request_valid,
  output logic [BANKS-1:0]            request_bank,
  output logic [BANK_ADDR_BITS-1:0]   request_row,
  input  logic                        request_grant,
  input  logic [BANKS*BANK_DATA_BITS-1:0] capture,
  output logic                        symbol_valid,
  output logic [9:0]                  symbol_cells,
  input  logic                        symbol_take,
  output logic                        cell_valid,
  output logic [CELL_BITS-1:0]        cell_data,
  input  logic                        cell_take
);

  localparam int DEPTH = 4;
  localparam int CELL_DEPTH = 8;

  logic                      running;
  logic [9:0]                last_carrier;
  logic [39:0]               block_symbol_cells;
  logic [1:0]                position_symbol;
  logic [9:0]                position_carrier;
  logic                      skip;
  logic                      last;
  logic [1:0]                next_symbol;
  logic [9:0]                next_carrier;
  logic [9:0]                next_symbol_cells;
  logic                      issue;
  logic                      advance;
  logic [11:0]               address;
  logic [11:0]               multiplier_next;
  logic [2:0]                pending;
  logic [11:0]               pending_position [DEPTH];
  logic [1:0]                pending_write;
  logic [1:0]                pending_read;
  logic [3:0]                outstanding;
  logic                      map_valid;
  logic [BANKS-1:0]          map_bank;
  logic [BANK_ADDR_BITS-1:0] map_row;
  logic [16:0]               map_tag;
  logic [BANKS-1:0]          fifo_bank [DEPTH];
  logic [BANK_ADDR_BITS-1:0] fifo_row [DEPTH];
  logic                      fifo_half [DEPTH];
  logic [1:0]                fifo_write;
  logic [1:0]                fifo_read;
  logic [2:0]                fifo_count;
  logic                      pop;
  logic [9:0]                symbol_queue [2];
  logic                      symbol_write;
  logic                      symbol_read;
  logic [1:0]                symbol_count;
  logic                      symbol_push;
  logic                      fetch_valid;
  logic [BANKS-1:0]          fetch_bank;
  logic                      fetch_half;
  logic                      arrive_valid;
  logic [BANKS-1:0]          arrive_bank;
  logic                      arrive_half;
  logic [BANK_DATA_BITS-1:0] arrive_word;
  logic [CELL_BITS-1:0]      cell_fifo [CELL_DEPTH];
  logic [2:0]                cell_write;
  logic [2:0]                cell_read;
  logic [3:0]                cell_count;

  // Walk the outputs in order
  assign next_symbol = position_symbol + {1'b0, position_carrier == last_carrier};
  assign next_carrier = position_carrier == last_carrier ? 10'd0 : position_carrier + 10'd1;
  assign next_symbol_cells = block_symbol_cells[10*next_symbol +: 10];

  // Issue the reads and queue each symbol's cell count
  assign symbol_push = issue && position_carrier == 10'd0;
  assign issue = running && !skip && pending != 3'(DEPTH) && outstanding != 4'(CELL_DEPTH) && (position_carrier != 10'd0 || symbol_count != 2'd2);
  assign advance = running && (skip || issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      last_carrier <= 10'd839;
      block_symbol_cells <= {4{10'd840}};
      position_symbol <= '0;
      position_carrier <= '0;
      position <= '0;
      skip <= 1'b0;
      last <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      last_carrier <= start_cells - 10'd1;
      block_symbol_cells <= start_symbol_cells;
      position_symbol <= '0;
      position_carrier <= '0;
      position <= '0;
      skip <= 1'b0;
      last <= 1'b0;
    end else if (advance) begin
      if (last) begin
        running <= 1'b0;
      end
      position_symbol <= next_symbol;
      position_carrier <= next_carrier;
      position <= position + 12'd1;
      skip <= next_carrier >= next_symbol_cells;
      last <= next_symbol == 2'd3 && next_carrier == last_carrier;
    end
  end

  // Generate the addresses of the next block's writes
  nfb_ti_addr u_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (start),
    .load_modulus    (start_modulus),
    .load_multiplier (start_multiplier),
    .step            (advance),
    .last            (last),
    .address         (address),
    .multiplier_next (multiplier_next)
  );

  // Map the word to its bank
  nfb_bank_map u_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue),
    .in_word   (address[11:1]),
    .in_tag    ({16'd0, address[0]}),
    .out_valid (map_valid),
    .out_bank  (map_bank),
    .out_row   (map_row),
    .out_tag   (map_tag)
  );

  // Queue the requests and remember their positions until granted
  assign pop = request_valid & request_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        fifo_bank[e] <= '0;
        fifo_row[e] <= '0;
        fifo_half[e] <= 1'b0;
        pending_position[e] <= '0;
      end
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      pending_write <= '0;
      pending_read <= '0;
      pending <= '0;
    end else begin
      if (map_valid) begin
        fifo_bank[fifo_write] <= map_bank;
        fifo_row[fifo_write] <= map_row;
        fifo_half[fifo_write] <= map_tag[0];
        fifo_write <= fifo_write + 2'd1;
      end
      if (issue) begin
        pending_position[pending_write] <= position;
        pending_write <= pending_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
        pending_read <= pending_read + 2'd1;
      end
      if (map_valid || issue || pop) begin
        fifo_count <= fifo_count + {2'd0, map_valid} - {2'd0, pop};
        pending <= pending + {2'd0, issue} - {2'd0, pop};
      end
    end
  end

  assign request_valid = fifo_count != 3'd0;
  assign request_bank = fifo_bank[fifo_read];
  assign request_row = fifo_row[fifo_read];

  // Report the cleared positions
  assign busy = running || pending != 3'd0;
  assign cleared = pending != 3'd0 ? pending_position[pending_read] : position;

  // Queue the cell counts of the symbols being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_queue[0] <= '0;
      symbol_queue[1] <= '0;
      symbol_write <= 1'b0;
      symbol_read <= 1'b0;
      symbol_count <= '0;
    end else begin
      if (symbol_push) begin
        symbol_queue[symbol_write] <= block_symbol_cells[10*position_symbol +: 10];
        symbol_write <= ~symbol_write;
      end
      if (symbol_take) begin
        symbol_read <= ~symbol_read;
      end
      symbol_count <= symbol_count + {1'b0, symbol_push} - {1'b0, symbol_take};
    end
  end

  assign symbol_valid = symbol_count != 2'd0;
  assign symbol_cells = symbol_queue[symbol_read];

  // Follow each granted read to its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bank <= '0;
      fetch_half <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_bank <= '0;
      arrive_half <= 1'b0;
    end else begin
      fetch_valid <= pop;
      arrive_valid <= fetch_valid;

      // Hold the tags between reads, because the cell queue takes arrive_word only with arrive_valid
      if (pop) begin
        fetch_bank <= request_bank;
        fetch_half <= fifo_half[fifo_read];
      end
      if (fetch_valid) begin
        arrive_bank <= fetch_bank;
        arrive_half <= fetch_half;
      end
    end
  end

  always_comb begin
    arrive_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (arrive_bank[b]) begin
        arrive_word = arrive_word | capture[BANK_DATA_BITS*b +: BANK_DATA_BITS];
      end
    end
  end

  // Queue the cells
  // Room is reserved when a read is issued, which keeps the queue from overflowing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < CELL_DEPTH; e++) begin
        cell_fifo[e] <= '0;
      end
      cell_write <= '0;
      cell_read <= '0;
      cell_count <= '0;
      outstanding <= '0;
    end else begin
      if (arrive_valid) begin
        cell_fifo[cell_write] <= arrive_half ? arrive_word[31:16] : arrive_word[15:0];
        cell_write <= cell_write + 3'd1;
      end
      if (cell_take) begin
        cell_read <= cell_read + 3'd1;
      end
      if (arrive_valid || issue || cell_take) begin
        cell_count <= cell_count + {3'd0, arrive_valid} - {3'd0, cell_take};
        outstanding <= outstanding + {3'd0, issue} - {3'd0, cell_take};
      end
    end
  end

  assign cell_valid = cell_count != 4'd0;
  assign cell_data = cell_fifo[cell_read];

endmodule
