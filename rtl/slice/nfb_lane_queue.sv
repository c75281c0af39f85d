// Lane queue

module nfb_lane_queue
  import nfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LANES-1:0]                req_lanes,
  input  logic                            req_first,
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0]                lane_zero,
  output logic [CELL_BITS*LANES-1:0]      lane_cell,
  output logic                            slice_ready,
  output logic                            underrun,
  output logic                            short_symbol,
  input  logic                            write_start,
  input  logic                            write_half,
  input  logic                            write_done,
  input  logic [9:0]                      write_cells,
  output logic [1:0]                      half_free,
  output logic                            request_valid,
  output logic [BANKS-1:0]                request_bank,
  output logic [BANK_ADDR_BITS-1:0]       request_row,
  input  logic                            request_grant,
  input  logic [BANKS*BANK_DATA_BITS-1:0] capture
);

  localparam int SLOT_WORDS = 8;
  localparam int BACKLOG_BITS = 12;
  localparam int LANE_INDEX_BITS = LANES > 1 ? $clog2(LANES) : 1;

  typedef enum logic [1:0] {
    FREE,
    WRITING,
    COMPLETE,
    QUEUED
  } half_state_t;

  half_state_t               half_state [2];
  logic [9:0]                half_cells [2];
  logic                      queue_half;
  logic                      current;
  logic                      upcoming;
  logic                      current_next;
  logic                      slot_valid [2];
  logic                      slot_half [2];
  logic [8:0]                slot_words [2];
  logic [8:0]                slot_fetched [2];
  logic [8:0]                slot_arrived [2];
  logic [9:0]                slot_handed [2];
  logic [9:0]                slot_left [2];
  logic [LANES-1:0]          slot_enough [2];
  logic [3:0]                slot_index [2][LANES];
  logic                      valid_next [2];
  logic                      half_next [2];
  logic [8:0]                words_next [2];
  logic [8:0]                fetched_next [2];
  logic [8:0]                arrived_next [2];
  logic [9:0]                handed_next [2];
  logic [9:0]                left_next [2];
  logic                      wants_next [2];
  logic                      handed_load [2];
  logic                      fetched_load [2];
  logic [BANK_DATA_BITS-1:0] storage [2][SLOT_WORDS];
  logic [BANKS-1:0]          walk_bank [2];
  logic [BANK_ADDR_BITS-1:0] walk_row [2];
  logic                      take_slot;
  logic                      fetch_slot;
  logic                      fetch;
  logic                      release_fetch;
  logic                      release_discard;
  logic                      fetch_valid;
  logic                      fetch_tag_valid;
  logic                      fetch_slot_tag;
  logic [2:0]                fetch_index;
  logic [BANKS-1:0]          fetch_bank;
  logic                      arrive_valid;
  logic                      arrive_slot;
  logic [2:0]                arrive_index;
  logic [BANKS-1:0]          arrive_bank;
  logic                      arrive;
  logic [BANK_DATA_BITS-1:0] arrive_word;
  logic                      source;
  logic [CELL_BITS-1:0]      candidate [2][LANES];
  logic [LANES-1:0]          real_cell;
  logic [CELL_BITS-1:0]      lane_source [LANES];
  logic [2:0]                served;
  logic [2:0]                zeros;
  logic [BACKLOG_BITS-1:0]   backlog;
  logic [BACKLOG_BITS-1:0]   backlog_total;

  assign upcoming = ~current;
  assign current_next = req_first ? upcoming : current;

  // Take the next complete half into the free slot
  // One slot serves the current symbol and the other prefetches the next complete one, so the next
  // symbol can be ready before the current one has been requested to its end.
  assign take_slot = !slot_valid[upcoming] && half_state[queue_half] == COMPLETE && !req_first;

  // Fetch the word chosen a cycle earlier
  assign request_valid = fetch_valid;
  assign request_bank = walk_bank[fetch_slot];
  assign request_row = walk_row[fetch_slot];
  assign fetch = request_valid & request_grant;

  for (genvar s = 0; s < 2; s++) begin : walk
    nfb_bank_walk u_walk (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (take_slot && upcoming == 1'(s)),
      .clear_row (queue_half ? BANK_ADDR_BITS'(FI_ROW_BASE_B) : BANK_ADDR_BITS'(FI_ROW_BASE_A)),
      .step      (fetch && fetch_slot == 1'(s)),
      .bank      (walk_bank[s]),
      .row       (walk_row[s])
    );
  end

  // Free a half when its last word is fetched or its symbol is dropped
  assign release_fetch = fetch && slot_fetched[fetch_slot] + 9'd1 == slot_words[fetch_slot];
  assign release_discard = req_first && slot_valid[current] && slot_fetched[current] != slot_words[current];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= FREE;
      half_state[1] <= FREE;
      half_cells[0] <= '0;
      half_cells[1] <= '0;
      queue_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (write_start && write_half == 1'(h)) begin
          half_state[h] <= WRITING;
        end else if (write_done && write_half == 1'(h)) begin
          half_state[h] <= COMPLETE;
          half_cells[h] <= write_cells;
        end else if (take_slot && queue_half == 1'(h)) begin
          half_state[h] <= QUEUED;
        end else if (release_fetch && slot_half[fetch_slot] == 1'(h)) begin
          half_state[h] <= FREE;
        end else if (release_discard && slot_half[current] == 1'(h)) begin
          half_state[h] <= FREE;
        end
      end
      if (take_slot) begin
        queue_half <= ~queue_half;
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free[h] = half_state[h] == FREE;
    end
  end

  // Track the fetches to the capture registers
  // Fetches of a symbol dropped at req_first are cancelled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tag_valid <= 1'b0;
      fetch_slot_tag <= 1'b0;
      fetch_index <= '0;
      fetch_bank <= '0;
      arrive_valid <= 1'b0;
      arrive_slot <= 1'b0;
      arrive_index <= '0;
      arrive_bank <= '0;
    end else begin
      fetch_tag_valid <= fetch && !(req_first && fetch_slot == current);
      arrive_valid <= fetch_tag_valid && !(req_first && fetch_slot_tag == current);

      // Hold the tags between fetches, because each is read only under the valid loaded beside it
      if (fetch) begin
        fetch_slot_tag <= fetch_slot;
        fetch_index <= slot_fetched[fetch_slot][2:0];
        fetch_bank <= request_bank;
      end
      if (fetch_tag_valid) begin
        arrive_slot <= fetch_slot_tag;
        arrive_index <= fetch_index;
        arrive_bank <= fetch_bank;
      end
    end
  end

  assign arrive = arrive_valid && !(req_first && arrive_slot == current);

  always_comb begin
    arrive_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (arrive_bank[b]) begin
        arrive_word = arrive_word | capture[BANK_DATA_BITS*b +: BANK_DATA_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < SLOT_WORDS; w++) begin
          storage[s][w] <= '0;
        end
      end
    end else if (arrive) begin
      storage[arrive_slot][arrive_index] <= arrive_word;
    end
  end

  // Read the next cells of both slots ahead of the request
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < LANES; k++) begin
        candidate[s][k] = storage[s][slot_index[s][k][3:1]][CELL_BITS*slot_index[s][k][0] +: CELL_BITS];
      end
    end
  end

  // Hand out cells in request order
  // The beat that carries req_first already takes cells of the upcoming symbol.
  assign source = current_next;

  always_comb begin
    logic [LANE_INDEX_BITS-1:0] earlier;
    earlier = '0;
    served = '0;
    zeros = '0;
    for (int l = 0; l < LANES; l++) begin
      real_cell[l] = req_lanes[l] && slot_enough[source][earlier];
      lane_source[l] = candidate[source][earlier];
      served = served + {2'd0, real_cell[l]};
      zeros = zeros + {2'd0, req_lanes[l] && !real_cell[l]};
      earlier = earlier + LANE_INDEX_BITS'(req_lanes[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_zero <= '0;
      lane_cell <= '0;
      short_symbol <= 1'b0;
    end else begin
      // Skip a lane that was idle on the last beat and is not requested, as it already holds zeros
      for (int l = 0; l < LANES; l++) begin
        if (req_lanes[l] || lane_valid[l]) begin
          lane_valid[l] <= req_lanes[l];
          lane_zero[l] <= req_lanes[l] && !real_cell[l];
          lane_cell[CELL_BITS*l +: CELL_BITS] <= real_cell[l] ? lane_source[l] : '0;
        end
      end
      short_symbol <= req_first && slot_valid[current] && slot_left[current] != 10'd0;
    end
  end

  // Work out the next counts and the next fetch
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      valid_next[s] = slot_valid[s];
      half_next[s] = slot_half[s];
      words_next[s] = slot_words[s];
      fetched_next[s] = slot_fetched[s];
      arrived_next[s] = slot_arrived[s];
      handed_next[s] = slot_handed[s];
      left_next[s] = slot_left[s];
      if (req_first && current == 1'(s)) begin
        valid_next[s] = 1'b0;
        fetched_next[s] = '0;
        arrived_next[s] = '0;
        handed_next[s] = '0;
        left_next[s] = '0;
      end else if (take_slot && upcoming == 1'(s)) begin
        valid_next[s] = 1'b1;
        half_next[s] = queue_half;
        words_next[s] = 9'((half_cells[queue_half] + 10'd1) >> 1);
        fetched_next[s] = '0;
        arrived_next[s] = '0;
        handed_next[s] = '0;
        left_next[s] = half_cells[queue_half];
      end else begin
        if (fetch && fetch_slot == 1'(s)) begin
          fetched_next[s] = slot_fetched[s] + 9'd1;
        end
        if (arrive && arrive_slot == 1'(s)) begin
          arrived_next[s] = slot_arrived[s] + 9'd1;
        end
        if (source == 1'(s)) begin
          handed_next[s] = slot_handed[s] + {7'd0, served};
          left_next[s] = slot_left[s] - {7'd0, served};
        end
      end
      wants_next[s] = valid_next[s] && fetched_next[s] != words_next[s]
                      && 9'(fetched_next[s] - handed_next[s][9:1]) < 9'(SLOT_WORDS);

      // Load the counts only where they change
      handed_load[s] = (req_first && current == 1'(s)) || (take_slot && upcoming == 1'(s))
                       || (source == 1'(s) && served != '0);
      fetched_load[s] = (req_first && current == 1'(s)) || (take_slot && upcoming == 1'(s))
                        || (fetch && fetch_slot == 1'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_slot <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        slot_valid[s] <= 1'b0;
        slot_half[s] <= 1'b0;
        slot_words[s] <= '0;
        slot_fetched[s] <= '0;
        slot_arrived[s] <= '0;
        slot_handed[s] <= '0;
        slot_left[s] <= '0;
        slot_enough[s] <= '0;
        for (int k = 0; k < LANES; k++) begin
          slot_index[s][k] <= 4'(k);
        end
      end
    end else begin
      current <= current_next;
      fetch_valid <= wants_next[current_next] || wants_next[~current_next];
      fetch_slot <= wants_next[current_next] ? current_next : ~current_next;
      for (int s = 0; s < 2; s++) begin
        slot_half[s] <= half_next[s];
        slot_words[s] <= words_next[s];
        slot_arrived[s] <= arrived_next[s];
        if (fetched_load[s]) begin
          slot_fetched[s] <= fetched_next[s];
        end

        // Keep slot_enough and slot_index with the counts they follow
        if (handed_load[s]) begin
          slot_valid[s] <= valid_next[s];
          slot_handed[s] <= handed_next[s];
          slot_left[s] <= left_next[s];
          for (int k = 0; k < LANES; k++) begin
            slot_enough[s][k] <= valid_next[s] && left_next[s] > 10'(k);
            slot_index[s][k] <= handed_next[s][3:0] + 4'(k);
          end
        end
      end
    end
  end

  // Ready once the upcoming symbol has its first 16 cells, or all of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= !req_first && slot_valid[upcoming]
                     && (slot_arrived[upcoming] >= 9'(SLOT_WORDS) || slot_arrived[upcoming] == slot_words[upcoming]);
    end
  end

  // Pulse once per underrun cell
  // Underruns of one beat are spread over the following cycles. underrun is set whenever the
  // backlog is nonzero, so both hold while no cell is missing.
  assign backlog_total = backlog + BACKLOG_BITS'(zeros);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
      underrun <= 1'b0;
    end else if (underrun || zeros != '0) begin
      underrun <= backlog_total != '0;
      backlog <= backlog_total - BACKLOG_BITS'(backlog_total != '0);
    end
  end

endmodule
