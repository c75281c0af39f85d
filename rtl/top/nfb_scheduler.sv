// Carrier scheduler

module nfb_scheduler
  import nfb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run,
  input  logic [9:0]                       frame_quads,
  input  logic [CARRIER_BITS*SLICES-1:0]   slice_start,
  input  logic [CARRIER_BITS*SLICES-1:0]   slice_end,
  input  logic [SLICES-1:0]                slice_enable,
  input  logic [CARRIER_BITS*NOTCHES-1:0]  notch_start,
  input  logic [CARRIER_BITS*NOTCHES-1:0]  notch_end,
  input  logic [NOTCHES-1:0]               notch_enable,
  input  logic [15:0]                      commit_block,
  input  logic                             commit_armed,
  output logic                             commit_take,
  output logic                             preamble_active,
  output logic [31:0]                      symbol_count,
  output logic                             map_restart,
  output logic                             map_consume,
  input  logic                             map_written,
  input  logic [63:0]                      map_word,
  input  logic                             map_word_valid,
  input  logic                             l1_complete,
  input  logic                             l1_primed,
  output logic                             l1_start,
  output logic                             l1_done,
  output logic [LANES-1:0]                 l1_take,
  input  logic [SLICES-1:0]                slice_ready,
  output logic [SLICES-1:0]                slice_ready_seen,
  output logic [SLICES*LANES-1:0]          req_lanes,
  output logic [SLICES-1:0]                req_first,
  output logic                             beat_valid,
  output logic                             beat_first,
  output logic                             beat_preamble,
  output logic [3*LANES-1:0]               lane_owner,
  output logic [LANES-1:0]                 lane_sign,
  input  logic                             credit_return
);

  localparam int BEAT_BITS = 8 * LANES;
  localparam logic [CARRIER_BITS-1:0] LAST_BASE = CARRIER_BITS'(RASTER_CARRIERS - LANES);

  // lane owners
  localparam logic [2:0] OWNER_ZERO = 3'd0;
  localparam logic [2:0] OWNER_L1 = 3'd1;
  localparam logic [2:0] OWNER_PILOT = 3'd2;
  localparam logic [2:0] OWNER_CONTINUAL = 3'd3;
  localparam logic [2:0] OWNER_SLICE = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    BEATS
  } state_t;

  state_t                       state;
  logic                         preamble;
  logic [11:0]                  data_index;
  logic [9:0]                   frame_length;
  logic [CARRIER_BITS-1:0]      prep_carrier [LANES];
  logic [63:0]                  word_current;
  logic                         first_pending;
  logic                         last_loaded;
  logic                         cur_valid;
  logic                         cur_first;
  logic                         cur_last;
  logic [2:0]                   cur_owner [LANES];
  logic [LANES-1:0]             cur_sign;
  logic [LANES-1:0]             cur_take;
  logic [3:0]                   credits;
  logic                         credit_ok;
  logic                         issue;
  logic                         last_issue;
  logic                         all_ready;
  logic                         start_ok;
  logic                         crossing;
  logic                         load;
  logic [BEAT_BITS-1:0]         entries;
  logic [2:0]                   owner_next [LANES];
  logic [LANES-1:0]             take_next;
  logic                         enter_preamble;
  logic                         enter_data;
  logic                         frame_end;
  logic                         block_start;
  logic                         refetch;
  logic                         beat_busy;

  // Check readiness of the enabled slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ready_seen <= '0;
    end else begin
      slice_ready_seen <= slice_ready;
    end
  end

  assign all_ready = &(slice_ready_seen | ~slice_enable);
  assign start_ok = preamble ? l1_primed : all_ready;

  // Issue a beat against a credit
  assign credit_ok = credits != 4'd0;
  assign issue = state == BEATS && cur_valid && credit_ok;
  assign last_issue = issue && cur_last;

  // The assertion checks that no more credits come back than beats left, so that at most
  // REQUEST_LATENCY beats are in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(REQUEST_LATENCY);
    end else begin
      assert (credits <= 4'(REQUEST_LATENCY));
      if (issue && !credit_return) begin
        credits <= credits - 4'd1;
      end else if (credit_return && !issue) begin
        credits <= credits + 4'd1;
      end
    end
  end

  // Sequence the frame, a preamble and then the data symbols
  assign frame_end = data_index[1:0] == 2'd3 && data_index[11:2] == frame_length - 10'd1;
  assign enter_preamble = state == IDLE && run && l1_complete;
  assign enter_data = last_issue && (preamble || !frame_end);
  assign block_start = symbol_count[1:0] == 2'd0 && symbol_count[17:2] == commit_block;

  // Fetch the map again after a map write while the symbol waits to start
  // The symbol then uses the new entries, although its first words were already read.
  assign refetch = map_written && state == WAIT && !(cur_valid && start_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      preamble <= 1'b0;
      data_index <= '0;
      frame_length <= 10'd1;
      symbol_count <= '0;
      commit_take <= 1'b0;
      map_restart <= 1'b0;
      l1_start <= 1'b0;
      l1_done <= 1'b0;
    end else begin
      commit_take <= enter_data && commit_armed && block_start;
      map_restart <= enter_preamble || enter_data || refetch;
      l1_start <= enter_preamble;
      l1_done <= last_issue && preamble;
      case (state)
        IDLE: begin
          if (enter_preamble) begin
            state <= WAIT;
            preamble <= 1'b1;
            frame_length <= (frame_quads == '0) ? 10'd1 : frame_quads;
          end
        end
        WAIT: begin
          if (cur_valid && start_ok) begin
            state <= BEATS;
            if (!preamble) begin
              symbol_count <= symbol_count + 32'd1;
            end
          end
        end
        default: begin
          if (last_issue) begin
            state <= enter_data ? WAIT : IDLE;
            preamble <= 1'b0;
            data_index <= preamble ? 12'd0 : data_index + 12'd1;
          end
        end
      endcase
    end
  end

  assign preamble_active = state != IDLE && preamble;

  // Prepare the next beat from the pilot map and the carrier ranges
  // A beat never straddles two map words because LANES divides 8.
  assign crossing = prep_carrier[0][2:0] == 3'd0;
  assign load = state != IDLE && !last_loaded && (!cur_valid || issue) && (!crossing || map_word_valid);
  assign map_consume = load && crossing;
  assign entries = crossing ? map_word[BEAT_BITS-1:0] : word_current[BEAT_BITS-1:0];

  for (genvar l = 0; l < LANES; l++) begin : g_classify
    logic [CARRIER_BITS-1:0] carrier;
    logic [7:0]              entry;
    logic                    notched;
    logic [SLICES-1:0]       hit;

    assign carrier = prep_carrier[l];
    assign entry = entries[8*l +: 8];

    always_comb begin
      notched = 1'b0;
      for (int b = 0; b < NOTCHES; b++) begin
        if (notch_enable[b]
            && carrier >= notch_start[CARRIER_BITS*b +: CARRIER_BITS]
            && carrier <= notch_end[CARRIER_BITS*b +: CARRIER_BITS]) begin
          notched = 1'b1;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        hit[s] = slice_enable[s]
                 && carrier >= slice_start[CARRIER_BITS*s +: CARRIER_BITS]
                 && carrier <= slice_end[CARRIER_BITS*s +: CARRIER_BITS];
      end
    end

    // Pick the owner, first match wins
    // A notched preamble carrier still uses up its L1 cell unless it is a preamble pilot.
    always_comb begin
      owner_next[l] = OWNER_ZERO;
      take_next[l] = 1'b0;
      if (preamble) begin
        take_next[l] = !entry[6];
        if (notched) begin
          owner_next[l] = OWNER_ZERO;
        end else if (entry[6]) begin
          owner_next[l] = OWNER_PILOT;
        end else begin
          owner_next[l] = OWNER_L1;
        end
      end else if (notched) begin
        owner_next[l] = OWNER_ZERO;
      end else if (entry[4]) begin
        owner_next[l] = OWNER_CONTINUAL;
      end else if (entry[{1'b0, data_index[1:0]}]) begin
        owner_next[l] = OWNER_PILOT;
      end else begin
        for (int s = SLICES - 1; s >= 0; s--) begin
          if (hit[s]) begin
            owner_next[l] = OWNER_SLICE + 3'(s);
          end
        end
      end
    end
  end

  // Nothing is loaded until a symbol starts, so last_loaded resets to 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      first_pending <= 1'b0;
      last_loaded <= 1'b1;
    end else begin
      if (map_restart) begin
        cur_valid <= 1'b0;
      end else if (load) begin
        cur_valid <= 1'b1;
      end else if (issue) begin
        cur_valid <= 1'b0;
      end
      if (map_restart) begin
        first_pending <= 1'b1;
        last_loaded <= 1'b0;
      end else if (load) begin
        first_pending <= 1'b0;
        last_loaded <= prep_carrier[0] == LAST_BASE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_restart) begin
      for (int l = 0; l < LANES; l++) begin
        prep_carrier[l] <= CARRIER_BITS'(l);
      end
    end else if (load) begin
      for (int l = 0; l < LANES; l++) begin
        prep_carrier[l] <= prep_carrier[l] + CARRIER_BITS'(LANES);
      end
    end
    if (load) begin
      word_current <= (crossing ? map_word : word_current) >> BEAT_BITS;
      cur_first <= first_pending;
      cur_last <= prep_carrier[0] == LAST_BASE;
      for (int l = 0; l < LANES; l++) begin
        cur_owner[l] <= owner_next[l];
        cur_sign[l] <= entries[8*l+5];
      end
      cur_take <= take_next;
    end
  end

  // Register the request, the lane owners and the beat tags
  // All of these are 0 after a cycle without an issue, so they need a clock only with an issue or beat_valid.
  assign beat_busy = issue || beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_lanes <= '0;
      req_first <= '0;
      l1_take <= '0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_preamble <= 1'b0;
    end else if (beat_busy) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          req_lanes[LANES*s+l] <= issue && cur_owner[l] == OWNER_SLICE + 3'(s);
        end
        req_first[s] <= issue && cur_first && !preamble && slice_enable[s];
      end
      l1_take <= issue ? cur_take : '0;
      beat_valid <= issue;
      beat_first <= issue && cur_first;
      beat_preamble <= issue && preamble;
    end
  end

  // Load the owners and signs with each issue
  // The merge reads them only with beat_valid, the cycle after an issue.
  always_ff @(posedge clk) begin
    if (issue) begin
      for (int l = 0; l < LANES; l++) begin
        lane_owner[3*l +: 3] <= cur_owner[l];
      end
      lane_sign <= cur_sign;
    end
  end

endmodule
