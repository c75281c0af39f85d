`timescale 1ns/1ps

// Frame builder top-level testbench

module nfb_tb;

  import nfb_pkg::LANES;
  import nfb_tb_pkg::*;

  localparam int BEATS = (RASTER + LANES - 1) / LANES;
  localparam int SYMBOL_BOUND = RASTER / LANES + 16;
  localparam int LATENCY_BOUND = 11;
  localparam int CREDITS = 11;
  localparam int PATH_CYCLES = 8;
  localparam int READY_RISE_CYCLES = 16;
  localparam int L1_HOLD_SLACK = 0;
  localparam int IDLE_LIMIT = 30000;

  // top registers
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h001;
  localparam int ADDR_STATUS = 'h002;
  localparam int ADDR_FRAME_SYMBOLS = 'h003;
  localparam int ADDR_SYMBOL_COUNT = 'h004;
  localparam int ADDR_COMMIT_BLOCK = 'h005;
  localparam int ADDR_COMMIT = 'h006;
  localparam int ADDR_SLICE_START = 'h008;
  localparam int ADDR_SLICE_END = 'h00C;
  localparam int ADDR_SLICE_ENABLE = 'h010;
  localparam int ADDR_NOTCH_START = 'h014;
  localparam int ADDR_NOTCH_END = 'h015;
  localparam int ADDR_NOTCH_ENABLE = 'h01C;
  localparam int ADDR_PILOT_SCALE_SP = 'h020;
  localparam int ADDR_PILOT_SCALE_CP = 'h021;
  localparam int ADDR_PILOT_SCALE_PRE = 'h022;
  localparam int ADDR_L1_SCALE = 'h023;
  localparam int ADDR_L1_MODE = 'h024;
  localparam int ADDR_L1_CELLS = 'h025;
  localparam int ADDR_L1_OFFSET = 'h026;
  localparam int ADDR_OUT_STALLS = 'h030;
  localparam int ADDR_MBIST = 'h040;
  localparam int ADDR_PILOT_MAP = 'h800;
  localparam logic [31:0] ID_VALUE = 32'h4E464203;

  // slice registers
  localparam int SLICE_ID = 'h00;
  localparam int SLICE_TI_CELLS = 'h01;
  localparam int SLICE_SYMBOL_CELLS = 'h02;
  localparam int SLICE_COMMIT_BLOCK = 'h06;
  localparam int SLICE_COMMIT = 'h07;
  localparam int SLICE_STATUS = 'h08;
  localparam int SLICE_BLOCK_COUNT = 'h09;
  localparam int SLICE_DUMMY_COUNT = 'h0A;
  localparam int SLICE_UNDERRUNS = 'h0B;
  localparam int SLICE_SHORT_SYMBOLS = 'h0C;
  localparam int SLICE_FRAME_ERRORS = 'h0D;
  localparam int SLICE_HEADER_SCALE = 'h0E;
  localparam int SLICE_ACTIVE_TI_CELLS = 'h0F;
  localparam int SLICE_MBIST = 'h20;
  localparam int SLICE_PLP = 'h40;
  localparam logic [15:0] SLICE_ID_VALUE = 16'h5C02;

  // memory-test registers from each controller's base; controller 4 is the top's
  localparam int MBIST_CTRL = 0;
  localparam int MBIST_STATUS = 1;
  localparam int MBIST_FAIL = 2;
  localparam int MBIST_CYCLES = 3;
  localparam int MBIST_INJECT_ROW = 4;
  localparam int MBIST_INJECT_BIT = 5;
  localparam int MBIST_TOP = 4;
  localparam int MBIST_TEST_CYCLES = 11268;
  localparam logic [15:0] MBIST_BUSY = 16'h0001;
  localparam logic [15:0] MBIST_DONE = 16'h0002;
  localparam logic [15:0] MBIST_REFUSED = 16'h0004;
  localparam logic [15:0] MBIST_FAILED = 16'h0008;

  // pilot map writes sent in the test window, which must never land
  localparam logic [31:0] STRAY_WORD_LOW = 32'h5EC7_1D0E;
  localparam logic [31:0] STRAY_WORD_HIGH = 32'hC0DE_7A91;

  // ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [3:0] bicm_valid;
  wire [3:0] bicm_ready;
  logic [63:0] bicm_cell;
  logic bicm_l1_valid;
  wire bicm_l1_ready;
  logic [15:0] bicm_l1_cell;
  wire ifft_valid;
  logic ifft_ready;
  wire [24*LANES-1:0] ifft_iq;
  wire ifft_first;
  wire ifft_preamble;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [20:0] scan_in;
  wire [20:0] scan_out;

  nfb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .bicm_valid    (bicm_valid),
    .bicm_ready    (bicm_ready),
    .bicm_cell     (bicm_cell),
    .bicm_l1_valid (bicm_l1_valid),
    .bicm_l1_ready (bicm_l1_ready),
    .bicm_l1_cell  (bicm_l1_cell),
    .ifft_valid    (ifft_valid),
    .ifft_ready    (ifft_ready),
    .ifft_iq       (ifft_iq),
    .ifft_first    (ifft_first),
    .ifft_preamble (ifft_preamble),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.692;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // a case may shorten reg_clk's half period for a while
  real reg_half_ns = 20.0;

  initial begin
    reg_clk = 1'b0;
    #13.1;
    forever #(reg_half_ns) reg_clk = ~reg_clk;
  end

  // run state
  string test_name;
  bit map_programmed;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  bit failed;
  bit passed;
  int unsigned random_state;
  int unsigned filler_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // reg_wdata of a read is free, so it carries noise that the streams do not see
  function automatic logic [31:0] next_filler();
    filler_state = filler_state ^ (filler_state << 13);
    filler_state = filler_state ^ (filler_state >> 17);
    filler_state = filler_state ^ (filler_state << 5);
    return filler_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic void fail(string reason);
    if (failed || passed) return;
    failed = 1;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, reason);
    $finish;
  endfunction

  function automatic string iq_text(logic [23:0] iq);
    return $sformatf("(%0d,%0d)", $signed(iq[23:12]), $signed(iq[11:0]));
  endfunction

  // model state

  // pilot map
  logic [7:0] pilot_class [4096];

  // top registers that act at once
  int frame_symbols;
  int pilot_scale_sp;
  int pilot_scale_cp;
  int pilot_scale_pre;
  int l1_scale;
  int l1_mode;
  int l1_cells;
  int l1_offset;

  // staged top shadows and their versions by output block
  int stage_start [4];
  int stage_end [4];
  int stage_enable;
  int stage_notch_low [4];
  int stage_notch_high [4];
  int stage_notch_enable;
  int top_versions;
  int top_from [8];
  int top_start [8][4];
  int top_end [8][4];
  int top_enable [8];
  int notch_low [8][4];
  int notch_high [8][4];
  int notch_enable [8];

  // slice tables
  int plp_mode [4][8];
  int plp_scale [4][8];
  int plp_frame_cells [4][8];
  logic [15:0] plp_header [4][8];
  int header_scale [4];

  // staged slice shadows and their versions by TI block
  int stage_columns [4];
  int stage_cells [4][4];
  int slice_versions [4];
  int slice_from [4][8];
  int slice_columns [4][8];
  int slice_cells [4][8][4];

  // BICM streams
  logic [15:0] send_queue [4][$];
  int expected_queue [4][$];
  bit in_frame [4];
  int frame_left [4];
  int frame_errors_model [4];
  int plp_rotation [4][4];
  int plp_rotation_size [4];
  int plp_rotation_next [4];
  bit bicm_enable;
  bit bicm_pending [4];
  int bicm_accepted [4];
  int stream_position [4];
  bit pause_armed [4];
  int pause_window_low [4];
  int pause_window_high [4];
  int pause_length [4];
  int pause_left [4];
  int pause_count [4];
  int truncate_next [4];
  int bicm_limit [4];
  bit midframe_armed [4];
  int midframe_length [4];
  bit orphan_next [4];
  int stop_at [4];
  int planned_lengths [4][$];

  // L1 stream
  logic [15:0] l1_send_queue [$];
  int l1_plan [$];
  bit l1_enable;
  bit l1_pending;
  int l1_pause_at;
  int l1_sent;
  int l1_build [2840];
  int l1_build_cells;
  int l1_position;
  int l1_done [$];
  int l1_done_cells [$];
  int l1_blocks_complete;
  int l1_held_accepts;
  int l1_worst_held;
  longint l1_ready_cycle;
  int l1_current [2840];
  int l1_current_cells;

  // monitor state
  int ready_mode;
  int stall_left;
  bit carriers_unchecked;
  bit run_expected;
  bit stop_at_frame_end;
  bit stopped;
  bit symbol_active;
  bit symbol_preamble;
  int symbol_beat;
  int frame_position;
  int frame_length;
  int data_count;
  int phase;
  int symbol_block;
  int symbol_index;
  int symbol_version;
  longint symbol_first_cycle;
  longint last_first_cycle;
  bit last_first_valid;
  bit first_data_seen;
  int worst_symbol_cycles;
  bit bound_check;
  int preambles_checked;
  int l1_carrier;
  int l1_start;
  longint idle_cycles;
  longint beats_transferred;
  longint stall_cycles;
  int stall_before [$];
  bit beat_shown;
  longint shown_cycle;
  logic [24*LANES-1:0] shown_iq;
  logic shown_first;
  logic shown_preamble;
  longint transfer_cycle [CREDITS];
  longint previous_request;
  int worst_latency;
  longint latency_beats;

  // memory-test plan of each controller and the test window
  bit inject_on [5];
  int inject_macro [5];
  int inject_bit [5];
  int inject_row [5];
  int inject_element [5];
  bit mbist_refused [5];
  bit mbist_closed;
  bit refuse_in_bring_up;
  longint mbist_first_cycle;
  longint mbist_last_cycle;

  // slice symbol and block assembly
  logic [23:0] symbol_iq [4][840];
  int symbol_carrier [4][840];
  longint symbol_cycle [4][840];
  int symbol_fill [4];
  logic [23:0] block_iq [4][3360];
  int block_carrier [4][3360];
  longint block_cycle [4][3360];
  bit block_seen [4][3360];
  int slice_symbols [4];
  int underruns_model [4];
  int short_model [4];
  bit short_pending [4];
  bit allow_mismatch;
  int blocks_checked [4];
  int cells_checked [4];
  int dummies_seen [4];
  int dummies_through [4][$];
  int strict_block [4];
  bit strict_checked [4];
  int fi_order [1024];

  // reference model

  function automatic int top_version_for(int block);
    int version;
    version = 0;
    for (int v = 0; v < top_versions; v++) if (top_from[v] <= block) version = v;
    return version;
  endfunction

  function automatic int slice_version_for(int slice, int block);
    int version;
    version = 0;
    for (int v = 0; v < slice_versions[slice]; v++) if (slice_from[slice][v] <= block) version = v;
    return version;
  endfunction

  function automatic bit notched(int version, int carrier);
    for (int b = 0; b < 4; b++)
      if (notch_enable[version][b] && carrier >= notch_low[version][b] && carrier <= notch_high[version][b]) return 1;
    return 0;
  endfunction

  function automatic int owner(int version, int carrier);
    for (int s = 0; s < 4; s++)
      if (top_enable[version][s] && carrier >= top_start[version][s] && carrier <= top_end[version][s]) return s;
    return -1;
  endfunction

  function automatic bit staged_notched(int carrier);
    for (int b = 0; b < 4; b++)
      if (stage_notch_enable[b] && carrier >= stage_notch_low[b] && carrier <= stage_notch_high[b]) return 1;
    return 0;
  endfunction

  // data carriers that the staged top shadows give a slice in one phase
  function automatic int staged_cells(int slice, int symbol_phase);
    int count;
    count = 0;
    if (!stage_enable[slice]) return 0;
    for (int k = stage_start[slice]; k <= stage_end[slice]; k++) begin
      bit taken;
      taken = 0;
      for (int s = 0; s < slice; s++)
        if (stage_enable[s] && k >= stage_start[s] && k <= stage_end[s]) taken = 1;
      if (!taken && !staged_notched(k) && !pilot_class[k][4] && !pilot_class[k][symbol_phase]) count++;
    end
    return count;
  endfunction

  // derive the slice shadows from the staged top shadows
  function automatic void stage_slice_cells(int slice, int columns);
    int widest;
    widest = 8;
    for (int s = 0; s < 4; s++) begin
      stage_cells[slice][s] = staged_cells(slice, s);
      if (stage_cells[slice][s] > widest) widest = stage_cells[slice][s];
    end
    stage_columns[slice] = columns > widest ? columns : widest;
  endfunction

  function automatic void add_top_version(int block);
    int v;
    v = top_versions;
    top_versions++;
    top_from[v] = block;
    for (int s = 0; s < 4; s++) begin
      top_start[v][s] = stage_start[s];
      top_end[v][s] = stage_end[s];
      notch_low[v][s] = stage_notch_low[s];
      notch_high[v][s] = stage_notch_high[s];
    end
    top_enable[v] = stage_enable;
    notch_enable[v] = stage_notch_enable;
  endfunction

  function automatic void add_slice_version(int slice, int block);
    int v;
    v = slice_versions[slice];
    slice_versions[slice]++;
    slice_from[slice][v] = block;
    slice_columns[slice][v] = stage_columns[slice];
    for (int s = 0; s < 4; s++) slice_cells[slice][v][s] = stage_cells[slice][s];
  endfunction

  function automatic logic [23:0] stored_iq(int slice, logic [15:0] entry);
    if (entry[15]) return map_header(entry[1:0], header_scale[slice]);
    return map_label(entry[11:0], plp_mode[slice][entry[14:12]], plp_scale[slice][entry[14:12]]);
  endfunction

  function automatic logic [23:0] dummy_iq(int slice);
    return map_header(DUMMY_LABEL[1:0], header_scale[slice]);
  endfunction

  function automatic string stored_text(logic [15:0] entry);
    if (entry[15]) return $sformatf("header PLP %0d bits %0d", entry[14:12], entry[1:0]);
    return $sformatf("data PLP %0d label 0x%03h", entry[14:12], entry[11:0]);
  endfunction

  // queue the stored cells as the packetizer emits them
  // Bit 16 marks a place where a dummy cell may go.
  function automatic void packetize(int slice, logic [15:0] entry);
    int p;
    int length;
    p = entry[14:12];
    if (entry[15]) begin
      if (in_frame[slice]) frame_errors_model[slice]++;
      for (int h = 0; h < HEADER_CELLS; h++)
        expected_queue[slice].push_back({15'd0, h == 0 && !in_frame[slice], 1'b1, entry[14:12], 10'd0, header_bits(plp_header[slice][p], h)});
      expected_queue[slice].push_back({15'd0, 1'b0, 1'b0, entry[14:0]});
      length = plp_frame_cells[slice][p] == 0 ? 1 : plp_frame_cells[slice][p];
      frame_left[slice] = length - 1;
      in_frame[slice] = frame_left[slice] > 0;
      stream_position[slice] += HEADER_CELLS + 1;
    end else if (in_frame[slice]) begin
      expected_queue[slice].push_back({15'd0, 1'b0, 1'b0, entry[14:0]});
      frame_left[slice]--;
      in_frame[slice] = frame_left[slice] > 0;
      stream_position[slice]++;
    end else begin
      expected_queue[slice].push_back({15'd0, 1'b1, 1'b0, entry[14:0]});
      frame_errors_model[slice]++;
      stream_position[slice]++;
    end
  endfunction

  function automatic void generate_frame(int slice);
    int p;
    int length;
    logic [15:0] entry;
    p = plp_rotation[slice][plp_rotation_next[slice]];
    plp_rotation_next[slice] = (plp_rotation_next[slice] + 1) % plp_rotation_size[slice];
    length = plp_frame_cells[slice][p] == 0 ? 1 : plp_frame_cells[slice][p];
    if (truncate_next[slice] > 0) begin
      length = truncate_next[slice];
      truncate_next[slice] = 0;
    end
    for (int i = 0; i < length; i++) begin
      entry = {i == 0, 3'(p), 12'(next_random())};
      send_queue[slice].push_back(entry);
      packetize(slice, entry);
    end
    if (orphan_next[slice] && !in_frame[slice]) begin
      entry = {1'b0, 3'(p), 12'(next_random())};
      send_queue[slice].push_back(entry);
      packetize(slice, entry);
      orphan_next[slice] = 0;
    end
  endfunction

  function automatic void generate_l1_block();
    int length;
    length = l1_plan.size() > 0 ? l1_plan.pop_front() : l1_cells;
    for (int i = 0; i < length; i++) l1_send_queue.push_back({i == 0, 3'd0, 12'(next_random())});
  endfunction

  // take one accepted L1 cell into the preamble builder
  function automatic void l1_take(logic [15:0] entry);
    if (entry[15]) begin
      l1_position = 0;
      l1_build_cells = l1_cells;
    end
    // the output runs at most 11 beats behind the preamble's reads
    if (l1_done.size() > 0 || (symbol_active && symbol_preamble && symbol_beat < BEATS - 16)) begin
      l1_held_accepts++;
      if (l1_held_accepts > l1_worst_held) l1_worst_held = l1_held_accepts;
      if (l1_held_accepts > L1_HOLD_SLACK)
        fail($sformatf("bicm_l1_ready: %0d L1 cells taken while a complete block is held or read", l1_held_accepts));
    end
    l1_build[l1_position] = entry[11:0];
    l1_position++;
    if (l1_position == l1_build_cells) begin
      for (int i = 0; i < l1_build_cells; i++) l1_done.push_back(l1_build[i]);
      l1_done_cells.push_back(l1_build_cells);
      l1_blocks_complete++;
      l1_position = 0;
    end
  endfunction

  // FI position a holds TI output cell fi_order[a]
  function automatic void build_fi_order(int cells);
    int q;
    q = 0;
    for (int t = 0; t < 1024; t++) begin
      int a;
      a = bit_reverse10(t);
      if (a < cells) begin
        fi_order[a] = q;
        q++;
      end
    end
  endfunction

  // block check

  function automatic void miss_slice(int slice, int block, int position, string what, logic [23:0] expected, logic [23:0] actual);
    $display("MISS slice %0d block %0d symbol %0d carrier %0d cycle %0d: %s, expected %s got %s",
             slice, block, position % 4, block_carrier[slice][position], block_cycle[slice][position],
             what, iq_text(expected), iq_text(actual));
    fail($sformatf("slice %0d cell differs from the reference (block %0d)", slice, block));
  endfunction

  // undo FI and TI, then walk the packetizer stream
  // A dummy can take any place at a frame boundary except block 0's first, which holds the stream's first cell.
  function automatic void check_block(int slice, int block);
    int version;
    int columns;
    int cells;
    int dummies;
    int place;
    version = slice_version_for(slice, block);
    columns = slice_columns[slice][version];
    cells = 0;
    dummies = 0;
    place = 0;
    for (int j = 0; j < 4 * columns; j++) begin
      logic [23:0] actual;
      bit boundary;
      logic [15:0] entry;
      if (failed) return;
      if (j / 4 >= slice_cells[slice][version][j % 4]) continue;
      place++;
      if (!block_seen[slice][j]) begin
        if (expected_queue[slice].size() == 0) miss_slice(slice, block, j, "stream ran dry under a discarded cell", 24'd0, 24'd0);
        else void'(expected_queue[slice].pop_front());
        continue;
      end
      actual = block_iq[slice][j];
      if (expected_queue[slice].size() == 0) begin
        boundary = !in_frame[slice];
        entry = 16'd0;
      end else begin
        boundary = expected_queue[slice][0][16];
        entry = expected_queue[slice][0][15:0];
      end
      if (expected_queue[slice].size() > 0 && stored_iq(slice, entry) === actual) begin
        if (block == strict_block[slice] && place == 2 && !(boundary && entry[15]))
          miss_slice(slice, block, j, "second cell of the block is not a FECFrame's first header cell", stored_iq(slice, entry), actual);
        void'(expected_queue[slice].pop_front());
        cells++;
      end else if (boundary && (block > 0 || place > 1) && actual === dummy_iq(slice)) begin
        if (block == strict_block[slice] && place > 1)
          miss_slice(slice, block, j, $sformatf("dummy at cell %0d of a block that takes one at its first cell only", place),
                     stored_iq(slice, entry), actual);
        dummies++;
      end else if (expected_queue[slice].size() == 0) begin
        miss_slice(slice, block, j, "no cell was sent for this place", 24'd0, actual);
      end else if (actual === dummy_iq(slice)) begin
        miss_slice(slice, block, j, $sformatf("dummy where no dummy may go, before %s", stored_text(entry)), stored_iq(slice, entry), actual);
      end else begin
        miss_slice(slice, block, j, stored_text(entry), stored_iq(slice, entry), actual);
      end
    end
    if (block == strict_block[slice]) strict_checked[slice] = 1;
    blocks_checked[slice]++;
    cells_checked[slice] += cells;
    dummies_seen[slice] += dummies;
    dummies_through[slice].push_back(dummies_seen[slice]);
    $display("  slice %0d block %0d: %0d cells and %0d dummies match (N %0d)", slice, block, cells, dummies, columns);
  endfunction

  // place one data symbol of a slice into its own TI block
  // Requests past n_s get zero I/Q, and cells that were never requested are dropped unseen.
  function automatic void close_slice_symbol(int slice);
    int version;
    int cells;
    int block;
    int index;
    block = slice_symbols[slice] / 4;
    index = slice_symbols[slice] % 4;
    if (index != phase) fail($sformatf("bench plan: slice %0d symbol %0d in phase %0d", slice, index, phase));
    version = slice_version_for(slice, block);
    cells = slice_cells[slice][version][index];
    if (symbol_fill[slice] != cells && !allow_mismatch)
      fail($sformatf("bench plan: slice %0d got %0d carriers in data symbol %0d, its n_s is %0d",
                     slice, symbol_fill[slice], data_count, cells));
    build_fi_order(cells);
    for (int a = 0; a < cells; a++) begin
      int j;
      j = 4 * fi_order[a] + index;
      block_seen[slice][j] = a < symbol_fill[slice];
      block_iq[slice][j] = symbol_iq[slice][a];
      block_carrier[slice][j] = symbol_carrier[slice][a];
      block_cycle[slice][j] = symbol_cycle[slice][a];
    end
    for (int a = cells; a < symbol_fill[slice]; a++)
      if (symbol_iq[slice][a] !== 24'd0)
        fail($sformatf("slice %0d carrier %0d: request past the symbol's %0d cells gives %s, expected zero",
                       slice, symbol_carrier[slice][a], cells, iq_text(symbol_iq[slice][a])));
    if (symbol_fill[slice] > cells) underruns_model[slice] += symbol_fill[slice] - cells;
    if (symbol_fill[slice] < cells) short_pending[slice] = 1;
    slice_symbols[slice]++;
    if (index == 3) check_block(slice, block);
  endfunction

  // output monitor

  function automatic void start_symbol(bit preamble);
    bit want_preamble;
    want_preamble = frame_position < 0;
    if (!run_expected && !stop_at_frame_end) fail("a symbol starts while RUN is 0");
    if (stopped) fail("a symbol starts after RUN = 0 ended the frame");
    if (preamble !== want_preamble)
      fail($sformatf("ifft_preamble is %0d at a symbol start, expected %0d (frame position %0d)", preamble, want_preamble, frame_position));
    if (first_data_seen && last_first_valid) begin
      longint span;
      span = cycle - last_first_cycle;
      if (span > worst_symbol_cycles) worst_symbol_cycles = int'(span);
      if (bound_check && span > SYMBOL_BOUND)
        fail($sformatf("symbol starts %0d cycles after the previous one, bound %0d", span, SYMBOL_BOUND));
    end
    last_first_cycle = cycle;
    last_first_valid = 1;
    symbol_first_cycle = cycle;
    symbol_active = 1;
    symbol_preamble = preamble;
    symbol_beat = 0;
    if (preamble) begin
      int block;
      if (l1_done_cells.size() == 0) begin
        fail("preamble starts without a complete L1 block");
        return;
      end
      l1_current_cells = l1_done_cells.pop_front();
      for (int i = 0; i < l1_current_cells; i++) l1_current[i] = l1_done.pop_front();
      l1_carrier = 0;
      l1_start = l1_offset >= l1_current_cells ? 0 : l1_offset;
      block = data_count > 0 ? (data_count - 1) / 4 : -1;
      symbol_version = top_version_for(block);
      frame_position = 0;
      frame_length = frame_symbols;
    end else begin
      first_data_seen = 1;
      phase = frame_position % 4;
      symbol_block = data_count / 4;
      symbol_index = data_count % 4;
      if (phase != symbol_index) fail("bench plan: frame phase and TI symbol differ");
      symbol_version = top_version_for(symbol_block);
      for (int s = 0; s < 4; s++) symbol_fill[s] = 0;

      // SHORT_SYMBOLS counts a symbol with cells left at the req_first that ends it
      for (int s = 0; s < 4; s++)
        if (top_enable[symbol_version][s] && short_pending[s]) begin
          short_model[s]++;
          short_pending[s] = 0;
        end
    end
  endfunction

  function automatic void end_symbol();
    symbol_active = 0;
    if (symbol_preamble) begin
      if (l1_ready_cycle < symbol_first_cycle) fail("bicm_l1_ready stays 0 up to the preamble's last beat");
      l1_held_accepts = 0;
      preambles_checked++;
      if (carriers_unchecked) $display("[%0d] preamble %0d complete, carriers not checked", cycle, preambles_checked);
      else $display("[%0d] preamble %0d exact, L1 block of %0d cells from offset %0d", cycle, preambles_checked,
                    l1_current_cells, l1_start);
      return;
    end
    $display("[%0d] data symbol %0d (block %0d, phase %0d) carriers exact outside the slices", cycle, data_count,
             symbol_block, phase);
    for (int s = 0; s < 4; s++) if (top_enable[symbol_version][s]) close_slice_symbol(s);
    data_count++;
    frame_position++;
    if (frame_position == frame_length) begin
      frame_position = -1;
      if (stop_at_frame_end) stopped = 1;
    end
  endfunction

  function automatic void expect_carrier(int carrier, logic [23:0] expected, logic [23:0] actual, string what);
    if (actual !== expected)
      fail($sformatf("%s symbol after %0d data symbols, carrier %0d (%s): expected %s got %s",
                     symbol_preamble ? "preamble" : "data", data_count, carrier, what, iq_text(expected), iq_text(actual)));
  endfunction

  function automatic void check_carrier(int carrier, logic [23:0] actual);
    logic [7:0] class_bits;
    if (carrier >= RASTER) begin
      expect_carrier(carrier, 24'd0, actual, "past the raster");
      return;
    end
    class_bits = pilot_class[carrier];
    if (symbol_preamble) begin
      int position;
      if (notched(symbol_version, carrier)) begin
        if (!class_bits[6]) l1_carrier++;
        expect_carrier(carrier, 24'd0, actual, "notch");
      end else if (class_bits[6]) begin
        expect_carrier(carrier, pilot_iq(class_bits[5], pilot_scale_pre), actual, "preamble pilot");
      end else begin
        position = (l1_start + l1_carrier) % l1_current_cells;
        l1_carrier++;
        expect_carrier(carrier, map_label(12'(l1_current[l1_input_index(position, l1_current_cells)]), l1_mode, l1_scale),
                       actual, $sformatf("L1 position %0d", position));
      end
      return;
    end
    if (notched(symbol_version, carrier)) begin
      expect_carrier(carrier, 24'd0, actual, "notch");
    end else if (class_bits[4]) begin
      expect_carrier(carrier, pilot_iq(class_bits[5], pilot_scale_cp), actual, "continual pilot");
    end else if (class_bits[phase]) begin
      expect_carrier(carrier, pilot_iq(class_bits[5], pilot_scale_sp), actual, "scattered pilot");
    end else begin
      int slice;
      slice = owner(symbol_version, carrier);
      if (slice < 0) begin
        expect_carrier(carrier, 24'd0, actual, "outside the slices");
      end else if (symbol_fill[slice] >= 840) begin
        fail($sformatf("slice %0d holds more than 840 carriers", slice));
      end else begin
        symbol_iq[slice][symbol_fill[slice]] = actual;
        symbol_carrier[slice][symbol_fill[slice]] = carrier;
        symbol_cycle[slice][symbol_fill[slice]] = cycle;
        symbol_fill[slice]++;
      end
    end
  endfunction

  function automatic void take_beat(logic [24*LANES-1:0] iq, logic first, logic preamble);
    if (first === 1'b1) begin
      if (symbol_active) fail($sformatf("ifft_first at beat %0d of a symbol", symbol_beat));
      start_symbol(preamble);
    end else if (first !== 1'b0) begin
      fail("ifft_first is unknown");
    end else if (!symbol_active) begin
      fail("beat without ifft_first at a symbol start");
    end
    if (failed) return;
    if (preamble !== symbol_preamble) fail($sformatf("ifft_preamble changes at beat %0d", symbol_beat));
    if (!carriers_unchecked)
      for (int l = 0; l < LANES; l++) check_carrier(LANES * symbol_beat + l, iq[24 * l +: 24]);
    symbol_beat++;
    if (symbol_beat == BEATS) end_symbol();
  endfunction

  // request latency of the beat that shows first in this cycle
  function automatic void measure_latency(logic first);
    longint request;
    longint span;
    longint stalls;
    if (first === 1'b1) begin
      request = cycle - PATH_CYCLES;
    end else begin
      request = previous_request + 1;
      if (beats_transferred >= CREDITS && transfer_cycle[beats_transferred % CREDITS] + 1 > request)
        request = transfer_cycle[beats_transferred % CREDITS] + 1;
    end
    previous_request = request;
    if (request < 0) request = 0;
    span = cycle - request;
    stalls = stall_before[cycle] - stall_before[request];
    span = span - stalls;
    latency_beats++;
    if (span > worst_latency) worst_latency = int'(span);
    if (span > LATENCY_BOUND)
      fail($sformatf("beat %0d: request latency %0d cycles, bound %0d", beats_transferred, span, LATENCY_BOUND));
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      0: ifft_ready = 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          ifft_ready = 1'b0;
        end else if (random_below(500) == 0) begin
          stall_left = 20 + random_below(60);
          ifft_ready = 1'b0;
        end else begin
          ifft_ready = random_below(4) != 0;
        end
      end
      2: ifft_ready = 1'b0;

      // ifft_valid is a register output, so the cycles planned in stall_left become stalls exactly
      3: begin
        ifft_ready = !(stall_left > 0 && ifft_valid === 1'b1);
        if (!ifft_ready) stall_left--;
      end
      default: ifft_ready = 1'b1;
    endcase
  endfunction

  function automatic void watch_output();
    bit stall;
    bit transfer;
    drive_ready();
    stall_before.push_back(int'(stall_cycles));
    if (ifft_valid === 1'bx || ifft_valid === 1'bz) begin
      fail("ifft_valid is unknown");
      return;
    end
    stall = ifft_valid && !ifft_ready;
    transfer = ifft_valid && ifft_ready;
    if (stall) stall_cycles++;
    if (beat_shown) begin
      if (!ifft_valid) fail("ifft_valid falls before the beat is taken");
      else if (ifft_iq !== shown_iq || ifft_first !== shown_first || ifft_preamble !== shown_preamble)
        fail("the beat changes during a stall");
    end else if (ifft_valid) begin
      beat_shown = 1;
      shown_cycle = cycle;
      shown_iq = ifft_iq;
      shown_first = ifft_first;
      shown_preamble = ifft_preamble;
      measure_latency(ifft_first);
    end
    if (transfer) begin
      beat_shown = 0;
      transfer_cycle[beats_transferred % CREDITS] = cycle;
      beats_transferred++;
      idle_cycles = 0;
      take_beat(ifft_iq, ifft_first, ifft_preamble);
    end else begin
      idle_cycles++;
      if (run_expected && !stopped && idle_cycles > IDLE_LIMIT)
        fail($sformatf("no beat for %0d cycles", IDLE_LIMIT));
    end
  endfunction

  // stream drivers

  function automatic void drive_bicm();
    for (int s = 0; s < 4; s++) begin
      if (bicm_pending[s]) begin
        void'(send_queue[s].pop_front());
        bicm_accepted[s]++;
        bicm_pending[s] = 0;
        if (midframe_armed[s] && send_queue[s].size() > 0 && !send_queue[s][0][15]) begin
          midframe_armed[s] = 0;
          pause_left[s] = midframe_length[s] + 1;
          pause_count[s]++;
          $display("[%0d] slice %0d stream pauses inside a frame for %0d cycles", cycle, s, midframe_length[s]);
        end
      end
      if (pause_left[s] > 0) pause_left[s]--;
      if (bicm_enable && send_queue[s].size() == 0 && pause_left[s] == 0
          && (stop_at[s] < 0 || stream_position[s] < stop_at[s])) begin
        if (pause_armed[s] && !in_frame[s] && stream_position[s] % 840 >= pause_window_low[s]
            && stream_position[s] % 840 <= pause_window_high[s]) begin
          pause_armed[s] = 0;
          pause_left[s] = pause_length[s];
          pause_count[s]++;
          $display("[%0d] slice %0d stream pauses for %0d cycles after %0d cells", cycle, s, pause_length[s], stream_position[s]);
        end else begin
          if (planned_lengths[s].size() > 0) truncate_next[s] = planned_lengths[s].pop_front();
          generate_frame(s);
        end
      end
      bicm_valid[s] = bicm_enable && pause_left[s] == 0 && send_queue[s].size() > 0
                      && (bicm_limit[s] < 0 || bicm_accepted[s] < bicm_limit[s]);
      bicm_cell[16 * s +: 16] = send_queue[s].size() > 0 ? send_queue[s][0] : 16'd0;
      if (bicm_valid[s] && bicm_ready[s] === 1'bx) fail($sformatf("bicm_ready[%0d] is unknown", s));
      bicm_pending[s] = bicm_valid[s] && bicm_ready[s] === 1'b1;
    end
  endfunction

  function automatic void drive_l1();
    if (bicm_l1_ready === 1'b1) l1_ready_cycle = cycle;
    if (l1_pending) begin
      l1_take(l1_send_queue.pop_front());
      l1_sent++;
      l1_pending = 0;
    end
    if (l1_enable && l1_send_queue.size() == 0) generate_l1_block();
    bicm_l1_valid = l1_enable && l1_send_queue.size() > 0 && (l1_pause_at < 0 || l1_sent < l1_pause_at);
    bicm_l1_cell = l1_send_queue.size() > 0 ? l1_send_queue[0] : 16'd0;
    if (bicm_l1_valid && bicm_l1_ready === 1'bx) fail("bicm_l1_ready is unknown");
    l1_pending = bicm_l1_valid && bicm_l1_ready === 1'b1;
  endfunction

  // check the closed ports during rst_n
  int release_cycles;

  function automatic void watch_reset();
    if (cycle > 3 && bicm_ready !== 4'd0) fail($sformatf("bicm_ready is %b during rst_n", bicm_ready));
    if (cycle > 3 && bicm_l1_ready !== 1'b0) fail("bicm_l1_ready is 1 during rst_n");
    if (cycle > 3 && ifft_valid !== 1'b0) fail("ifft_valid is 1 during rst_n");
    bicm_valid = 4'd0;
    bicm_l1_valid = 1'b0;
    ifft_ready = 1'b1;
    stall_before.push_back(int'(stall_cycles));
    release_cycles = 0;
  endfunction

  // In the test window the top takes no L1 cell and sends no beat. Each partition holds its bicm_ready at 0,
  // so the top's BICM ports take cells only until their own input registers are full, and stay closed then.
  localparam int WINDOW_READY_CYCLES = 8;
  int window_cycles;

  function automatic void watch_window();
    window_cycles++;
    if (bicm_l1_ready !== 1'b0 || ifft_valid !== 1'b0)
      fail($sformatf("test window: bicm_l1_ready %b, ifft_valid %b, expected 0", bicm_l1_ready, ifft_valid));
    if (window_cycles > WINDOW_READY_CYCLES && bicm_ready !== 4'd0)
      fail($sformatf("test window: bicm_ready %b %0d cycles after the cells were offered", bicm_ready, window_cycles));
  endfunction

  // a four-state start gives a falling edge at time 0, which is not a cycle
  always @(negedge clk) begin
    if ($realtime > 0) cycle++;
    if ($realtime > 0 && !failed && !passed) begin
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) fail("watchdog: the run took too long");
      if (rst_n !== 1'b1) begin
        watch_reset();
      end else begin
        if (release_cycles >= 0) begin
          release_cycles++;
          if (bicm_ready === 4'hF && bicm_l1_ready === 1'b1) release_cycles = -1;
          else if (release_cycles > READY_RISE_CYCLES)
            fail($sformatf("ready outputs %b/%b not up %0d cycles after rst_n", bicm_ready, bicm_l1_ready, READY_RISE_CYCLES));
        end
        if (mbist_closed) watch_window();
        watch_output();
        drive_bicm();
        drive_l1();
      end
    end
  end

  // register port

  bit reg_releasing;
  int reg_accesses;
  int reg_reset_cycles;

  // judge reg_ack from the second reg_clk cycle of reg_rst_n on
  always @(negedge reg_clk) begin
    if ($realtime > 0) begin
      reg_reset_cycles = reg_rst_n === 1'b0 ? reg_reset_cycles + 1 : 0;
      if (!failed && !passed && reg_rst_n === 1'b1 && rst_n === 1'b1) begin
        if (reg_ack === 1'b1 && !reg_req && !reg_releasing) fail("reg_ack rises without a request");
      end
      if (!failed && !passed && reg_reset_cycles > 1 && reg_ack !== 1'b0) fail("reg_ack is not 0 during reg_rst_n");
    end
  end

  task automatic register_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = 12'(address);
    reg_wdata = write ? data : next_filler() | data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register access to 0x%03h not acknowledged", address));
        return;
      end
    end while (reg_ack !== 1'b1);
    result = reg_rdata;
    reg_req = 1'b0;
    reg_releasing = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("reg_ack of 0x%03h does not fall", address));
        return;
      end
    end while (reg_ack !== 1'b0);
    reg_releasing = 0;
    if (reg_rdata !== 32'd0) fail("reg_rdata is not 0 after reg_ack falls");
    reg_accesses++;
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  // a read whose reg_wdata noise has the given bits set
  task automatic read_register_noisy(input int address, input logic [31:0] noise, output logic [31:0] data);
    register_access(1'b0, address, noise, data);
  endtask

  // the register run lists every miss before it fails
  bit collect_misses;
  int register_misses;

  function automatic void register_miss(string reason);
    if (!collect_misses) begin
      fail(reason);
      return;
    end
    register_misses++;
    $display("MISS [%0d] %s", cycle, reason);
  endfunction

  task automatic expect_register(input int address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) register_miss($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  function automatic int slice_address(int slice, int offset);
    return 'h100 * (slice + 1) + offset;
  endfunction

  // bits that a slice register holds, for the PLP table and the shadows
  function automatic logic [15:0] slice_field_mask(int offset);
    if (offset >= SLICE_PLP) begin
      case ((offset - SLICE_PLP) % 4)
        0: return 16'h0007;
        1: return 16'h0FFF;
        default: return 16'hFFFF;
      endcase
    end
    if (offset == SLICE_COMMIT_BLOCK) return 16'hFFFF;
    if (offset == SLICE_HEADER_SCALE) return 16'h0FFF;
    return 16'h03FF;
  endfunction

  // a different word for every register of every slice, inverted in the second pass
  function automatic logic [15:0] slice_pattern(int slice, int offset, int pass);
    logic [15:0] word;
    word = 16'((64 * slice + offset) * 'h9E37) ^ 16'h5AC3;
    return pass[0] ? ~word : word;
  endfunction

  // memory test

  function automatic int mbist_address(int unit, int offset);
    return unit == MBIST_TOP ? ADDR_MBIST + offset : slice_address(unit, SLICE_MBIST + offset);
  endfunction

  function automatic string mbist_name(int unit);
    return unit == MBIST_TOP ? "top" : $sformatf("slice %0d", unit);
  endfunction

  function automatic string mbist_register_name(int offset);
    case (offset)
      MBIST_CTRL: return "MBIST_CTRL";
      MBIST_STATUS: return "MBIST_STATUS";
      MBIST_FAIL: return "MBIST_FAIL";
      MBIST_CYCLES: return "MBIST_CYCLES";
      MBIST_INJECT_ROW: return "MBIST_INJECT_ROW";
      default: return "MBIST_INJECT_BIT";
    endcase
  endfunction

  function automatic void plan_injection(int unit, bit on, int macro, int bit_index, int row, int element);
    inject_on[unit] = on;
    inject_macro[unit] = macro;
    inject_bit[unit] = bit_index;
    inject_row[unit] = row;
    inject_element[unit] = element;
  endfunction

  // only a read element of a macro and bit that exist makes a compare fail
  function automatic bit injection_fails(int unit);
    int macros;
    int width;
    macros = unit == MBIST_TOP ? 3 : 5;
    width = unit == MBIST_TOP ? 64 : 32;
    return inject_on[unit] && inject_element[unit] <= 12 && inject_element[unit] != 0 && inject_element[unit] != 6
           && inject_macro[unit] < macros && inject_bit[unit] < width;
  endfunction

  function automatic string injection_text(int unit);
    string text;
    if (!inject_on[unit]) return "no injection";
    text = $sformatf("macro %0d bit %0d row 0x%03h element %0d", inject_macro[unit], inject_bit[unit], inject_row[unit],
                     inject_element[unit]);
    if (!injection_fails(unit)) text = {text, ", which no compare meets"};
    return text;
  endfunction

  // status while the test runs, before or after the injected compare, and once it is done
  function automatic logic [15:0] mbist_status(int unit, bit done, bit compared);
    logic [15:0] status;
    status = done ? MBIST_DONE : MBIST_BUSY;
    if (mbist_refused[unit]) status = status | MBIST_REFUSED;
    if ((done || compared) && injection_fails(unit)) status = status | MBIST_FAILED | (16'd1 << (8 + inject_macro[unit]));
    return status;
  endfunction

  function automatic logic [15:0] mbist_fail_word(int unit);
    if (!injection_fails(unit)) return 16'd0;
    return {3'(inject_macro[unit]), 4'(inject_element[unit]), 9'(inject_row[unit])};
  endfunction

  task automatic expect_mbist(int unit, int offset, logic [15:0] expected, string when);
    expect_register(mbist_address(unit, offset), {16'd0, expected}, $sformatf("%s %s %s", mbist_name(unit),
                    mbist_register_name(offset), when));
  endtask

  task automatic program_injection(int unit);
    write_register(mbist_address(unit, MBIST_INJECT_ROW), {19'd0, 4'(inject_element[unit]), 9'(inject_row[unit])});
    write_register(mbist_address(unit, MBIST_INJECT_BIT), {21'd0, 3'(inject_macro[unit]), 2'd0, 6'(inject_bit[unit])});
  endtask

  // start the top first and the slices in order, so the top's test ends first
  task automatic start_mbist_all();
    for (int u = 0; u < 5; u++) begin
      program_injection(u);
      mbist_refused[u] = 0;
      $display("[%0d] memory test of %s: %s", cycle, mbist_name(u), injection_text(u));
    end
    mbist_first_cycle = cycle;
    write_register(mbist_address(MBIST_TOP, MBIST_CTRL), {30'd0, inject_on[MBIST_TOP], 1'b1});
    for (int s = 0; s < 4; s++) write_register(mbist_address(s, MBIST_CTRL), {30'd0, inject_on[s], 1'b1});
    mbist_last_cycle = cycle;
    $display("[%0d] memory test started on all five controllers, %0d cycles after the first request", cycle,
             mbist_last_cycle - mbist_first_cycle);
  endtask

  task automatic expect_mbist_running();
    for (int u = 0; u < 5; u++) expect_mbist(u, MBIST_STATUS, mbist_status(u, 0, 0), "while the test runs");
  endtask

  // poll every controller for DONE, then check its status, first failure, cycle count and fields
  task automatic finish_mbist_all();
    logic [31:0] value;
    while (cycle < mbist_first_cycle + MBIST_TEST_CYCLES && !failed) @(posedge clk);
    for (int u = 0; u < 5; u++) begin
      int polls;
      polls = 0;
      do begin
        read_register(mbist_address(u, MBIST_STATUS), value);
        polls++;
      end while (value[1] !== 1'b1 && polls < 12 && !failed);
      if (value[1] !== 1'b1) fail($sformatf("%s: no DONE %0d cycles after the first start, MBIST_STATUS 0x%04h", mbist_name(u),
                                           cycle - mbist_first_cycle, value));
      expect_mbist(u, MBIST_STATUS, mbist_status(u, 1, 1), "after the test");
      expect_mbist(u, MBIST_FAIL, mbist_fail_word(u), "after the test");
      expect_mbist(u, MBIST_CYCLES, 16'(MBIST_TEST_CYCLES), "after the test");
      expect_mbist(u, MBIST_CTRL, {14'd0, inject_on[u], 1'b0}, "after the test");
      expect_mbist(u, MBIST_INJECT_ROW, {3'd0, 4'(inject_element[u]), 9'(inject_row[u])}, "after the test");
      expect_mbist(u, MBIST_INJECT_BIT, {5'd0, 3'(inject_macro[u]), 2'd0, 6'(inject_bit[u])}, "after the test");
      if (!failed) $display("[%0d] %s done: MBIST_STATUS 0x%04h, MBIST_FAIL 0x%04h, %0d cycles", cycle, mbist_name(u),
                            mbist_status(u, 1, 1), mbist_fail_word(u), MBIST_TEST_CYCLES);
    end
  endtask

  // rst_n clears every memory-test register
  task automatic expect_mbist_cleared();
    for (int u = 0; u < 5; u++)
      for (int offset = MBIST_CTRL; offset <= MBIST_INJECT_BIT; offset++) expect_mbist(u, offset, 16'd0, "after rst_n");
    $display("[%0d] memory-test registers of all five controllers read 0 after rst_n", cycle);
  endtask

  // a start refused leaves the controller idle
  task automatic refuse_mbist_start(int unit, string reason);
    write_register(mbist_address(unit, MBIST_CTRL), 1);
    expect_mbist(unit, MBIST_STATUS, MBIST_REFUSED, reason);
    expect_mbist(unit, MBIST_CYCLES, 16'd0, reason);
    expect_mbist(unit, MBIST_FAIL, 16'd0, reason);
    if (!failed) $display("[%0d] memory test of %s refused %s", cycle, mbist_name(unit), reason);
  endtask

  // the slices refuse once they have taken a BICM cell, before any req_first
  task automatic refuse_slice_starts();
    int waited;
    waited = 0;
    while ((bicm_accepted[0] == 0 || bicm_accepted[1] == 0 || bicm_accepted[2] == 0 || bicm_accepted[3] == 0) && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 200) fail("bench plan: a slice took no BICM cell");
    end
    for (int s = 0; s < 4; s++) refuse_mbist_start(s, "after BICM cells alone");
  endtask

  // plans and programming

  function automatic void build_pilot_map(bit dense);
    logic [10:0] prbs;
    prbs = 11'h7FF;
    for (int k = 0; k < 4096; k++) begin
      logic [7:0] bits;
      bits = 8'd0;
      if (k < RASTER) begin
        bit outer;
        outer = k < 24 || k >= 24 + 4 * 840;
        bits[5] = prbs[10];
        bits[6] = k % 6 == 0;
        if (dense || outer) begin
          bits[4] = k % 97 == 5;
          for (int s = 0; s < 4; s++) bits[s] = k % 12 == 3 * s;
        end
      end
      pilot_class[k] = bits;
      prbs = prbs_step(prbs);
    end
  endfunction

  function automatic void reset_model();
    frame_symbols = 448;
    pilot_scale_sp = 1400;
    pilot_scale_cp = 1400;
    pilot_scale_pre = 1400;
    l1_scale = 1024;
    l1_mode = 1;
    l1_cells = 2840;
    l1_offset = 0;
    for (int s = 0; s < 4; s++) begin
      stage_start[s] = 24 + 840 * s;
      stage_end[s] = 863 + 840 * s;
      stage_notch_low[s] = 0;
      stage_notch_high[s] = 0;
      header_scale[s] = 1024;
      for (int p = 0; p < 8; p++) begin
        plp_mode[s][p] = 0;
        plp_scale[s][p] = 1024;
        plp_frame_cells[s][p] = 8100;
        plp_header[s][p] = 16'd0;
      end
      stage_columns[s] = 840;
      for (int i = 0; i < 4; i++) stage_cells[s][i] = 840;
      slice_versions[s] = 0;
      add_slice_version(s, -1);
      send_queue[s].delete();
      expected_queue[s].delete();
      in_frame[s] = 0;
      frame_left[s] = 0;
      frame_errors_model[s] = 0;
      plp_rotation_size[s] = 1;
      plp_rotation[s][0] = 0;
      plp_rotation_next[s] = 0;
      bicm_pending[s] = 0;
      bicm_accepted[s] = 0;
      stream_position[s] = 0;
      pause_armed[s] = 0;
      pause_left[s] = 0;
      truncate_next[s] = 0;
      bicm_limit[s] = -1;
      midframe_armed[s] = 0;
      slice_symbols[s] = 0;
      underruns_model[s] = 0;
      short_model[s] = 0;
      short_pending[s] = 0;
      orphan_next[s] = 0;
      stop_at[s] = -1;
      planned_lengths[s].delete();
      strict_block[s] = -1;
      strict_checked[s] = 0;
      blocks_checked[s] = 0;
      cells_checked[s] = 0;
      dummies_seen[s] = 0;
      dummies_through[s].delete();
      symbol_fill[s] = 0;
    end
    stage_enable = 'hF;
    stage_notch_enable = 0;
    top_versions = 0;
    add_top_version(-1);
    bicm_enable = 0;
    l1_send_queue.delete();
    l1_plan.delete();
    l1_enable = 0;
    l1_pending = 0;
    l1_pause_at = -1;
    l1_sent = 0;
    l1_position = 0;
    l1_build_cells = 2840;
    l1_done.delete();
    l1_done_cells.delete();
    l1_held_accepts = 0;
    l1_worst_held = 0;
    l1_ready_cycle = 0;
    run_expected = 0;
    stop_at_frame_end = 0;
    stopped = 0;
    symbol_active = 0;
    frame_position = -1;
    frame_length = 448;
    data_count = 0;
    last_first_valid = 0;
    first_data_seen = 0;
    beat_shown = 0;
    beats_transferred = 0;
    previous_request = 0;
    idle_cycles = 0;
  endfunction

  // two PLPs a slice, each with its own constellation
  function automatic void plan_plps(int slice, int first, int first_mode, int first_scale, int first_cells,
                                    int second, int second_mode, int second_scale, int second_cells);
    plp_mode[slice][first] = first_mode;
    plp_scale[slice][first] = first_scale;
    plp_frame_cells[slice][first] = first_cells;
    plp_header[slice][first] = 16'(next_random()) & 16'hFFFC;
    plp_mode[slice][second] = second_mode;
    plp_scale[slice][second] = second_scale;
    plp_frame_cells[slice][second] = second_cells;
    plp_header[slice][second] = (16'(next_random()) & 16'hFFFC) | 16'd1;
    plp_rotation[slice][0] = first;
    plp_rotation[slice][1] = second;
    plp_rotation_size[slice] = 2;
    header_scale[slice] = 2000;
  endfunction

  function automatic void plan_default_plps();
    plan_plps(0, 0, 0, 1024, 610, 3, 3, 900, 1201);
    plan_plps(1, 1, 1, 1100, 777, 5, 5, 1500, 1500);
    plan_plps(2, 2, 2, 1296, 950, 4, 4, 800, 333);
    plan_plps(3, 7, 6, 1500, 420, 0, 1, 1024, 1024);
  endfunction

  // a data cell must never look like a dummy
  function automatic void check_plan(int slice);
    for (int p = 0; p < 8; p++)
      if (constellation_hits(plp_mode[slice][p], plp_scale[slice][p], dummy_iq(slice)))
        fail($sformatf("bench plan: PLP %0d of slice %0d can map onto the dummy cell", p, slice));
  endfunction

  task automatic program_plp(int slice, int p);
    write_register(slice_address(slice, SLICE_PLP + 4 * p), plp_mode[slice][p]);
    write_register(slice_address(slice, SLICE_PLP + 4 * p + 1), plp_scale[slice][p]);
    write_register(slice_address(slice, SLICE_PLP + 4 * p + 2), plp_frame_cells[slice][p]);
    write_register(slice_address(slice, SLICE_PLP + 4 * p + 3), plp_header[slice][p]);
  endtask

  task automatic program_slice_shadows(int slice);
    write_register(slice_address(slice, SLICE_TI_CELLS), stage_columns[slice]);
    for (int s = 0; s < 4; s++) write_register(slice_address(slice, SLICE_SYMBOL_CELLS + s), stage_cells[slice][s]);
  endtask

  task automatic program_slice_commit(int slice, int block);
    write_register(slice_address(slice, SLICE_COMMIT_BLOCK), block);
    write_register(slice_address(slice, SLICE_COMMIT), 1);
  endtask

  task automatic program_top_shadows();
    for (int s = 0; s < 4; s++) begin
      write_register(ADDR_SLICE_START + s, stage_start[s]);
      write_register(ADDR_SLICE_END + s, stage_end[s]);
      write_register(ADDR_NOTCH_START + 2 * s, stage_notch_low[s]);
      write_register(ADDR_NOTCH_END + 2 * s, stage_notch_high[s]);
    end
    write_register(ADDR_SLICE_ENABLE, stage_enable);
    write_register(ADDR_NOTCH_ENABLE, stage_notch_enable);
  endtask

  task automatic program_top_commit(int block);
    write_register(ADDR_COMMIT_BLOCK, block);
    write_register(ADDR_COMMIT, 1);
  endtask

  task automatic program_pilot_map();
    map_programmed = 1;
    $display("[%0d] writing the pilot map", cycle);
    for (int w = 0; w < (RASTER + 7) / 8; w++)
      for (int half = 0; half < 2; half++)
        write_register(ADDR_PILOT_MAP + 2 * w + half,
                       {pilot_class[8 * w + 4 * half + 3], pilot_class[8 * w + 4 * half + 2],
                        pilot_class[8 * w + 4 * half + 1], pilot_class[8 * w + 4 * half]});
    $display("[%0d] pilot map written", cycle);
  endtask

  task automatic program_top_scalars();
    write_register(ADDR_FRAME_SYMBOLS, frame_symbols);
    write_register(ADDR_PILOT_SCALE_SP, pilot_scale_sp);
    write_register(ADDR_PILOT_SCALE_CP, pilot_scale_cp);
    write_register(ADDR_PILOT_SCALE_PRE, pilot_scale_pre);
    write_register(ADDR_L1_SCALE, l1_scale);
    write_register(ADDR_L1_MODE, l1_mode);
    write_register(ADDR_L1_CELLS, l1_cells);
    write_register(ADDR_L1_OFFSET, l1_offset);
  endtask

  // slices first so their first block fills while the pilot map is written
  task automatic bring_up(bit write_map);
    for (int s = 0; s < 4; s++) begin
      check_plan(s);
      for (int i = 0; i < plp_rotation_size[s]; i++) program_plp(s, plp_rotation[s][i]);
      write_register(slice_address(s, SLICE_HEADER_SCALE), header_scale[s]);
      program_slice_shadows(s);
      program_slice_commit(s, 0);
      add_slice_version(s, 0);
    end
    bicm_enable = 1;
    $display("[%0d] slices configured, BICM streams running", cycle);
    if (refuse_in_bring_up) refuse_slice_starts();
    program_top_scalars();
    if (write_map) program_pilot_map();
    if (refuse_in_bring_up) refuse_mbist_start(MBIST_TOP, "after pilot map writes alone");
    program_top_shadows();
    program_top_commit(0);
    add_top_version(0);
    l1_enable = 1;
    write_register(ADDR_CTRL, 1);
    run_expected = 1;
    idle_cycles = 0;
    $display("[%0d] RUN set", cycle);
  endtask

  // the test waits on rising edges, so the monitor's falling-edge updates are settled
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_data_symbols(int count);
    while (data_count < count && !failed) @(posedge clk);
  endtask

  task automatic wait_preambles(int count);
    while (preambles_checked < count && !failed) @(posedge clk);
  endtask

  task automatic stop_run();
    write_register(ADDR_CTRL, 0);
    run_expected = 0;
    stop_at_frame_end = 1;
    while (!stopped && !failed) @(posedge clk);
    wait_cycles(2000);
    if (beat_shown || ifft_valid) fail("beats go on after RUN = 0 ended the frame");
    $display("[%0d] scheduler stopped at the frame end", cycle);
  endtask

  task automatic expect_slice_errors(int slice);
    expect_register(slice_address(slice, SLICE_UNDERRUNS), underruns_model[slice], "UNDERRUNS");
    expect_register(slice_address(slice, SLICE_SHORT_SYMBOLS), short_model[slice], "SHORT_SYMBOLS");
    expect_register(slice_address(slice, SLICE_FRAME_ERRORS), frame_errors_model[slice], "FRAME_ERRORS");
  endtask

  task automatic expect_slice_counters(int slice);
    expect_slice_errors(slice);
    expect_register(slice_address(slice, SLICE_DUMMY_COUNT), dummies_seen[slice], "DUMMY_COUNT");
  endtask

  task automatic expect_blocks(int count);
    for (int s = 0; s < 4; s++)
      if (blocks_checked[s] < count) fail($sformatf("slice %0d: only %0d blocks checked, %0d planned", s, blocks_checked[s], count));
  endtask

  function automatic void print_figures();
    $display("FIGURE symbol_cycles %0d", worst_symbol_cycles);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE request_latency %0d", worst_latency);
  endfunction

  function automatic void summary();
    for (int s = 0; s < 4; s++)
      $display("slice %0d: %0d blocks, %0d cells, %0d dummies checked", s, blocks_checked[s], cells_checked[s], dummies_seen[s]);
    $display("%0d preambles, %0d data symbols, %0d beats, %0d stall cycles, worst latency %0d, worst symbol %0d cycles",
             preambles_checked, data_count, beats_transferred, stall_cycles, worst_latency, worst_symbol_cycles);
    $display("at most %0d L1 cells taken while a complete block was held or read", l1_worst_held);
  endfunction

  // end the stream of a one-PLP slice with a complete FECFrame whose last cell is at the target position
  // The first frames are cut short to make up the difference, two of them when one would be too long.
  function automatic void plan_stop(int slice, int target);
    int length;
    int footprint;
    int remaining;
    int spare;
    length = plp_frame_cells[slice][plp_rotation[slice][0]];
    footprint = HEADER_CELLS + length;
    remaining = target - stream_position[slice];
    spare = remaining % footprint;
    if (plp_rotation_size[slice] != 1 || remaining < 2 * footprint)
      fail($sformatf("bench plan: slice %0d cannot stop at cell %0d from %0d", slice, target, stream_position[slice]));
    planned_lengths[slice].delete();
    if (spare >= HEADER_CELLS + 1) begin
      planned_lengths[slice].push_back(spare - HEADER_CELLS);
    end else if (spare > 0) begin
      planned_lengths[slice].push_back(300);
      planned_lengths[slice].push_back(spare + footprint - 300 - 2 * HEADER_CELLS);
    end
    stop_at[slice] = target;
  endfunction

  // memory-test runs

  // the run's own content keeps its watchdog, moved on by the cycles of the memory test in front of it
  longint run_start_cycle;

  function automatic longint after_memory_test(longint limit);
    return limit + cycle - run_start_cycle;
  endfunction

  function automatic logic [31:0] pilot_word(int word, int half);
    return {pilot_class[8 * word + 4 * half + 3], pilot_class[8 * word + 4 * half + 2],
            pilot_class[8 * word + 4 * half + 1], pilot_class[8 * word + 4 * half]};
  endfunction

  // good memories on all five controllers, with the test window's rules checked during and after the test
  task automatic mbist_good_test();
    logic [31:0] value;
    real window_start;
    real window_end;
    watchdog_cycles = cycle + 20000;

    // injection named but INJECT left at 0, so no compare may fail
    plan_injection(MBIST_TOP, 0, 1, 5, 'h0AA, 3);
    for (int s = 0; s < 4; s++) plan_injection(s, 0, s, 3 + 9 * s, 'h155, 4 + s);
    start_mbist_all();
    expect_mbist_running();

    // open the power window once the last controller has made its first accesses
    read_register(mbist_address(3, MBIST_CYCLES), value);
    if (value < 4 || value >= MBIST_TEST_CYCLES)
      fail($sformatf("slice 3 MBIST_CYCLES reads %0d after its start, expected 4 to %0d", value, MBIST_TEST_CYCLES - 1));
    window_start = $realtime;
    window_cycles = 0;
    mbist_closed = 1;
    bicm_enable = 1;
    l1_enable = 1;
    $display("[%0d] BICM and L1 cells offered in the test window", cycle);

    // reg_rst_n alone leaves the test running
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("[%0d] reg_rst_n asserted and released in the test", cycle);
    expect_mbist_running();

    // pilot map window: acknowledged, no effect, reads 0
    write_register(ADDR_PILOT_MAP + 2 * 211, STRAY_WORD_LOW);
    write_register(ADDR_PILOT_MAP + 2 * 500 + 1, STRAY_WORD_HIGH);
    expect_register(ADDR_PILOT_MAP + 2 * 211, 0, "PILOT_MAP word 211 low in the test");
    expect_register(ADDR_PILOT_MAP + 2 * 500 + 1, 0, "PILOT_MAP word 500 high in the test");
    expect_register(ADDR_PILOT_MAP, 0, "PILOT_MAP word 0 low in the test");
    expect_register(ADDR_PILOT_MAP + 'h3FF, 0, "PILOT_MAP word 511 high in the test");

    // RUN stays 0 while the other registers work
    write_register(ADDR_CTRL, 1);
    expect_register(ADDR_CTRL, 0, "CTRL after a write of 1 in the test");
    write_register(ADDR_L1_OFFSET, 321);
    expect_register(ADDR_L1_OFFSET, 321, "L1_OFFSET in the test");
    write_register(slice_address(2, SLICE_HEADER_SCALE), 777);
    expect_register(slice_address(2, SLICE_HEADER_SCALE), 777, "slice 2 HEADER_SCALE in the test");
    expect_register(ADDR_STATUS, 0, "STATUS in the test");
    expect_register(ADDR_ID, ID_VALUE, "ID in the test");

    // close the window well before the top, started first, makes its last access
    while (cycle < mbist_first_cycle + MBIST_TEST_CYCLES - 150 && !failed) @(posedge clk);
    window_end = $realtime;
    read_register(mbist_address(MBIST_TOP, MBIST_CYCLES), value);
    if (value >= MBIST_TEST_CYCLES - 4)
      fail($sformatf("top MBIST_CYCLES reads %0d at the window's end, the test must still run", value));
    $display("[%0d] top test at cycle %0d after the window", cycle, value);
    $display("FIGURE mbist_start_ns %0d", longint'($ceil(window_start)));
    $display("FIGURE mbist_end_ns %0d", longint'($floor(window_end)));
    finish_mbist_all();

    // after DONE the unit still takes no transfer and ignores the pilot map
    wait_cycles(200);
    write_register(ADDR_PILOT_MAP + 2 * 501, STRAY_WORD_LOW);
    expect_register(ADDR_PILOT_MAP + 2 * 501, 0, "PILOT_MAP word 501 low after the test");
    write_register(ADDR_CTRL, 1);
    expect_register(ADDR_CTRL, 0, "CTRL after a write of 1 after the test");
    for (int s = 0; s < 4; s++) begin
      expect_register(slice_address(s, SLICE_STATUS), 0, "slice STATUS in the test window");
      expect_register(slice_address(s, SLICE_FRAME_ERRORS), 0, "FRAME_ERRORS in the test window");
    end
    if (l1_sent != 0) fail($sformatf("%0d L1 cells taken in the test window", l1_sent));
    if (beats_transferred != 0) fail($sformatf("%0d beats sent in the test window", beats_transferred));
    $display("[%0d] no L1 cell taken, no beat sent, no BICM cell reached a partition; the top's ports took %0d, %0d, %0d and %0d",
             cycle, bicm_accepted[0], bicm_accepted[1], bicm_accepted[2], bicm_accepted[3]);

    // a second start is refused and leaves the status
    for (int u = 0; u < 5; u++) begin
      write_register(mbist_address(u, MBIST_CTRL), 1);
      mbist_refused[u] = 1;
    end
    for (int u = 0; u < 5; u++) begin
      expect_mbist(u, MBIST_STATUS, mbist_status(u, 1, 1), "after a second start");
      expect_mbist(u, MBIST_FAIL, 16'd0, "after a second start");
      expect_mbist(u, MBIST_CYCLES, 16'(MBIST_TEST_CYCLES), "after a second start");
    end

    // rst_n ends the window
    bicm_enable = 0;
    l1_enable = 0;
    mbist_closed = 0;
    restart_clk();
    expect_mbist_cleared();
    watchdog_cycles = 0;
  endtask

  // the pilot map writes of the window left no trace once the map is loaded again
  task automatic expect_stray_writes_lost();
    logic [31:0] value;
    expect_register(ADDR_PILOT_MAP + 2 * 211, pilot_word(211, 0), "PILOT_MAP word 211 low after the reload");
    read_register(ADDR_PILOT_MAP + 2 * 500 + 1, value);
    if (value === STRAY_WORD_HIGH) fail("PILOT_MAP word 500 holds the value written in the test window");
    read_register(ADDR_PILOT_MAP + 2 * 501, value);
    if (value === STRAY_WORD_LOW) fail("PILOT_MAP word 501 holds the value written after the test");
    $display("[%0d] pilot map writes of the test window did not land", cycle);
  endtask

  // rst_n in mid-test, after the first failures of injections in elements 1 and 2, clears every memory-test register
  task automatic mbist_reset_in_test();
    logic [31:0] value;
    watchdog_cycles = cycle + 20000;
    start_mbist_all();

    // read the first failures once elements 1 and 2 have ended, at access 2559
    while (cycle < mbist_last_cycle + 3000 && !failed) @(posedge clk);
    for (int u = 0; u < 5; u++) begin
      expect_mbist(u, MBIST_STATUS, mbist_status(u, 0, 1), "before rst_n");
      expect_mbist(u, MBIST_FAIL, mbist_fail_word(u), "before rst_n");
      read_register(mbist_address(u, MBIST_CYCLES), value);
      if (value < 3000 || value >= MBIST_TEST_CYCLES)
        fail($sformatf("%s MBIST_CYCLES reads %0d in mid-test", mbist_name(u), value));
    end
    $display("[%0d] rst_n asserted in mid-test", cycle);
    restart_clk();
    expect_mbist_cleared();
    wait_cycles(100);
    for (int u = 0; u < 5; u++) expect_mbist(u, MBIST_CYCLES, 16'd0, "100 cycles after rst_n");
    watchdog_cycles = 0;
  endtask

  // one test with fail injection on all five controllers, ended by rst_n
  task automatic mbist_injected_test();
    watchdog_cycles = cycle + 20000;
    start_mbist_all();
    expect_mbist_running();
    finish_mbist_all();
    restart_clk();
    expect_mbist_cleared();
    watchdog_cycles = 0;
  endtask

  // memory-test registers of every controller: reset values, fields, unused bits and read-only words
  function automatic logic [15:0] row_pattern(int unit, int pass);
    logic [15:0] word;
    word = (16'h0A5A ^ 16'(unit * 'h0421)) & 16'h1FFF;
    return pass[0] ? ~word & 16'h1FFF : word;
  endfunction

  function automatic logic [15:0] bit_pattern(int unit, int pass);
    logic [15:0] word;
    word = (16'h052A ^ 16'(unit * 'h01B3)) & 16'h073F;
    return pass[0] ? ~word & 16'h073F : word;
  endfunction

  task automatic mbist_registers();
    $display("[%0d] memory-test registers", cycle);
    for (int u = 0; u < 5; u++)
      for (int offset = MBIST_CTRL; offset <= MBIST_INJECT_BIT; offset++) expect_mbist(u, offset, 16'd0, "at reset");
    for (int pass = 0; pass < 2; pass++) begin
      for (int u = 0; u < 5; u++) begin
        write_register(mbist_address(u, MBIST_INJECT_ROW), {16'hFFFF, ~16'h1FFF | row_pattern(u, pass)});
        write_register(mbist_address(u, MBIST_INJECT_BIT), {16'hFFFF, ~16'h073F | bit_pattern(u, pass)});
        write_register(mbist_address(u, MBIST_CTRL), {31'h7FFF_FFFF ^ 31'(pass), 1'b0});
        write_register(mbist_address(u, MBIST_STATUS), 32'hFFFF_FFFF);
        write_register(mbist_address(u, MBIST_FAIL), 32'hFFFF_FFFF);
        write_register(mbist_address(u, MBIST_CYCLES), 32'hFFFF_FFFF);
      end
      for (int u = 0; u < 5; u++) begin
        expect_mbist(u, MBIST_INJECT_ROW, row_pattern(u, pass), "written");
        expect_mbist(u, MBIST_INJECT_BIT, bit_pattern(u, pass), "written");
        expect_mbist(u, MBIST_CTRL, pass[0] ? 16'h0000 : 16'h0002, "written with START at 0");
        expect_mbist(u, MBIST_STATUS, 16'd0, "written");
        expect_mbist(u, MBIST_FAIL, 16'd0, "written");
        expect_mbist(u, MBIST_CYCLES, 16'd0, "written");
      end
    end

    // addresses around the controllers stay unmapped
    begin
      int unmapped [3] = '{'h03F, 'h046, 'h04F};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 32'hFFFF_FFFF);
        expect_register(unmapped[i], 0, "unmapped");
      end
      for (int s = 0; s < 4; s++) begin
        write_register(slice_address(s, 'h1F), 16'hFFFF);
        write_register(slice_address(s, 'h26), 16'hFFFF);
        expect_register(slice_address(s, 'h1F), 0, "slice unmapped");
        expect_register(slice_address(s, 'h26), 0, "slice unmapped");
      end
    end
  endtask

  // tests

  task automatic test_workload();
    build_pilot_map(0);
    plan_default_plps();
    frame_symbols = 8;
    l1_offset = 100;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 1;
    watchdog_cycles = 120000;
    bring_up(1);
    wait_data_symbols(10);
    stop_run();
    expect_register(ADDR_SYMBOL_COUNT, data_count, "SYMBOL_COUNT");
    expect_register(ADDR_STATUS, 'hF4, "STATUS");
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    expect_blocks(4);
    print_figures();
  endtask

  task automatic test_stalls();
    logic [31:0] value;
    build_pilot_map(1);
    plan_default_plps();
    frame_symbols = 4;
    pilot_scale_sp = 1800;
    pilot_scale_cp = 3000;
    stage_notch_low[0] = 1000;
    stage_notch_high[0] = 1011;
    stage_notch_low[1] = 2530;
    stage_notch_high[1] = 2560;
    stage_notch_enable = 'b0011;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 0;
    ready_mode = 1;
    watchdog_cycles = 120000;
    bring_up(1);

    // pilot map accesses meet the scheduler's reads, and a rewrite of the same word changes nothing
    wait_data_symbols(1);
    $display("[%0d] pilot map read and rewritten in traffic", cycle);
    for (int i = 0; i < 24; i++) begin
      int word;
      logic [63:0] entry;
      word = (i * 37 + 5) % ((RASTER + 7) / 8);
      for (int b = 0; b < 8; b++) entry[8 * b +: 8] = pilot_class[8 * word + b];
      expect_register(ADDR_PILOT_MAP + 2 * word + i % 2, i % 2 ? entry[63:32] : entry[31:0], "PILOT_MAP");
      if (i % 3 == 0) write_register(ADDR_PILOT_MAP + 2 * word, entry[31:0]);
    end
    wait_data_symbols(12);
    ready_mode = 0;
    wait_cycles(100);
    read_register(ADDR_OUT_STALLS, value);
    if (value !== 32'(stall_cycles)) fail($sformatf("OUT_STALLS reads %0d, %0d stall cycles seen", value, stall_cycles));
    $display("[%0d] OUT_STALLS matches %0d stall cycles", cycle, stall_cycles);
    expect_blocks(3);
    $display("FIGURE request_latency %0d", worst_latency);
  endtask

  task automatic assert_clk_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    wait_cycles(cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic test_reset_clk();
    logic [31:0] value;

    // rst_n in mid-test, where the top's injection names no macro
    plan_injection(0, 1, 0, 31, 'h0AA, 1);
    plan_injection(1, 1, 1, 0, 'h155, 2);
    plan_injection(2, 1, 2, 16, 'h1FF, 1);
    plan_injection(3, 1, 3, 7, 'h000, 2);
    plan_injection(MBIST_TOP, 1, 3, 63, 'h0AA, 2);
    mbist_reset_in_test();

    // a pilot map read alone refuses the top's next start
    read_register(ADDR_PILOT_MAP + 2 * 7, value);
    refuse_mbist_start(MBIST_TOP, "after a pilot map read alone");

    build_pilot_map(0);
    plan_default_plps();
    frame_symbols = 8;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 1;
    watchdog_cycles = after_memory_test(150000);
    bring_up(1);
    wait_data_symbols(5);
    while (!(symbol_active && !symbol_preamble && symbol_beat >= BEATS / 2) && !failed) @(posedge clk);

    // reset in mid-symbol with a read held through it
    $display("[%0d] rst_n asserted in data symbol %0d, beat %0d", cycle, data_count, symbol_beat);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_model();
    fork
      begin
        wait_cycles(60);
        if (reg_ack !== 1'b0) fail("reg_ack rises while rst_n is asserted");
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        $display("[%0d] rst_n released", cycle);
      end
      begin
        read_register(ADDR_FRAME_SYMBOLS, value);
      end
    join
    if (value !== 32'd448) fail($sformatf("read held through rst_n gives FRAME_SYMBOLS 0x%0h, expected reset value 448", value));
    $display("[%0d] read held through rst_n completed after the release", cycle);

    // access in the first reg_clk cycle after a release
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    wait_cycles(20);
    @(negedge reg_clk);
    #2.0;
    rst_n = 1'b1;
    write_register(ADDR_FRAME_SYMBOLS, 12);
    expect_register(ADDR_FRAME_SYMBOLS, 12, "FRAME_SYMBOLS");
    expect_register(ADDR_CTRL, 0, "CTRL");
    expect_register(ADDR_SYMBOL_COUNT, 0, "SYMBOL_COUNT");
    $display("[%0d] access in the first reg_clk cycle after rst_n done", cycle);

    // traffic again from a clean start, pilot map kept
    build_pilot_map(0);
    plan_default_plps();
    frame_symbols = 4;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bring_up(0);
    wait_data_symbols(8);
    wait_preambles(3);
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    expect_blocks(2);
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    mbist_good_test();
    build_pilot_map(0);
    plan_default_plps();
    frame_symbols = 8;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 1;
    watchdog_cycles = after_memory_test(120000);
    bring_up(1);
    expect_stray_writes_lost();
    wait_data_symbols(5);

    // register-port reset with a read held through it
    $display("[%0d] reg_rst_n asserted in data symbol %0d", cycle, data_count);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("[%0d] reg_rst_n released", cycle);
      end
      begin
        read_register(ADDR_FRAME_SYMBOLS, value);
      end
    join
    if (value !== 32'd8) fail($sformatf("FRAME_SYMBOLS reads %0d after reg_rst_n, expected the written 8", value));

    // access in the first reg_clk cycle after a release
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    expect_register(ADDR_CTRL, 1, "CTRL");
    write_register(ADDR_PILOT_SCALE_SP, pilot_scale_sp);
    expect_register(ADDR_PILOT_SCALE_SP, pilot_scale_sp, "PILOT_SCALE_SP");
    $display("[%0d] register port works after reg_rst_n, traffic unchanged", cycle);
    wait_data_symbols(16);
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    expect_blocks(4);
  endtask

  // rst_n at each clk edge of a read of ID that the host holds until reg_ack

  localparam int SWEEP_EDGES = 48;
  localparam int SWEEP_RESET_CYCLES = 20;

  bit sweep_on;
  realtime sweep_fall;
  int sweep_answers;

  // sample the host's side at the edges of both clocks while rst_n is asserted
  always @(posedge reg_clk or negedge reg_clk or posedge clk or negedge clk) begin
    if (sweep_on && rst_n === 1'b0 && $realtime > sweep_fall && (reg_ack !== 1'b0 || reg_rdata !== 32'd0)) sweep_answers++;
  end

  // raise the request at a falling reg_clk edge and drop it as soon as reg_ack is seen
  task automatic held_id_read(output logic [31:0] value, output realtime requested, output realtime answered, output bit lost);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = 12'(ADDR_ID);
    reg_wdata = next_filler();
    reg_req = 1'b1;
    requested = $realtime;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    lost = reg_ack !== 1'b1;
    answered = $realtime;
    value = reg_rdata;
    reg_req = 1'b0;
    reg_releasing = 1;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_releasing = 0;
    if (reg_ack !== 1'b0) fail("reg_ack of the ID read does not fall");
    else if (reg_rdata !== 32'd0) fail("reg_rdata is not 0 after reg_ack falls");
  endtask

  function automatic real clk_phase(realtime moment);
    real rise;
    rise = moment - period_ns / 2.0;
    return rise - period_ns * $floor(rise / period_ns);
  endfunction

  task automatic test_reset_read_ack();
    logic [31:0] value;
    realtime requested;
    realtime answered;
    realtime released;
    bit lost;
    real access_ns;
    int early;
    int late;
    int in_reset;
    int zero_reads;
    int answered_in_reset;
    int never;
    int missed;
    bit phases [int];
    real lowest_phase;
    real highest_phase;
    watchdog_cycles = cycle + 300 * SWEEP_EDGES + 2000;

    // an undisturbed read sets the span to cover
    held_id_read(value, requested, answered, lost);
    if (lost || value !== ID_VALUE) fail($sformatf("bench plan: the undisturbed read of ID gives 0x%08h", value));
    access_ns = answered - requested;
    if (access_ns >= (SWEEP_EDGES - 2) * period_ns / 2.0)
      fail($sformatf("bench plan: %0d clk edges do not cover a read of %0.1f ns", SWEEP_EDGES, access_ns));
    $display("[%0d] undisturbed read of ID: reg_ack seen %0.1f ns (%0d clk edges) after reg_req", cycle, access_ns,
             int'($floor(access_ns / (period_ns / 2.0))));

    early = 0;
    late = 0;
    in_reset = 0;
    zero_reads = 0;
    answered_in_reset = 0;
    never = 0;
    missed = 0;
    sweep_fall = 0.0;
    sweep_answers = 0;
    sweep_on = 1;
    for (int edges = 1; edges <= SWEEP_EDGES && !failed; edges++) begin
      int answers;
      string edge_name;
      string outcome;
      bit point_missed;
      answers = sweep_answers;

      // rst_n falls a quarter period after the given edge and is held for 20 cycles
      fork
        held_id_read(value, requested, answered, lost);
        begin
          @(negedge reg_clk);
          repeat (edges) @(clk);
          edge_name = clk ? "rising" : "falling";
          #(period_ns / 4.0);
          sweep_fall = $realtime;
          rst_n = 1'b0;
          reset_model();
          wait_cycles(SWEEP_RESET_CYCLES);
          @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b1;
          released = $realtime;
        end
      join
      wait_cycles(30);

      // phases in tenths of a nanosecond
      if (phases.num() == 0 || clk_phase(requested) < lowest_phase) lowest_phase = clk_phase(requested);
      if (phases.num() == 0 || clk_phase(requested) > highest_phase) highest_phase = clk_phase(requested);
      phases[int'(10.0 * clk_phase(requested))] = 1;

      if (lost) outcome = "never acknowledged";
      else if (answered < sweep_fall) outcome = "acknowledged before rst_n";
      else if (answered > released) outcome = "acknowledged after the release";
      else outcome = "acknowledged while rst_n was asserted";
      $display("[%0d] rst_n at clk edge %0d (%s, %0.1f ns after reg_req): %s, 0x%08h", cycle, edges, edge_name,
               sweep_fall - requested, outcome, value);
      point_missed = 0;
      if (lost) begin
        never++;
        point_missed = 1;
        $display("MISS read held through rst_n at clk edge %0d is never acknowledged", edges);
      end else if (answered < sweep_fall) begin
        early++;
      end else if (answered > released) begin
        late++;
      end else begin
        in_reset++;
        point_missed = 1;
        $display("MISS read acknowledged while rst_n is asserted, at clk edge %0d", edges);
      end
      if (!lost && value !== ID_VALUE) begin
        if (value === 32'd0) zero_reads++;
        point_missed = 1;
        $display("MISS read of ID at clk edge %0d gives 0x%08h, expected 0x%08h", edges, value, ID_VALUE);
      end
      if (sweep_answers != answers) begin
        answered_in_reset++;
        point_missed = 1;
        $display("MISS reg_ack or reg_rdata set at %0d clock edges while rst_n is asserted, at clk edge %0d",
                 sweep_answers - answers, edges);
      end
      if (point_missed) missed++;
    end
    sweep_on = 0;

    $display("[%0d] requests at %0d clk phases, %0.1f to %0.1f ns after a rising edge", cycle, phases.num(),
             lowest_phase, highest_phase);
    $display("[%0d] rst_n at %0d clk edges: %0d reads acknowledged before rst_n, %0d after its release, %0d while asserted (%0d reading 0)",
             cycle, SWEEP_EDGES, early, late, in_reset, zero_reads);
    if (missed > 0)
      fail($sformatf("%0d of %0d points miss: %0d reads acknowledged while rst_n was asserted, %0d reading 0, reg_ack or reg_rdata set in reset at %0d, %0d never acknowledged",
                     missed, SWEEP_EDGES, in_reset, zero_reads, answered_in_reset, never));
    if (early == 0 || late == 0) fail("bench plan: the sweep does not cover the read's acknowledge");
  endtask

  task automatic test_preamble();
    logic [31:0] value;

    // fail injection on every controller, with a start refused in the test and one after it
    plan_injection(0, 1, 2, 15, 'h0AA, 12);
    plan_injection(1, 1, 3, 31, 'h155, 4);
    plan_injection(2, 1, 4, 8, 'h0AA, 9);
    plan_injection(3, 1, 1, 30, 'h100, 11);
    plan_injection(MBIST_TOP, 1, 2, 47, 'h0AA, 12);
    watchdog_cycles = cycle + 20000;
    start_mbist_all();
    expect_mbist_running();
    while (cycle < mbist_last_cycle + 2000 && !failed) @(posedge clk);
    write_register(mbist_address(2, MBIST_CTRL), 3);
    mbist_refused[2] = 1;
    expect_mbist(2, MBIST_STATUS, mbist_status(2, 0, 0), "after a start in the test");
    read_register(mbist_address(2, MBIST_CYCLES), value);
    if (value < 2000 || value >= MBIST_TEST_CYCLES)
      fail($sformatf("slice 2 MBIST_CYCLES reads %0d after a start in its test, which must go on", value));

    // slice 3's element 11 compares with the injection registers of its own cycle
    inject_macro[3] = 0;
    write_register(mbist_address(3, MBIST_INJECT_BIT), {21'd0, 3'(inject_macro[3]), 2'd0, 6'(inject_bit[3])});
    $display("[%0d] slice 3 injection moved to %s in mid-test", cycle, injection_text(3));
    finish_mbist_all();
    write_register(mbist_address(MBIST_TOP, MBIST_CTRL), 3);
    mbist_refused[MBIST_TOP] = 1;
    expect_mbist(MBIST_TOP, MBIST_STATUS, mbist_status(MBIST_TOP, 1, 1), "after a start after the test");
    expect_mbist(MBIST_TOP, MBIST_FAIL, mbist_fail_word(MBIST_TOP), "after a start after the test");
    expect_mbist(MBIST_TOP, MBIST_CYCLES, 16'(MBIST_TEST_CYCLES), "after a start after the test");
    restart_clk();
    expect_mbist_cleared();

    build_pilot_map(1);
    plan_default_plps();
    frame_symbols = 4;
    l1_cells = 1000;
    l1_offset = 123;
    stage_notch_low[2] = 600;
    stage_notch_high[2] = 620;
    stage_notch_enable = 'b0100;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 0;
    watchdog_cycles = after_memory_test(140000);

    // partial block discarded by the next start mark
    l1_plan.push_back(300);
    l1_plan.push_back(1000);
    l1_plan.push_back(1000);
    l1_plan.push_back(1000);
    l1_pause_at = 300 + 1000 + 1000 + 600;
    bring_up(1);

    // offset at or above L starts at position 0
    wait_data_symbols(1);
    write_register(ADDR_L1_OFFSET, 1234);
    l1_offset = 1234;
    wait_data_symbols(5);
    write_register(ADDR_L1_OFFSET, 777);
    l1_offset = 777;

    // the third block stops short at the frame end
    wait_data_symbols(8);
    if (l1_blocks_complete != 2) fail($sformatf("%0d L1 blocks complete, 2 planned", l1_blocks_complete));
    wait_cycles(3000);
    if (preambles_checked != 2 || symbol_active) fail("a preamble started without a complete L1 block");
    $display("[%0d] preamble waits for the incomplete L1 block", cycle);
    l1_pause_at = -1;
    wait_preambles(4);
    wait_data_symbols(16);
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    expect_blocks(4);
  endtask

  // read SHORT_SYMBOLS of slice 0 at each count, inside a data symbol, where the request side and the output side agree
  task automatic expect_short_symbols(int points [$]);
    foreach (points[i]) begin
      while (short_model[0] < points[i] && !failed) @(posedge clk);
      while (!(symbol_active && !symbol_preamble && symbol_beat >= BEATS / 4) && !failed) @(posedge clk);
      expect_register(slice_address(0, SLICE_SHORT_SYMBOLS), short_model[0], "SHORT_SYMBOLS");
      if (!failed) $display("[%0d] slice 0: %0d short symbols counted", cycle, short_model[0]);
    end
  endtask

  // slice 0 alone, with one cell of every symbol never requested, until SHORT_SYMBOLS passes 2^13
  // The run takes about 14 million cycles, far beyond sign-off's time for all runs, so it is run by hand.
  task automatic test_short_symbols();
    int points [$];
    build_pilot_map(0);
    plan_default_plps();
    frame_symbols = 4092;
    stage_start[0] = 24;
    stage_end[0] = 30;
    stage_enable = 'b0001;
    stage_slice_cells(0, 8);
    for (int s = 0; s < 4; s++) stage_cells[0][s] = 8;
    for (int s = 1; s < 4; s++) bicm_limit[s] = 0;
    allow_mismatch = 1;
    bound_check = 1;
    watchdog_cycles = 15000000;
    bring_up(1);

    // check every 1024 counts and across the carry into bit 13
    for (int count = 1024; count < 8192; count += 1024) points.push_back(count);
    points.push_back(8191);
    points.push_back(8192);
    points.push_back(8193);
    expect_short_symbols(points);
    expect_register(slice_address(0, SLICE_UNDERRUNS), underruns_model[0], "UNDERRUNS");
    expect_register(slice_address(0, SLICE_ACTIVE_TI_CELLS), 8, "ACTIVE_TI_CELLS");
    if (underruns_model[0] != 0) fail("bench plan: underruns in slice 0");
    if (blocks_checked[0] < 2048) fail($sformatf("slice 0: only %0d blocks checked", blocks_checked[0]));
  endtask

  task automatic test_ti_blocks(bit narrow);

    // slice 0 fails in bank 4 in a test that rst_n ends
    if (narrow) begin
      plan_injection(0, 1, 4, 31, 'h155, 1);
      plan_injection(1, 1, 0, 2, 'h0AA, 2);
      plan_injection(2, 1, 1, 29, 'h0F0, 2);
      plan_injection(3, 1, 2, 0, 'h1AB, 1);
      plan_injection(MBIST_TOP, 1, 2, 0, 'h155, 1);
      mbist_reset_in_test();
    end

    build_pilot_map(narrow);
    plan_default_plps();
    frame_symbols = 16;
    if (narrow) begin
      stage_start[0] = 24;
      stage_end[0] = 31;
      stage_start[1] = 900;
      stage_end[1] = 940;
      stage_start[2] = 2000;
      stage_end[2] = 2120;
      stage_start[3] = 3000;
      stage_end[3] = 3383;
      stage_slice_cells(0, 8);
      stage_slice_cells(1, 45);
      stage_slice_cells(2, 8);
      stage_slice_cells(3, 8);
    end else begin
      for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    end
    bound_check = 1;
    watchdog_cycles = after_memory_test(150000);
    bring_up(1);
    wait_data_symbols(32);
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    expect_blocks(8);
  endtask

  task automatic test_starve();

    // fail injection on slice 0 and the top, and injections that name no read, bit or macro on slices 1 to 3
    plan_injection(0, 1, 3, 0, 'h155, 8);
    plan_injection(1, 1, 4, 9, 'h0AA, 6);
    plan_injection(2, 1, 0, 32, 'h010, 2);
    plan_injection(3, 1, 5, 3, 'h155, 3);
    plan_injection(MBIST_TOP, 1, 0, 31, 'h0AA, 9);
    mbist_injected_test();

    build_pilot_map(0);
    plan_default_plps();
    plp_frame_cells[2][2] = 250;
    plp_frame_cells[2][4] = 250;
    frame_symbols = 20;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 1;
    watchdog_cycles = after_memory_test(150000);
    bring_up(1);
    wait_data_symbols(4);
    pause_window_low[2] = 450;
    pause_window_high[2] = 600;
    pause_length[2] = 3000;
    pause_armed[2] = 1;

    // a start in the pause of slice 2's stream, once its intake has drained, is refused all the same
    while (pause_count[2] == 0 && !failed) @(posedge clk);
    while (pause_left[2] > pause_length[2] - 1000 && !failed) @(posedge clk);
    refuse_mbist_start(2, "after traffic, in a pause of its stream");

    // no dummy may go inside a frame, so the partition waits and the symbol bound lapses
    wait_data_symbols(12);
    bound_check = 0;
    midframe_length[0] = 2500;
    midframe_armed[0] = 1;
    wait_data_symbols(20);
    if (pause_count[2] != 1) fail("the slice 2 stream never paused");
    if (pause_count[0] != 1) fail("the slice 0 stream never paused");
    if (dummies_seen[2] == 0) fail("no dummy cells seen in the starved slice");

    // The pause ended blocks ago and BICM has kept every FIFO full since, so each dummy counted has been output.
    $display("[%0d] slice 2: %0d dummies seen in its blocks", cycle, dummies_seen[2]);
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    expect_blocks(5);
  endtask

  task automatic test_reconfig();
    logic [31:0] value;
    int block;
    build_pilot_map(1);
    plan_default_plps();
    frame_symbols = 8;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 0;
    watchdog_cycles = 150000;
    bring_up(1);

    // FECFrame errors on every slice: an early start and a cell outside a frame
    for (int s = 0; s < 4; s++) begin
      truncate_next[s] = 100 + 37 * s;
      orphan_next[s] = 1;
    end

    // commit at least two blocks ahead of every slice
    do read_register(ADDR_COMMIT, value); while (value[0] === 1'b1 && !failed);
    block = 0;
    for (int s = 0; s < 4; s++) begin
      read_register(slice_address(s, SLICE_BLOCK_COUNT), value);
      if (int'(value) > block) block = int'(value);
    end
    block += 2;
    $display("[%0d] commit at block %0d: slice 1 to 600 carriers, notch in slice 2, slice 3 off, n_s off in slices 0 to 2",
             cycle, block);
    stage_end[1] = stage_start[1] + 599;
    stage_notch_low[0] = 1900;
    stage_notch_high[0] = 1911;
    stage_notch_enable = 'b0001;
    stage_enable = 'b0111;
    for (int s = 0; s < 3; s++) stage_slice_cells(s, s == 1 ? 600 : 840);

    // some symbols run short of requests, others keep cells unrequested
    stage_cells[0][0] -= 3;
    stage_cells[0][1] += 2;
    stage_cells[1][2] -= 2;
    stage_cells[1][3] += 1;
    stage_cells[2][1] -= 1;
    stage_cells[2][2] += 4;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 4; i++)
        if (stage_cells[s][i] > stage_columns[s]) fail($sformatf("bench plan: slice %0d n_%0d above N", s, i));
    allow_mismatch = 1;
    for (int s = 0; s < 4; s++) begin
      program_slice_shadows(s);
      program_slice_commit(s, block);
      add_slice_version(s, block);
    end
    program_top_shadows();
    program_top_commit(block);
    add_top_version(block);

    // switch slice 0 to a PLP entry filled in traffic
    wait_data_symbols(3);
    plp_mode[0][6] = 5;
    plp_scale[0][6] = 700;
    plp_frame_cells[0][6] = 400;
    plp_header[0][6] = 16'h2462;
    check_plan(0);
    program_plp(0, 6);
    plp_rotation[0][0] = 6;
    plp_rotation_next[0] = 0;

    // a third early start gives odd FRAME_ERRORS, where a counter bit that flips on every count shows
    for (int s = 0; s < 4; s++) truncate_next[s] = 50 + 11 * s;
    $display("[%0d] slice 0 switches to PLP 6 at its next FECFrame", cycle);

    // slice 3 comes back one block later and goes on with the symbol it holds
    do read_register(ADDR_COMMIT, value); while (value[0] === 1'b1 && !failed);
    stage_enable = 'hF;
    write_register(ADDR_SLICE_ENABLE, stage_enable);
    program_top_commit(block + 1);
    add_top_version(block + 1);
    $display("[%0d] slice 3 enabled again from block %0d", cycle, block + 1);

    // starts in traffic are refused, and the blocks and symbols that follow show the memories intact
    for (int u = 0; u < 5; u++) refuse_mbist_start(u, "in traffic");

    wait_data_symbols(4 * (block + 2));
    stop_run();
    expect_register(ADDR_SYMBOL_COUNT, data_count, "SYMBOL_COUNT");
    for (int s = 0; s < 4; s++) expect_register(slice_address(s, SLICE_COMMIT), 0, "slice COMMIT");
    expect_register(ADDR_COMMIT, 0, "COMMIT");
    expect_register(slice_address(1, SLICE_ACTIVE_TI_CELLS), 600, "ACTIVE_TI_CELLS");
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    for (int s = 0; s < 4; s++) begin
      if (frame_errors_model[s] < 3) fail($sformatf("bench plan: slice %0d frame errors not sent", s));
      if (s < 3 && (underruns_model[s] == 0 || short_model[s] == 0))
        fail($sformatf("bench plan: no underrun or short symbol in slice %0d", s));
    end
    expect_blocks(block + 1);
  endtask

  // slice 0 changes N at block B, whose first cell ends the last FECFrame before a gap in its stream
  task automatic test_drain();
    logic [31:0] value;
    int block;
    build_pilot_map(0);
    plan_default_plps();
    plp_rotation_size[0] = 1;
    frame_symbols = 64;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bound_check = 0;
    watchdog_cycles = 100000;
    refuse_in_bring_up = 1;
    bring_up(1);
    refuse_in_bring_up = 0;

    // commit N = 600 in slice 0 two blocks ahead
    wait_data_symbols(1);
    block = 0;
    for (int s = 0; s < 4; s++) begin
      read_register(slice_address(s, SLICE_BLOCK_COUNT), value);
      if (int'(value) > block) block = int'(value);
    end
    block += 2;
    stage_end[0] = stage_start[0] + 599;
    stage_slice_cells(0, 600);
    program_slice_shadows(0);
    program_slice_commit(0, block);
    add_slice_version(0, block);
    program_top_shadows();
    program_top_commit(block);
    add_top_version(block);
    strict_block[0] = block;
    $display("[%0d] commit at block %0d: slice 0 to 600 carriers and N 600", cycle, block);

    // end the slice 0 stream with the first cell of block B
    expect_register(slice_address(0, SLICE_DUMMY_COUNT), 0, "DUMMY_COUNT");
    plan_stop(0, 4 * 840 * block + 1);
    $display("[%0d] slice 0 stream stops after cell %0d", cycle, stop_at[0]);

    // stall the output after the old block's reads are well under way, so the drain stays frozen
    do read_register(slice_address(0, SLICE_BLOCK_COUNT), value); while (int'(value) < block && !failed);
    wait_data_symbols(data_count + 1);
    wait_cycles(400);
    ready_mode = 2;
    $display("[%0d] ifft_ready held low after %0d data symbols", cycle, data_count);
    read_register(slice_address(0, SLICE_BLOCK_COUNT), value);
    if (int'(value) != block) fail($sformatf("bench plan: slice 0 writes block %0d during the stall", value));
    expect_register(slice_address(0, SLICE_DUMMY_COUNT), 0, "DUMMY_COUNT");

    // resume with a new FECFrame while the drain waits
    wait_cycles(300);
    stop_at[0] = -1;
    $display("[%0d] slice 0 stream resumes with a new FECFrame", cycle);
    wait_cycles(300);
    ready_mode = 0;
    $display("[%0d] ifft_ready released", cycle);

    wait_data_symbols(4 * (block + 1));
    if (!strict_checked[0]) fail($sformatf("block %0d of slice 0 was not checked", block));
    expect_register(slice_address(0, SLICE_ACTIVE_TI_CELLS), 600, "ACTIVE_TI_CELLS");
    expect_slice_counters(0);
    expect_blocks(block + 1);
  endtask

  // streams that stop for good between FECFrames

  // give up well within the idle limit, and show what the slice itself reports
  localparam int STOP_LIMIT = 20000;

  task automatic wait_data_symbols_watching(int count, int slice);
    int last_count;
    longint last_cycle;
    logic [31:0] blocks;
    logic [31:0] dummies;
    logic [31:0] status;
    last_count = data_count;
    last_cycle = cycle;
    while (data_count < count && !failed) begin
      @(posedge clk);
      if (data_count != last_count) begin
        last_count = data_count;
        last_cycle = cycle;
      end else if (cycle - last_cycle > STOP_LIMIT) begin
        read_register(slice_address(slice, SLICE_BLOCK_COUNT), blocks);
        read_register(slice_address(slice, SLICE_DUMMY_COUNT), dummies);
        read_register(slice_address(slice, SLICE_STATUS), status);
        fail($sformatf("no data symbol for %0d cycles after %0d data symbols, slice %0d reads BLOCK_COUNT %0d, DUMMY_COUNT %0d, STATUS 0x%0h",
                       STOP_LIMIT, data_count, slice, blocks, dummies, status));
      end
    end
  endtask

  // While dummies keep coming, DUMMY_COUNT runs ahead of the output, so it is read between two reads of BLOCK_COUNT
  // and judged once the output has passed those blocks. It must cover the blocks finished before the first read and
  // exceed the block written at the second by no more than the three cells on their way.
  task automatic expect_dummy_count_ahead(int slice);
    logic [31:0] first_block;
    logic [31:0] count;
    logic [31:0] last_block;
    int low;
    int high;
    read_register(slice_address(slice, SLICE_BLOCK_COUNT), first_block);
    read_register(slice_address(slice, SLICE_DUMMY_COUNT), count);
    read_register(slice_address(slice, SLICE_BLOCK_COUNT), last_block);
    while (blocks_checked[slice] < int'(last_block) + 2 && !failed) wait_data_symbols_watching(data_count + 1, slice);
    if (failed) return;
    low = first_block == 0 ? 0 : dummies_through[slice][first_block - 1];
    high = dummies_through[slice][last_block] + 3;
    if (dummies_through[slice][last_block + 1] < high) high = dummies_through[slice][last_block + 1];
    if (int'(count) < low || int'(count) > high)
      fail($sformatf("slice %0d: DUMMY_COUNT reads %0d while blocks %0d to %0d are written, the blocks hold %0d to %0d",
                     slice, count, first_block, last_block, low, high));
    else $display("[%0d] slice %0d: DUMMY_COUNT %0d, read while blocks %0d to %0d were written, within the %0d to %0d dummies seen",
                  cycle, slice, count, first_block, last_block, low, high);
  endtask

  // slice 2 on 40 carriers takes three FECFrames of 120 cells and then none, so block 2 ends between frames
  task automatic test_stop_after_first();
    int stored;
    int positions;
    stored = 3 * (HEADER_CELLS + 120);
    positions = 4 * 40;
    build_pilot_map(0);
    plan_default_plps();
    stage_end[2] = 1743;
    plp_mode[2][0] = 2;
    plp_scale[2][0] = 1296;
    plp_frame_cells[2][0] = 120;
    plp_header[2][0] = 16'(next_random()) & 16'hFFFC;
    plp_rotation[2][0] = 0;
    plp_rotation_size[2] = 1;
    frame_symbols = 4;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, s == 2 ? 40 : 840);
    if (stage_columns[2] != 40 || stage_cells[2][0] != 40) fail("bench plan: slice 2 is not 40 carriers wide");
    stop_at[2] = stored;
    bound_check = 0;
    watchdog_cycles = cycle + 140000;
    bring_up(1);

    // block 2 takes the third frame's last cells and dummies
    wait_data_symbols_watching(12, 2);
    if (failed) return;
    if (bicm_accepted[2] != 360 || expected_queue[2].size() != 0)
      fail($sformatf("slice 2: %0d cells taken and %0d stored cells not seen after block 2, expected 360 and 0",
                     bicm_accepted[2], expected_queue[2].size()));
    if (dummies_through[2][1] != 0 || cells_checked[2] != stored || dummies_through[2][2] != 3 * positions - stored)
      fail($sformatf("slice 2: blocks 0 to 2 hold %0d cells and %0d dummies, %0d of them in block 2; expected %0d dummies in block 2 alone",
                     cells_checked[2], dummies_seen[2], dummies_through[2][2] - dummies_through[2][1], 3 * positions - stored));
    $display("[%0d] slice 2 block 2: the third frame's last %0d cells and %0d dummies", cycle, stored - 2 * positions,
             3 * positions - stored);

    // dummies alone from block 3 on
    expect_dummy_count_ahead(2);
    wait_data_symbols_watching(24, 2);
    if (failed) return;
    if (dummies_seen[2] != 6 * positions - stored)
      fail($sformatf("slice 2: %0d dummies in blocks 0 to 5, expected %0d", dummies_seen[2], 6 * positions - stored));
    for (int s = 0; s < 4; s++) begin
      if (s == 2) expect_slice_errors(s);
      else expect_slice_counters(s);
    end
    expect_blocks(6);
  endtask

  // slice 3 on 120 carriers takes two FECFrames, of PLP 3 and PLP 5, and then none, before its block 0 is full
  task automatic test_stop_before_first();
    int stored;
    int positions;
    stored = 2 * HEADER_CELLS + 85 + 33;
    positions = 4 * 120;
    build_pilot_map(0);
    plan_default_plps();
    stage_end[3] = 2663;
    plan_plps(3, 3, 3, 900, 85, 5, 5, 1500, 33);
    frame_symbols = 4;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, s == 3 ? 120 : 840);
    if (stage_columns[3] != 120 || stage_cells[3][0] != 120) fail("bench plan: slice 3 is not 120 carriers wide");
    stop_at[3] = stored;
    bound_check = 0;
    watchdog_cycles = cycle + 120000;
    bring_up(1);

    // block 0 takes every stored cell and dummies
    wait_data_symbols_watching(4, 3);
    if (failed) return;
    if (bicm_accepted[3] != 85 + 33 || expected_queue[3].size() != 0)
      fail($sformatf("slice 3: %0d cells taken and %0d stored cells not seen after block 0, expected %0d and 0",
                     bicm_accepted[3], expected_queue[3].size(), 85 + 33));
    if (cells_checked[3] != stored || dummies_through[3][0] != positions - stored)
      fail($sformatf("slice 3: block 0 holds %0d cells and %0d dummies, expected %0d and %0d", cells_checked[3], dummies_seen[3],
                     stored, positions - stored));
    $display("[%0d] slice 3 block 0: both frames' %0d stored cells and %0d dummies", cycle, stored, positions - stored);

    // dummies alone from block 1 on
    expect_dummy_count_ahead(3);
    wait_data_symbols_watching(16, 3);
    if (failed) return;
    if (dummies_seen[3] != 4 * positions - stored)
      fail($sformatf("slice 3: %0d dummies in blocks 0 to 3, expected %0d", dummies_seen[3], 4 * positions - stored));
    for (int s = 0; s < 4; s++) begin
      if (s == 3) expect_slice_errors(s);
      else expect_slice_counters(s);
    end
    expect_blocks(4);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    collect_misses = 1;
    mbist_registers();

    // fail injection on every controller, in down, up and mask elements
    plan_injection(0, 1, 1, 31, 'h0AA, 3);
    plan_injection(1, 1, 2, 1, 'h155, 10);
    plan_injection(2, 1, 3, 20, 'h155, 12);
    plan_injection(3, 1, 4, 12, 'h1FE, 5);
    plan_injection(MBIST_TOP, 1, 1, 63, 'h155, 4);
    mbist_injected_test();

    // reset values
    $display("[%0d] reset values", cycle);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 0, "CTRL");
    expect_register(ADDR_STATUS, 0, "STATUS");
    expect_register(ADDR_FRAME_SYMBOLS, 448, "FRAME_SYMBOLS");
    expect_register(ADDR_SYMBOL_COUNT, 0, "SYMBOL_COUNT");
    expect_register(ADDR_COMMIT_BLOCK, 0, "COMMIT_BLOCK");
    expect_register(ADDR_COMMIT, 0, "COMMIT");
    for (int s = 0; s < 4; s++) begin
      expect_register(ADDR_SLICE_START + s, 24 + 840 * s, "SLICE_START");
      expect_register(ADDR_SLICE_END + s, 863 + 840 * s, "SLICE_END");
      expect_register(ADDR_NOTCH_START + 2 * s, 0, "NOTCH_START");
      expect_register(ADDR_NOTCH_END + 2 * s, 0, "NOTCH_END");
    end
    expect_register(ADDR_SLICE_ENABLE, 'hF, "SLICE_ENABLE");
    expect_register(ADDR_NOTCH_ENABLE, 0, "NOTCH_ENABLE");
    expect_register(ADDR_PILOT_SCALE_SP, 1400, "PILOT_SCALE_SP");
    expect_register(ADDR_PILOT_SCALE_CP, 1400, "PILOT_SCALE_CP");
    expect_register(ADDR_PILOT_SCALE_PRE, 1400, "PILOT_SCALE_PRE");
    expect_register(ADDR_L1_SCALE, 1024, "L1_SCALE");
    expect_register(ADDR_L1_MODE, 1, "L1_MODE");
    expect_register(ADDR_L1_CELLS, 2840, "L1_CELLS");
    expect_register(ADDR_L1_OFFSET, 0, "L1_OFFSET");
    expect_register(ADDR_OUT_STALLS, 0, "OUT_STALLS");
    for (int s = 0; s < 4; s++) begin
      expect_register(slice_address(s, SLICE_ID), SLICE_ID_VALUE, "slice ID");
      expect_register(slice_address(s, SLICE_TI_CELLS), 840, "TI_CELLS");
      for (int i = 0; i < 4; i++) expect_register(slice_address(s, SLICE_SYMBOL_CELLS + i), 840, "SYMBOL_CELLS");
      expect_register(slice_address(s, SLICE_COMMIT_BLOCK), 0, "slice COMMIT_BLOCK");
      expect_register(slice_address(s, SLICE_COMMIT), 0, "slice COMMIT");
      expect_register(slice_address(s, SLICE_STATUS), 0, "slice STATUS");
      expect_register(slice_address(s, SLICE_BLOCK_COUNT), 0, "BLOCK_COUNT");
      expect_register(slice_address(s, SLICE_DUMMY_COUNT), 0, "DUMMY_COUNT");
      expect_register(slice_address(s, SLICE_UNDERRUNS), 0, "UNDERRUNS");
      expect_register(slice_address(s, SLICE_SHORT_SYMBOLS), 0, "SHORT_SYMBOLS");
      expect_register(slice_address(s, SLICE_FRAME_ERRORS), 0, "FRAME_ERRORS");
      expect_register(slice_address(s, SLICE_HEADER_SCALE), 1024, "HEADER_SCALE");
      expect_register(slice_address(s, SLICE_ACTIVE_TI_CELLS), 840, "ACTIVE_TI_CELLS");
      for (int p = 0; p < 8; p++) begin
        expect_register(slice_address(s, SLICE_PLP + 4 * p), 0, "PLP_MODE");
        expect_register(slice_address(s, SLICE_PLP + 4 * p + 1), 1024, "PLP_SCALE");
        expect_register(slice_address(s, SLICE_PLP + 4 * p + 2), 8100, "PLP_FRAME_CELLS");
        expect_register(slice_address(s, SLICE_PLP + 4 * p + 3), 0, "PLP_HEADER");
      end
    end

    // unmapped addresses read 0 and ignore writes
    $display("[%0d] unmapped addresses", cycle);
    begin
      int unmapped [12] = '{'h007, 'h011, 'h01D, 'h027, 'h02F, 'h031, 'h0FF, 'h500, 'h7FF, 'hC00, 'hFFF, 'h23F};
      for (int i = 0; i < 12; i++) begin
        write_register(unmapped[i], 32'hFFFF_FFFF);
        expect_register(unmapped[i], 0, "unmapped");
      end
      for (int s = 0; s < 4; s++) begin
        write_register(slice_address(s, 'h10), 16'hFFFF);
        expect_register(slice_address(s, 'h10), 0, "slice unmapped");
        expect_register(slice_address(s, 'h60), 0, "slice unmapped");
      end
    end

    // read-only registers keep their values
    $display("[%0d] read-only registers", cycle);
    write_register(ADDR_ID, 0);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    write_register(ADDR_SYMBOL_COUNT, 32'h55);
    expect_register(ADDR_SYMBOL_COUNT, 0, "SYMBOL_COUNT");
    write_register(ADDR_OUT_STALLS, 32'h55);
    expect_register(ADDR_OUT_STALLS, 0, "OUT_STALLS");
    write_register(slice_address(2, SLICE_ID), 0);
    expect_register(slice_address(2, SLICE_ID), SLICE_ID_VALUE, "slice ID");
    write_register(slice_address(2, SLICE_DUMMY_COUNT), 7);
    expect_register(slice_address(2, SLICE_DUMMY_COUNT), 0, "DUMMY_COUNT");
    write_register(slice_address(2, SLICE_ACTIVE_TI_CELLS), 9);
    expect_register(slice_address(2, SLICE_ACTIVE_TI_CELLS), 840, "ACTIVE_TI_CELLS");

    // ones in STATUS clear STALL_SEEN alone, which no stall has set
    write_register(ADDR_STATUS, 32'hFF);
    expect_register(ADDR_STATUS, 0, "STATUS");

    // read-write fields hold exactly their bits
    $display("[%0d] read-write fields", cycle);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 0, "CTRL");
    write_register(ADDR_FRAME_SYMBOLS, 32'hFFFF_FFFF);
    expect_register(ADDR_FRAME_SYMBOLS, 'hFFC, "FRAME_SYMBOLS");
    write_register(ADDR_COMMIT_BLOCK, 32'hFFFF_ABCD);
    expect_register(ADDR_COMMIT_BLOCK, 'hABCD, "COMMIT_BLOCK");
    for (int s = 0; s < 4; s++) begin
      write_register(ADDR_SLICE_START + s, 32'hF000 + 100 * s + 1);
      write_register(ADDR_SLICE_END + s, 32'hF000 + 100 * s + 2);
      write_register(ADDR_NOTCH_START + 2 * s, 32'hF000 + 100 * s + 3);
      write_register(ADDR_NOTCH_END + 2 * s, 32'hF000 + 100 * s + 4);
    end
    for (int s = 0; s < 4; s++) begin
      expect_register(ADDR_SLICE_START + s, 100 * s + 1, "SLICE_START");
      expect_register(ADDR_SLICE_END + s, 100 * s + 2, "SLICE_END");
      expect_register(ADDR_NOTCH_START + 2 * s, 100 * s + 3, "NOTCH_START");
      expect_register(ADDR_NOTCH_END + 2 * s, 100 * s + 4, "NOTCH_END");
    end
    write_register(ADDR_SLICE_ENABLE, 32'hFFFF_FFF5);
    expect_register(ADDR_SLICE_ENABLE, 'h5, "SLICE_ENABLE");
    write_register(ADDR_NOTCH_ENABLE, 32'hFFFF_FFFA);
    expect_register(ADDR_NOTCH_ENABLE, 'hA, "NOTCH_ENABLE");
    write_register(ADDR_PILOT_SCALE_SP, 32'hFFFF_F123);
    expect_register(ADDR_PILOT_SCALE_SP, 'h123, "PILOT_SCALE_SP");
    write_register(ADDR_PILOT_SCALE_CP, 32'h0000_1FFF);
    expect_register(ADDR_PILOT_SCALE_CP, 'hFFF, "PILOT_SCALE_CP");
    write_register(ADDR_PILOT_SCALE_PRE, 32'h0000_0ABC);
    expect_register(ADDR_PILOT_SCALE_PRE, 'hABC, "PILOT_SCALE_PRE");
    write_register(ADDR_L1_SCALE, 32'hFFFF_F456);
    expect_register(ADDR_L1_SCALE, 'h456, "L1_SCALE");
    write_register(ADDR_L1_MODE, 32'hFFFF_FFFD);
    expect_register(ADDR_L1_MODE, 'h5, "L1_MODE");
    write_register(ADDR_L1_CELLS, 32'hFFFF_FFFF);
    expect_register(ADDR_L1_CELLS, 'hFF8, "L1_CELLS");
    write_register(ADDR_L1_OFFSET, 32'hFFFF_F777);
    expect_register(ADDR_L1_OFFSET, 'h777, "L1_OFFSET");

    // top commit arms and disarms
    write_register(ADDR_COMMIT, 1);
    expect_register(ADDR_COMMIT, 1, "COMMIT");
    expect_register(ADDR_STATUS, 1, "STATUS armed");
    write_register(ADDR_COMMIT, 0);
    expect_register(ADDR_COMMIT, 0, "COMMIT");

    // slice windows are separate
    $display("[%0d] slice windows", cycle);
    for (int s = 0; s < 4; s++) begin
      write_register(slice_address(s, SLICE_HEADER_SCALE), 32'hFFFF_F000 | (s * 'h111 + 5));
      write_register(slice_address(s, SLICE_PLP + 4 * s + 3), 32'hABCD_0000 | (16'h1357 + s));
      write_register(slice_address(s, SLICE_PLP + 4 * s + 2), 32'h0001_FFFF - s);
      write_register(slice_address(s, SLICE_PLP + 4 * s), 32'hFFFF_FFFF);
      write_register(slice_address(s, SLICE_PLP + 4 * s + 1), 32'hFFFF_FFFF);
      write_register(slice_address(s, SLICE_COMMIT_BLOCK), 32'h0003_0000 | (s + 1));
      write_register(slice_address(s, SLICE_TI_CELLS), 32'hFFFF_FC00 | (100 + s));
      write_register(slice_address(s, SLICE_SYMBOL_CELLS + s), 32'hFFFF_FC00 | (90 + s));
    end
    for (int s = 0; s < 4; s++) begin
      expect_register(slice_address(s, SLICE_HEADER_SCALE), s * 'h111 + 5, "HEADER_SCALE");
      expect_register(slice_address(s, SLICE_PLP + 4 * s + 3), 16'h1357 + s, "PLP_HEADER");
      expect_register(slice_address(s, SLICE_PLP + 4 * s + 2), 16'hFFFF - s, "PLP_FRAME_CELLS");
      expect_register(slice_address(s, SLICE_PLP + 4 * s), 7, "PLP_MODE");
      expect_register(slice_address(s, SLICE_PLP + 4 * s + 1), 'hFFF, "PLP_SCALE");
      expect_register(slice_address(s, SLICE_COMMIT_BLOCK), s + 1, "slice COMMIT_BLOCK");
      expect_register(slice_address(s, SLICE_TI_CELLS), 100 + s, "TI_CELLS");
      expect_register(slice_address(s, SLICE_SYMBOL_CELLS + s), 90 + s, "SYMBOL_CELLS");
      expect_register(slice_address(s, SLICE_ACTIVE_TI_CELLS), 840, "ACTIVE_TI_CELLS");
      for (int p = 0; p < 8; p++)
        if (p != s) expect_register(slice_address(s, SLICE_PLP + 4 * p + 3), 0, "PLP_HEADER");
    end

    // every writable slice register holds each bit at 0 and at 1, in every entry of every slice
    $display("[%0d] slice registers and PLP tables, pattern and complement", cycle);
    for (int pass = 0; pass < 2; pass++) begin
      int offsets [$];
      offsets.delete();
      for (int r = SLICE_TI_CELLS; r <= SLICE_COMMIT_BLOCK; r++) offsets.push_back(r);
      offsets.push_back(SLICE_HEADER_SCALE);
      for (int r = SLICE_PLP; r < SLICE_PLP + 32; r++) offsets.push_back(r);
      for (int s = 0; s < 4; s++)
        foreach (offsets[i]) write_register(slice_address(s, offsets[i]), {16'hFFFF, slice_pattern(s, offsets[i], pass)});
      for (int s = 0; s < 4; s++)
        foreach (offsets[i])
          expect_register(slice_address(s, offsets[i]), slice_pattern(s, offsets[i], pass) & slice_field_mask(offsets[i]),
                          $sformatf("slice %0d register 0x%02h", s, offsets[i]));
    end

    // pilot map window, both halves
    $display("[%0d] pilot map window", cycle);
    for (int i = 0; i < 6; i++) begin
      int word;
      word = i < 3 ? i * 211 : 425 + (i - 3) * 43;
      write_register(ADDR_PILOT_MAP + 2 * word, 32'h1000_0001 * (i + 1) ^ 32'hA5A5_5A5A);
      write_register(ADDR_PILOT_MAP + 2 * word + 1, 32'h0101_0101 * (i + 3) ^ 32'h3C3C_C3C3);
    end
    for (int i = 0; i < 6; i++) begin
      int word;
      word = i < 3 ? i * 211 : 425 + (i - 3) * 43;
      expect_register(ADDR_PILOT_MAP + 2 * word, 32'h1000_0001 * (i + 1) ^ 32'hA5A5_5A5A, "PILOT_MAP low");
      expect_register(ADDR_PILOT_MAP + 2 * word + 1, 32'h0101_0101 * (i + 3) ^ 32'h3C3C_C3C3, "PILOT_MAP high");
    end
    write_register(ADDR_PILOT_MAP + 2 * 211, 32'h0BAD_F00D);
    expect_register(ADDR_PILOT_MAP + 2 * 211, 32'h0BAD_F00D, "PILOT_MAP low");
    expect_register(ADDR_PILOT_MAP + 2 * 211 + 1, 32'h0101_0101 * 4 ^ 32'h3C3C_C3C3, "PILOT_MAP high");

    // slice 0 commit at block 0 takes effect with its first cell
    $display("[%0d] slice commit and status", cycle);
    reset_model();
    plp_frame_cells[0][0] = 200;
    program_plp(0, 0);
    write_register(slice_address(0, SLICE_TI_CELLS), 8);
    write_register(slice_address(0, SLICE_SYMBOL_CELLS), 8);
    write_register(slice_address(0, SLICE_SYMBOL_CELLS + 1), 7);
    write_register(slice_address(0, SLICE_SYMBOL_CELLS + 2), 8);
    write_register(slice_address(0, SLICE_SYMBOL_CELLS + 3), 6);
    write_register(slice_address(0, SLICE_COMMIT_BLOCK), 0);
    write_register(slice_address(0, SLICE_COMMIT), 1);
    expect_register(slice_address(0, SLICE_COMMIT), 1, "slice COMMIT");
    expect_register(slice_address(0, SLICE_STATUS), 1, "slice STATUS armed");
    expect_register(slice_address(0, SLICE_ACTIVE_TI_CELLS), 840, "ACTIVE_TI_CELLS");
    plp_rotation[0][0] = 0;
    truncate_next[0] = 1;
    bicm_limit[0] = 1;
    for (int s = 1; s < 4; s++) bicm_limit[s] = 0;
    bicm_enable = 1;
    wait_cycles(50);
    expect_register(slice_address(0, SLICE_COMMIT), 0, "slice COMMIT");
    expect_register(slice_address(0, SLICE_ACTIVE_TI_CELLS), 8, "ACTIVE_TI_CELLS");
    expect_register(slice_address(0, SLICE_STATUS), 2, "slice STATUS in frame");

    // start cell inside a frame, then enough cells for block 0 and symbol 0
    bicm_limit[0] = 21;
    wait_cycles(1000);
    if (bicm_accepted[0] != 21) register_miss($sformatf("slice 0 took %0d of 21 cells", bicm_accepted[0]));
    expect_register(slice_address(0, SLICE_FRAME_ERRORS), 1, "FRAME_ERRORS");
    read_register(slice_address(0, SLICE_STATUS), value);
    if (value[3:2] !== 2'b11) register_miss($sformatf("slice STATUS 0x%0h: first block complete and slice_ready expected", value));
    read_register(slice_address(0, SLICE_BLOCK_COUNT), value);
    if (value < 1) register_miss("BLOCK_COUNT did not advance after block 0");
    read_register(ADDR_STATUS, value);
    if (value[7:4] !== 4'b0001) register_miss($sformatf("STATUS 0x%0h: slice_ready of slice 0 alone expected", value));

    // one L1 block of eight cells
    write_register(ADDR_L1_CELLS, 8);
    l1_cells = 8;
    l1_pause_at = 8;
    l1_enable = 1;
    wait_cycles(50);
    if (l1_blocks_complete != 1) register_miss("the L1 block of eight cells was not taken");
    read_register(ADDR_STATUS, value);
    if (value[2] !== 1'b1) register_miss($sformatf("STATUS 0x%0h: L1 block complete expected", value));
    if (bicm_l1_ready !== 1'b0) register_miss("bicm_l1_ready is 1 while a complete L1 block is held");
    $display("[%0d] %0d register accesses checked", cycle, reg_accesses);
    if (register_misses > 0) fail($sformatf("%0d register checks missed", register_misses));
  endtask

  // STALL_SEEN

  // expect STATUS[3] alone, since the other bits follow the output
  task automatic expect_stall_seen(bit expected, string when);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value[3] !== expected)
      fail($sformatf("STATUS 0x%08h: STALL_SEEN reads %0d %s, expected %0d", value, value[3], when, expected));
    else $display("[%0d] STALL_SEEN %0d %s", cycle, expected, when);
  endtask

  // stall cycles made since the last rst_n
  longint stall_base;

  task automatic expect_out_stalls();
    logic [31:0] value;
    read_register(ADDR_OUT_STALLS, value);
    if (value !== 32'(stall_cycles - stall_base))
      fail($sformatf("OUT_STALLS reads %0d, %0d stall cycles made", value, stall_cycles - stall_base));
    else $display("[%0d] OUT_STALLS matches %0d stall cycles", cycle, stall_cycles - stall_base);
  endtask

  // reset clk's domain and the bench's model of it
  task automatic restart_clk();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_model();
    stall_left = 0;
    wait_cycles(20);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    stall_base = stall_cycles;
    wait_cycles(30);
    $display("[%0d] rst_n released", cycle);
  endtask

  // Start a preamble from an eight-cell L1 block without writing the pilot map, which takes 35000 cycles.
  // Its carriers are then undefined and left unchecked, while the handshake on ifft_* is still checked.
  task automatic start_preamble();
    int waited;
    carriers_unchecked = 1;
    watchdog_cycles = cycle + 5000;
    write_register(ADDR_L1_CELLS, 8);
    l1_cells = 8;
    l1_pause_at = 8;
    l1_enable = 1;

    // set run_expected first, because the L1 block is complete and the first beat can come before reg_ack
    run_expected = 1;
    write_register(ADDR_CTRL, 1);
    waited = 0;
    while (ifft_valid !== 1'b1 && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 200) fail("bench plan: no preamble beat 200 cycles after RUN");
    end
    $display("[%0d] preamble under way", cycle);
  endtask

  // make the next count cycles with ifft_valid = 1 stall cycles
  task automatic stall_output(int count);
    int waited;
    ready_mode = 3;
    stall_left = count;
    waited = 0;
    while (stall_left > 0 && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 100 + count) fail("bench plan: no beat left to stall");
    end
    $display("[%0d] %0d-cycle stall made", cycle, count);
  endtask

  // one stall sets the flag, which then holds without another
  task automatic test_stall_seen_hold();
    expect_stall_seen(0, "after reset");

    // ready low without a beat is no stall
    ready_mode = 2;
    wait_cycles(50);
    expect_stall_seen(0, "with ifft_ready low and no beat");
    ready_mode = 3;

    // beats taken at once are no stalls either
    start_preamble();
    wait_cycles(20);
    expect_stall_seen(0, "with beats taken at once");
    stall_output(1);
    expect_out_stalls();
    expect_stall_seen(1, "after one stall cycle");
    for (int i = 0; i < 3; i++) begin
      wait_cycles(100);
      expect_stall_seen(1, $sformatf("on read %0d without a stall", i + 1));
    end
    wait_preambles(1);
    wait_cycles(50);
    expect_stall_seen(1, "after the preamble ended");
    expect_out_stalls();

    // rst_n clears it
    restart_clk();
    expect_stall_seen(0, "after rst_n");
    expect_register(ADDR_OUT_STALLS, 0, "OUT_STALLS");
  endtask

  // a write of 1 to bit 3 clears the flag, and a later stall sets it again
  task automatic test_stall_seen_clear();
    expect_stall_seen(0, "after reset");
    start_preamble();
    stall_output(1);
    expect_stall_seen(1, "after one stall cycle");
    write_register(ADDR_STATUS, 32'h0000_0008);
    expect_stall_seen(0, "after 0x8 was written to STATUS");
    expect_stall_seen(0, "on the second read");

    stall_output(3);
    expect_stall_seen(1, "after three more stall cycles");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_stall_seen(0, "after ones were written to STATUS");
    wait_cycles(100);
    expect_stall_seen(0, "100 cycles later");

    // the clear leaves the stall counter alone
    expect_out_stalls();
  endtask

  // hold a stall from before the write of 0x8 until its reg_ack, so the write's clk cycle is a stall cycle
  task automatic clear_in_stall();
    longint start_count;
    longint first;
    start_count = stall_cycles;
    ready_mode = 2;
    while (stall_cycles == start_count && !failed) @(posedge clk);
    first = stall_cycles;
    write_register(ADDR_STATUS, 32'h0000_0008);
    ready_mode = 3;
    $display("[%0d] write of 0x8 to STATUS inside %0d stall cycles", cycle, stall_cycles - start_count);
    if (stall_cycles - first < 10) fail("bench plan: the stall ended before the write was acknowledged");
  endtask

  // a stall in the clear's cycle leaves the flag set, whether it was set before or not
  task automatic test_stall_seen_clear_stall();
    expect_stall_seen(0, "after reset");
    start_preamble();
    stall_output(1);
    expect_stall_seen(1, "after one stall cycle");
    clear_in_stall();
    expect_stall_seen(1, "after a clear inside a stall, set before");

    write_register(ADDR_STATUS, 32'h0000_0008);
    expect_stall_seen(0, "after a clear without a stall");
    clear_in_stall();
    expect_stall_seen(1, "after a clear inside a stall, clear before");
    expect_out_stalls();
  endtask

  // accesses that must leave the flag as it is, at 1 and at 0
  task automatic keep_stall_seen(bit expected);
    int others [10] = '{ADDR_ID, ADDR_FRAME_SYMBOLS, 'h00A, 'h012, 'h022, ADDR_OUT_STALLS, 'h042, 'h102, 'h802, 'hC02};
    logic [31:0] value;
    write_register(ADDR_STATUS, 32'hFFFF_FFF7);
    expect_stall_seen(expected, "after ones but bit 3 were written to STATUS");
    write_register(ADDR_STATUS, 32'h0000_0000);
    expect_stall_seen(expected, "after 0 was written to STATUS");
    foreach (others[i]) begin
      write_register(others[i], 32'hFFFF_FFFF);
      expect_stall_seen(expected, $sformatf("after ones were written to 0x%03h", others[i]));
    end
    read_register_noisy(ADDR_STATUS, 32'h0000_0008, value);
    if (value[3] !== expected) fail($sformatf("STATUS 0x%08h: STALL_SEEN reads %0d with bit 3 of reg_wdata set, expected %0d",
                                              value, value[3], expected));
    read_register_noisy(ADDR_OUT_STALLS, 32'h0000_0008, value);
    read_register_noisy(ADDR_ID, 32'h0000_0008, value);
    expect_stall_seen(expected, "after reads of STATUS, OUT_STALLS and ID");
  endtask

  task automatic test_stall_seen_other_access();
    expect_stall_seen(0, "after reset");
    start_preamble();
    stall_output(1);
    expect_stall_seen(1, "after one stall cycle");
    keep_stall_seen(1);
    write_register(ADDR_STATUS, 32'h0000_0008);
    expect_stall_seen(0, "after 0x8 was written to STATUS");
    keep_stall_seen(0);
    expect_out_stalls();
  endtask

  // revision 0x03 in the ID register, which ignores writes
  task automatic test_revision();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    write_register(ADDR_ID, 32'h0000_0000);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    $display("[%0d] ID reads 0x%08h", cycle, ID_VALUE);
  endtask

  // a write of 1 to CTRL.RUN alone refuses the top's start
  task automatic refuse_after_run();
    write_register(ADDR_CTRL, 1);
    refuse_mbist_start(MBIST_TOP, "after a write of 1 to CTRL.RUN alone");
    write_register(ADDR_CTRL, 0);
  endtask

  // an L1 cell alone refuses the top's start
  task automatic refuse_after_l1();
    int waited;
    write_register(ADDR_L1_CELLS, 8);
    l1_cells = 8;
    l1_pause_at = 8;
    l1_enable = 1;
    waited = 0;
    while (l1_sent == 0 && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 100) fail("bench plan: no L1 cell taken");
    end
    refuse_mbist_start(MBIST_TOP, "after L1 cells alone");
  endtask

  // the ID, every STALL_SEEN case and the fast reg_clk in one run, with rst_n between the cases, where the plusargs
  // list is full
  task automatic test_stall_seen();
    test_stall_seen_hold();
    refuse_after_run();
    test_stall_seen_clear();
    restart_clk();
    refuse_after_l1();
    test_stall_seen_clear_stall();
    restart_clk();
    test_stall_seen_other_access();
    test_revision();
    test_reg_clk_fast();
  endtask

  // register port with reg_clk far faster than clk

  localparam real FAST_REG_HALF_NS = 1.0;

  // read registers on every access path at a 2 ns reg_clk, each value unlike the one read before it
  task automatic test_reg_clk_fast();
    logic [31:0] saved;
    logic [63:0] entry;
    if (!map_programmed) build_pilot_map(0);
    for (int b = 0; b < 8; b++) entry[8 * b +: 8] = pilot_class[8 * 9 + b];
    @(negedge reg_clk);
    reg_half_ns = FAST_REG_HALF_NS;
    repeat (4) @(negedge reg_clk);
    $display("[%0d] reg_clk period %0.1f ns against clk %0.3f ns", cycle, 2.0 * reg_half_ns, period_ns);

    // Write only the injection rows, each restored, so the case can follow any other.
    expect_register(ADDR_ID, ID_VALUE, "ID");
    read_register(mbist_address(MBIST_TOP, MBIST_INJECT_ROW), saved);
    write_register(mbist_address(MBIST_TOP, MBIST_INJECT_ROW), 'h15A3);
    expect_register(mbist_address(MBIST_TOP, MBIST_INJECT_ROW), 'h15A3, "top MBIST_INJECT_ROW");
    write_register(mbist_address(MBIST_TOP, MBIST_INJECT_ROW), saved);
    for (int s = 0; s < 4; s++) begin
      expect_register(slice_address(s, SLICE_ID), SLICE_ID_VALUE, "slice ID");
      read_register(mbist_address(s, MBIST_INJECT_ROW), saved);
      write_register(mbist_address(s, MBIST_INJECT_ROW), 'h0A5C + s);
      expect_register(mbist_address(s, MBIST_INJECT_ROW), 'h0A5C + s, "slice MBIST_INJECT_ROW");
      write_register(mbist_address(s, MBIST_INJECT_ROW), saved);
      expect_register(ADDR_ID, ID_VALUE, "ID");
    end

    // Rewrite pilot map word 9 with the entries that the model already holds, so traffic sees no change.
    if ($isunknown(entry) || entry[31:0] == 32'd0 || entry[63:32] == 32'd0 || entry[31:0] == entry[63:32])
      fail("bench plan: pilot map word 9 needs two unlike nonzero halves");
    write_register(ADDR_PILOT_MAP + 2 * 9, entry[31:0]);
    write_register(ADDR_PILOT_MAP + 2 * 9 + 1, entry[63:32]);
    expect_register(ADDR_PILOT_MAP + 2 * 9, entry[31:0], "PILOT_MAP word 9 low");
    expect_register(ADDR_PILOT_MAP + 2 * 9 + 1, entry[63:32], "PILOT_MAP word 9 high");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    $display("[%0d] every read at the fast reg_clk returns its register's value", cycle);

    // Restore the 40 ns reg_clk, which the other runs and the timing checks expect.
    @(negedge reg_clk);
    reg_half_ns = 20.0;
    repeat (2) @(negedge reg_clk);
  endtask

  // Sign-off's twelve runs are all taken, so three of them go on after rst_n with the cases that were added later
  task automatic then_after_reset(string name);
    if (failed) return;
    restart_clk();
    $display("[%0d] test %s", cycle, name);
    case (name)
      "reset_read_ack": test_reset_read_ack();
      "stop_after_first": test_stop_after_first();
      "stop_before_first": test_stop_before_first();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // rst_n in the partitions' TI reads

  // slices 0 to 2 refill a frequency-interleaver half from their TI blocks at this beat of a data symbol
  localparam int MID_READ_BEAT = 1300;

  // Assert rst_n once while the TI blocks are read, then check each slice's first block after the release
  task automatic test_reset_mid_read(bit write_map);

    // start traffic, unless the run has written the pilot map and traffic is under way
    if (write_map) begin
      build_pilot_map(0);
      plan_default_plps();
      frame_symbols = 4;
      for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
      bound_check = 1;
      watchdog_cycles = 100000;
      bring_up(1);
      wait_data_symbols(2);
    end
    watchdog_cycles = cycle + 40000;

    // reset once, as a second reset soon after would clear what the first one left in the read path
    while (!(symbol_active && !symbol_preamble && symbol_beat >= MID_READ_BEAT) && !failed) @(posedge clk);
    $display("[%0d] rst_n asserted in data symbol %0d, beat %0d", cycle, data_count, symbol_beat);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_model();
    wait_cycles(20);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    $display("[%0d] rst_n released", cycle);

    // traffic from a clean start, pilot map kept
    build_pilot_map(0);
    plan_default_plps();
    frame_symbols = 4;
    for (int s = 0; s < 4; s++) stage_slice_cells(s, 840);
    bring_up(0);
    wait_data_symbols(4);
    for (int s = 0; s < 4; s++) expect_slice_counters(s);
    expect_blocks(1);
  endtask

  // main

  initial begin
    cycle = 0;
    failed = 0;
    passed = 0;
    map_programmed = 0;
    watchdog_cycles = 0;
    reg_reset_cycles = 0;
    allow_mismatch = 0;
    collect_misses = 0;
    register_misses = 0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    bicm_valid = 4'd0;
    bicm_cell = 64'd0;
    bicm_l1_valid = 1'b0;
    bicm_l1_cell = 16'd0;
    ifft_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 21'd0;
    ready_mode = 0;
    stall_left = 0;
    carriers_unchecked = 0;
    stall_cycles = 0;
    stall_base = 0;
    worst_latency = 0;
    latency_beats = 0;
    worst_symbol_cycles = 0;
    preambles_checked = 0;
    release_cycles = -1;
    reg_releasing = 0;
    reg_accesses = 0;
    bound_check = 0;
    l1_blocks_complete = 0;
    l1_current_cells = 0;
    mbist_closed = 0;
    refuse_in_bring_up = 0;
    mbist_first_cycle = 0;
    mbist_last_cycle = 0;
    for (int u = 0; u < 5; u++) begin
      plan_injection(u, 0, 0, 0, 0, 0);
      mbist_refused[u] = 0;
    end
    for (int i = 0; i < CREDITS; i++) transfer_cycle[i] = 0;
    stall_before.push_back(0);
    for (int s = 0; s < 4; s++) begin
      pause_count[s] = 0;
      pause_length[s] = 0;
      pause_window_low[s] = 0;
      pause_window_high[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    filler_state = 32'h6A09_E667 ^ seed;
    reset_model();
    $display("test %s, seed %0d, %0d lanes, clk %0.3f ns", test_name, seed, LANES, period_ns);

    // reset both domains, with a falling edge after time 0
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(10);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycles = 0;
    wait_cycles(20);
    run_start_cycle = cycle;

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "reset_clk": begin
        test_reset_clk();
        then_after_reset("reset_read_ack");
      end
      "reset_reg": test_reset_reg();
      "reset_read_ack": test_reset_read_ack();
      "regs": test_regs();
      "reconfig": test_reconfig();
      "starve": begin
        test_starve();
        then_after_reset("stop_before_first");
      end
      "drain": begin
        test_drain();
        then_after_reset("stop_after_first");
      end
      "stop_after_first": test_stop_after_first();
      "stop_before_first": test_stop_before_first();
      "preamble": test_preamble();
      "ti_blocks_840": test_ti_blocks(0);
      "ti_blocks_small": test_ti_blocks(1);
      "short_symbols": test_short_symbols();
      "stall_seen_hold": test_stall_seen_hold();
      "stall_seen_clear": test_stall_seen_clear();
      "stall_seen_clear_stall": test_stall_seen_clear_stall();
      "stall_seen_other_access": test_stall_seen_other_access();
      "revision": test_revision();
      "stall_seen": test_stall_seen();
      "reg_clk_fast": test_reg_clk_fast();
      "reset_mid_read": test_reset_mid_read(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      summary();
      passed = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
