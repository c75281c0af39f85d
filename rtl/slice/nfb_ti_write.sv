// Time interleaver write stream

module nfb_ti_write
  import nfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [CELL_BITS-1:0]      in_cell,
  output logic                      in_ready,
  output logic                      need_dummy,
  input  logic [9:0]                ti_cells_shadow,
  input  logic [39:0]               symbol_cells_shadow,
  input  logic [15:0]               commit_block,
  input  logic                      commit_armed,
  output logic                      commit_taken,
  output logic [15:0]               block_count,
  output logic [9:0]                active_ti_cells,
  output logic                      first_block_done,
  input  logic                      read_busy,
  input  logic [11:0]               read_position,
  input  logic [11:0]               read_cleared,
  output logic                      block_complete,
  output logic [9:0]                block_cells,
  output logic [39:0]               block_symbol_cells,
  output logic [11:0]               block_modulus,
  output logic [11:0]               block_multiplier,
  output logic                      request_valid,
  output logic [BANKS-1:0]          request_bank,
  output logic [BANK_ADDR_BITS-1:0] request_row,
  output logic                      request_half,
  output logic [CELL_BITS-1:0]      request_cell,
  input  logic                      request_grant
);

  localparam int DEPTH = 4;
  localparam int DUMMY_LAG = 64;

  typedef enum logic [2:0] {
    BEGIN,
    DRAIN,
    START,
    RUN,
    FLUSH
  } state_t;

  state_t                    state;
  logic                      fresh;
  logic                      restart;
  logic                      linked;
  logic [9:0]                cells;
  logic [39:0]               symbol_cells;
  logic [11:0]               modulus;
  logic [CELL_BITS-1:0]      buffer [2];
  logic                      buffer_head;
  logic [1:0]                buffer_count;
  logic                      buffer_push;
  logic [1:0]                buffer_count_next;
  logic                      commit_now;
  logic [9:0]                commit_cells;
  logic                      restart_now;
  logic [1:0]                position_symbol;
  logic [9:0]                position_carrier;
  logic [11:0]               position;
  logic                      fill;
  logic                      last;
  logic [1:0]                next_symbol;
  logic [9:0]                next_carrier;
  logic [9:0]                next_symbol_cells;
  logic                      issue;
  logic                      advance;
  logic [11:0]               address;
  logic [11:0]               multiplier_next;
  logic [2:0]                pending;
  logic                      map_valid;
  logic [BANKS-1:0]          map_bank;
  logic [BANK_ADDR_BITS-1:0] map_row;
  logic [16:0]               map_tag;
  logic [BANKS-1:0]          fifo_bank [DEPTH];
  logic [BANK_ADDR_BITS-1:0] fifo_row [DEPTH];
  logic [16:0]               fifo_tag [DEPTH];
  logic [1:0]                fifo_write;
  logic [1:0]                fifo_read;
  logic [2:0]                fifo_count;
  logic                      pop;
  logic [12:0]               write_index;
  logic [12:0]               follow_index;
  logic [12:0]               lag;
  logic [12:0]               on_the_way;

  // Buffer two input cells
  // Two entries let in_ready come from a register at full rate.
  assign buffer_push = in_valid & in_ready;
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer[0] <= '0;
      buffer[1] <= '0;
      buffer_head <= 1'b0;
      buffer_count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer[buffer_head ^ buffer_count[0]] <= in_cell;
      end
      if (issue) begin
        buffer_head <= ~buffer_head;
      end
      buffer_count <= buffer_count_next;
      in_ready <= buffer_count_next != 2'd2;
    end
  end

  // Check the commit
  assign commit_now = commit_armed && commit_block == block_count;
  assign commit_cells = ti_cells_shadow < 10'd8 ? 10'd8 : (ti_cells_shadow > 10'd840 ? 10'd840 : ti_cells_shadow);
  assign restart_now = fresh || (commit_now && commit_cells != cells);

  // Walk the positions of the block
  assign position = {position_carrier, position_symbol};
  assign next_symbol = position_symbol + 2'd1;
  assign next_carrier = position_carrier + {9'd0, position_symbol == 2'd3};
  assign next_symbol_cells = symbol_cells[10*next_symbol +: 10];

  assign issue = state == RUN && !fill && buffer_count != 2'd0 && pending != 3'(DEPTH) && (!linked || read_cleared > position);
  assign advance = state == RUN && (fill || issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BEGIN;
      fresh <= 1'b1;
      restart <= 1'b0;
      linked <= 1'b0;
      cells <= 10'd840;
      symbol_cells <= {4{10'd840}};
      modulus <= 12'd3359;
      commit_taken <= 1'b0;
      block_count <= '0;
      first_block_done <= 1'b0;
      position_symbol <= '0;
      position_carrier <= '0;
      fill <= 1'b0;
      last <= 1'b0;
    end else begin
      commit_taken <= 1'b0;
      unique case (state)
        BEGIN: begin
          if (buffer_count != 2'd0) begin
            if (commit_now) begin
              cells <= commit_cells;
              symbol_cells <= symbol_cells_shadow;
              modulus <= {commit_cells - 10'd1, 2'b11};
              commit_taken <= 1'b1;
            end
            fresh <= 1'b0;
            restart <= restart_now;
            state <= restart_now && read_busy ? DRAIN : START;
          end
        end
        DRAIN: begin
          if (!read_busy) begin
            state <= START;
          end
        end
        START: begin
          for (int s = 0; s < 4; s++) begin
            if (symbol_cells[10*s +: 10] == 10'd0) begin
              symbol_cells[10*s +: 10] <= 10'd1;
            end else if (symbol_cells[10*s +: 10] > cells) begin
              symbol_cells[10*s +: 10] <= cells;
            end
          end
          linked <= !restart;
          position_symbol <= '0;
          position_carrier <= '0;
          fill <= 1'b0;
          last <= 1'b0;
          state <= RUN;
        end
        RUN: begin
          if (advance) begin
            if (last) begin
              state <= FLUSH;
            end
            position_symbol <= next_symbol;
            position_carrier <= next_carrier;
            fill <= next_carrier >= next_symbol_cells;
            last <= {next_carrier, next_symbol} == modulus;
          end
        end
        FLUSH: begin
          if (block_complete) begin
            block_count <= block_count + 16'd1;
            first_block_done <= 1'b1;
            state <= BEGIN;
          end
        end
      endcase
    end
  end

  assign block_complete = state == FLUSH && pending == 3'd0 && (!linked || !read_busy);
  assign block_cells = cells;
  assign block_symbol_cells = symbol_cells;
  assign block_modulus = modulus;
  assign block_multiplier = multiplier_next;
  assign active_ti_cells = cells;

  // Generate the addresses, from m = 1 after a restart
  nfb_ti_addr u_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (state == START),
    .load_modulus    (modulus),
    .load_multiplier (restart ? 12'd1 : multiplier_next),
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
    .in_tag    ({address[0], buffer[buffer_head]}),
    .out_valid (map_valid),
    .out_bank  (map_bank),
    .out_row   (map_row),
    .out_tag   (map_tag)
  );

  // Queue the requests
  // pending also counts the map stages, which keeps the queue from overflowing.
  assign pop = request_valid & request_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        fifo_bank[e] <= '0;
        fifo_row[e] <= '0;
        fifo_tag[e] <= '0;
      end
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      pending <= '0;
    end else begin
      if (map_valid) begin
        fifo_bank[fifo_write] <= map_bank;
        fifo_row[fifo_write] <= map_row;
        fifo_tag[fifo_write] <= map_tag;
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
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
  assign request_half = fifo_tag[fifo_read][16];
  assign request_cell = fifo_tag[fifo_read][15:0];

  // Find the write position
  always_comb begin
    case (state)
      RUN: write_index = {1'b0, position};
      FLUSH: write_index = {1'b0, modulus} + 13'd1;
      default: write_index = '0;
    endcase
  end

  // Ask for dummy cells
  // While the read stream reads its block, ask when the write stream is more than DUMMY_LAG positions behind it.
  // Once it has finished its block, and in block 0, which follows no read, the block is read only when complete,
  // so ask while its remaining positions exceed the cells already on the way. Nothing is asked before the first
  // cell after reset, so that block 0 starts with a cell and takes the commit made for it.
  assign follow_index = read_busy ? {1'b0, read_position} : {1'b0, modulus} + 13'd1;
  assign lag = follow_index - write_index;
  assign on_the_way = {11'd0, buffer_count} + {12'd0, in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_dummy <= 1'b0;
    end else begin
      need_dummy <= !fresh && state != DRAIN && !lag[12] && (read_busy ? lag > 13'(DUMMY_LAG) : lag > on_the_way);
    end
  end

endmodule
