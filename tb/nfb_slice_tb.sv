`timescale 1ns/1ps

// Slice partition testbench

module nfb_slice_tb;

  import nfb_pkg::LANES;
  import nfb_tb_pkg::*;

  localparam int RESPONSE_LATENCY = 5;
  localparam int READ_LATENCY = 2;
  localparam int HISTORY = 8;
  localparam int READY_RISE_CYCLES = 16;
  localparam int SHORT_TARGET = 8300;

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
  localparam int SLICE_MBIST_CTRL = 'h20;
  localparam int SLICE_MBIST_STATUS = 'h21;
  localparam int SLICE_MBIST_FAIL = 'h22;
  localparam int SLICE_MBIST_CYCLES = 'h23;
  localparam int SLICE_MBIST_INJECT_ROW = 'h24;
  localparam int SLICE_MBIST_INJECT_BIT = 'h25;
  localparam int SLICE_PLP_MODE = 'h40;
  localparam int SLICE_PLP_SCALE = 'h41;
  localparam int SLICE_PLP_FRAME_CELLS = 'h42;
  localparam int SLICE_PLP_HEADER = 'h43;
  localparam logic [15:0] SLICE_ID_VALUE = 16'h5C02;

  // memory test
  localparam int MBIST_TEST_CYCLES = 11268;
  localparam logic [15:0] MBIST_BUSY = 16'h0001;
  localparam logic [15:0] MBIST_DONE = 16'h0002;
  localparam logic [15:0] MBIST_REFUSED = 16'h0004;

  // ports
  logic clk;
  logic rst_n;
  logic bicm_valid;
  wire bicm_ready;
  logic [15:0] bicm_cell;
  logic [LANES-1:0] req_lanes;
  logic req_first;
  wire slice_ready;
  wire [LANES-1:0] cell_valid;
  wire [24*LANES-1:0] cell_iq;
  logic cfg_sel;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [15:0] cfg_wdata;
  wire [15:0] cfg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  nfb_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bicm_valid  (bicm_valid),
    .bicm_ready  (bicm_ready),
    .bicm_cell   (bicm_cell),
    .req_lanes   (req_lanes),
    .req_first   (req_first),
    .slice_ready (slice_ready),
    .cell_valid  (cell_valid),
    .cell_iq     (cell_iq),
    .cfg_sel     (cfg_sel),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.692;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state
  string test_name;
  longint cycle;
  longint watchdog_cycles;
  bit failed;
  bit passed;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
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

  // register model
  int plp_mode [8];
  int plp_scale [8];
  int plp_frame_cells [8];
  logic [15:0] plp_header [8];
  int header_scale;

  // block layout in use: rank of each TI position among the cells, -1 at a fill position
  int columns;
  int symbol_cells [4];
  int block_cells;
  int position_rank [3360];
  int fi_order [1024];

  // BICM stream and the stored cells it gives, in packetizer order
  logic [15:0] send_queue [$];
  logic [15:0] stored [$];
  int frame_plp;
  bit bicm_enable;
  bit bicm_pending;
  longint bicm_accepted;

  // lane queue model
  int symbols_started;
  bit symbol_open;
  int symbol_stored [$];
  int short_model;
  int underruns_model;
  longint requested_cells;

  // expected port activity by cycle
  logic [LANES-1:0] expect_valid [HISTORY];
  logic [23:0] expect_iq [HISTORY][LANES];
  bit read_issued [HISTORY];
  logic [15:0] read_value;
  bit holding;
  longint release_cycle;
  int edges_since_release;

  // model

  function automatic void reset_model();
    for (int p = 0; p < 8; p++) begin
      plp_mode[p] = 0;
      plp_scale[p] = 1024;
      plp_frame_cells[p] = 8100;
      plp_header[p] = 16'd0;
    end
    header_scale = 1024;
    send_queue.delete();
    stored.delete();
    frame_plp = 0;
    bicm_pending = 0;
    bicm_accepted = 0;
    symbols_started = 0;
    symbol_open = 0;
    symbol_stored.delete();
    short_model = 0;
    underruns_model = 0;
    requested_cells = 0;
    for (int i = 0; i < HISTORY; i++) begin
      expect_valid[i] = '0;
      read_issued[i] = 0;
    end
    set_layout(840, '{840, 840, 840, 840});
  endfunction

  // number the cells of a TI block in input order, skipping fill positions
  function automatic void set_layout(int n, int cells [4]);
    columns = n;
    for (int s = 0; s < 4; s++) symbol_cells[s] = cells[s];
    block_cells = 0;
    for (int j = 0; j < 4 * n; j++) begin
      if (j / 4 >= symbol_cells[j % 4]) begin
        position_rank[j] = -1;
      end else begin
        position_rank[j] = block_cells;
        block_cells++;
      end
    end
  endfunction

  // queue one FECFrame on the BICM stream and its cells as the packetizer stores them
  function automatic void generate_frame();
    int length;
    logic [15:0] word;
    length = plp_frame_cells[frame_plp] == 0 ? 1 : plp_frame_cells[frame_plp];
    word = plp_header[frame_plp];
    for (int h = 0; h < HEADER_CELLS; h++)
      stored.push_back({1'b1, 3'(frame_plp), 10'd0, header_bits(word, h)});
    for (int i = 0; i < length; i++) begin
      logic [11:0] label;
      label = 12'(next_random());
      send_queue.push_back({i == 0, 3'(frame_plp), label});
      stored.push_back({1'b0, 3'(frame_plp), label});
    end
  endfunction

  function automatic logic [23:0] stored_iq(logic [15:0] entry);
    if (entry[15]) return map_header(entry[1:0], header_scale);
    return map_label(entry[11:0], plp_mode[entry[14:12]], plp_scale[entry[14:12]]);
  endfunction

  // stored cell index of every cell of the next symbol, in request order
  function automatic void start_symbol();
    int block;
    int phase;
    int count;
    int q;
    block = symbols_started / 4;
    phase = symbols_started % 4;
    count = symbol_cells[phase];
    q = 0;
    for (int t = 0; t < 1024; t++) begin
      int a;
      a = bit_reverse10(t);
      if (a < count) begin
        fi_order[a] = q;
        q++;
      end
    end
    symbol_stored.delete();
    for (int a = 0; a < count; a++) symbol_stored.push_back(block * block_cells + position_rank[4 * fi_order[a] + phase]);
    symbols_started++;
    symbol_open = 1;
  endfunction

  function automatic logic [23:0] next_response();
    int index;
    if (!symbol_open || symbol_stored.size() == 0) begin
      underruns_model++;
      return 24'd0;
    end
    index = symbol_stored.pop_front();
    while (stored.size() <= index) generate_frame();
    requested_cells++;
    return stored_iq(stored[index]);
  endfunction

  // drivers for the current cycle

  function automatic void drive_request(logic [LANES-1:0] lanes, bit first);
    int slot;
    slot = int'(cycle % HISTORY);
    req_lanes = lanes;
    req_first = first;
    if (first) begin
      if (symbol_open && symbol_stored.size() > 0) short_model++;
      start_symbol();
    end
    expect_valid[slot] = lanes;
    for (int l = 0; l < LANES; l++) expect_iq[slot][l] = lanes[l] ? next_response() : 24'd0;
  endfunction

  function automatic void drive_write(int address, int data);
    cfg_sel = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'(address);
    cfg_wdata = 16'(data);
  endfunction

  function automatic void drive_read(int address);
    cfg_sel = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'(address);
    cfg_wdata = 16'(next_random());
    read_issued[cycle % HISTORY] = 1;
  endfunction

  function automatic void drive_bicm();
    if (bicm_enable && send_queue.size() == 0) generate_frame();
    bicm_valid = bicm_enable && send_queue.size() > 0;
    bicm_cell = send_queue.size() > 0 ? send_queue[0] : 16'(next_random());
    if (bicm_valid && bicm_ready === 1'bx) fail("bicm_ready is unknown");
  endfunction

  // compare the ports with what was asked for RESPONSE_LATENCY and READ_LATENCY cycles ago
  function automatic void check_ports();
    int slot;
    int read_slot;
    slot = int'((cycle - RESPONSE_LATENCY) % HISTORY);
    read_slot = int'((cycle - READ_LATENCY) % HISTORY);
    if (cell_valid !== expect_valid[slot])
      fail($sformatf("cell_valid is %b, expected %b from the request %0d cycles ago", cell_valid, expect_valid[slot], RESPONSE_LATENCY));
    for (int l = 0; l < LANES; l++)
      if (expect_valid[slot][l] && cell_iq[24 * l +: 24] !== expect_iq[slot][l])
        fail($sformatf("lane %0d cell %s, expected %s", l, iq_text(cell_iq[24 * l +: 24]), iq_text(expect_iq[slot][l])));
    expect_valid[slot] = '0;
    if (read_issued[read_slot]) begin
      read_value = cfg_rdata;
      read_issued[read_slot] = 0;
    end else if (cfg_rdata !== 16'd0) begin
      fail($sformatf("cfg_rdata is 0x%04h outside a read", cfg_rdata));
    end
    if (slice_ready === 1'bx) fail("slice_ready is unknown");
  endfunction

  // advance one cycle: inputs change at the falling edge and are sampled at the rising one
  task automatic tick();
    bicm_pending = bicm_valid && bicm_ready === 1'b1;
    @(negedge clk);
    cycle++;
    if (bicm_pending) begin
      void'(send_queue.pop_front());
      bicm_accepted++;
      bicm_pending = 0;
    end
    if (rst_n === 1'b1) check_ports();
    if (!holding) begin
      drive_request('0, 0);
      cfg_sel = 1'b0;
      cfg_write = 1'b0;
      cfg_addr = 8'(next_random());
      cfg_wdata = 16'(next_random());
    end
    drive_bicm();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  always @(posedge clk) edges_since_release++;

  // watchdog
  always @(negedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles && !failed && !passed) fail("watchdog: the run took too long");
  end

  // registers

  task automatic write_register(int address, int data);
    drive_write(address, data);
    tick();
  endtask

  task automatic read_register(int address, output logic [15:0] data);
    drive_read(address);
    ticks(READ_LATENCY);
    data = read_value;
  endtask

  task automatic expect_register(int address, int expected, string name);
    logic [15:0] value;
    read_register(address, value);
    if (value !== 16'(expected)) fail($sformatf("%s reads 0x%04h, expected 0x%04h", name, value, 16'(expected)));
  endtask

  task automatic expect_counters();
    expect_register(SLICE_SHORT_SYMBOLS, short_model, "SHORT_SYMBOLS");
    expect_register(SLICE_UNDERRUNS, underruns_model, "UNDERRUNS");
    expect_register(SLICE_FRAME_ERRORS, 0, "FRAME_ERRORS");
    $display("[%0d] SHORT_SYMBOLS %0d and UNDERRUNS %0d as expected", cycle, short_model, underruns_model);
  endtask

  task automatic program_plp(int p, int mode, int scale, int frame_cells, logic [15:0] header);
    write_register(SLICE_PLP_MODE + 4 * p, mode);
    write_register(SLICE_PLP_SCALE + 4 * p, scale);
    write_register(SLICE_PLP_FRAME_CELLS + 4 * p, frame_cells);
    write_register(SLICE_PLP_HEADER + 4 * p, header);
    plp_mode[p] = mode;
    plp_scale[p] = scale;
    plp_frame_cells[p] = frame_cells;
    plp_header[p] = header;
  endtask

  // commit a layout at block 0, before any cell arrives
  task automatic program_layout(int n, int cells [4], int written [4]);
    write_register(SLICE_TI_CELLS, n);
    for (int s = 0; s < 4; s++) write_register(SLICE_SYMBOL_CELLS + s, written[s]);
    write_register(SLICE_COMMIT_BLOCK, 0);
    write_register(SLICE_COMMIT, 1);
    set_layout(n < 8 ? 8 : n, cells);
  endtask

  // streams

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (slice_ready !== 1'b1 && !failed) begin
      tick();
      waited++;
      if (waited > limit) fail($sformatf("slice_ready not up after %0d cycles", limit));
    end
  endtask

  // start the next symbol and check that slice_ready falls in the second cycle
  task automatic begin_symbol(logic [LANES-1:0] lanes);
    drive_request(lanes, 1);
    tick();
    tick();
    if (slice_ready !== 1'b0) fail("slice_ready still 1 two cycles after req_first");
  endtask

  // request every cell of a symbol at full rate and a few beyond
  task automatic request_symbol(int extra);
    int left;
    left = symbol_cells[symbols_started % 4] + extra;
    begin_symbol(left >= LANES ? '1 : LANES'(1));
    left = left - LANES;
    while (left > 0 && !failed) begin
      drive_request(left >= LANES ? '1 : LANES'(1), 0);
      tick();
      left = left - LANES;
    end
  endtask

  // rst_n low for some cycles, then a release between edges with the inputs held through edge 2
  // A held write shows if the write flag is taken, a held read of ID if the select is.
  task automatic reset_with_held_inputs(int cycles, bit held_read);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    holding = 1;
    req_lanes = '1;
    req_first = 1'b1;
    cfg_sel = 1'b1;
    cfg_write = !held_read;
    cfg_addr = 8'(held_read ? SLICE_ID : SLICE_PLP_MODE);
    cfg_wdata = 16'd5;
    bicm_enable = 0;
    reset_model();
    repeat (cycles) begin
      tick();
      if (bicm_ready !== 1'b0 || slice_ready !== 1'b0 || cell_valid !== '0 || cfg_rdata !== 16'd0)
        fail($sformatf("ports open during rst_n: bicm_ready %b slice_ready %b cell_valid %b cfg_rdata 0x%04h",
                       bicm_ready, slice_ready, cell_valid, cfg_rdata));
    end
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    edges_since_release = 0;

    // the values sampled at the first and second edge after the release must be ignored
    ticks(3);
    if (edges_since_release != 2) fail($sformatf("bench: %0d edges since the release", edges_since_release));
    holding = 0;
    drive_request('0, 0);
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    release_cycle = cycle;
    $display("[%0d] rst_n released, req_first, req_lanes and a cfg %s held up to the second edge", cycle, held_read ? "read" : "write");
  endtask

  // checks after a release
  task automatic check_clean_start();
    logic [15:0] value;

    // take a read in the first cycle after the release
    expect_register(SLICE_PLP_MODE, 0, "PLP_MODE[0] written during reset");
    expect_register(SLICE_ID, SLICE_ID_VALUE, "ID");
    expect_register(SLICE_TI_CELLS, 840, "TI_CELLS");
    expect_register(SLICE_ACTIVE_TI_CELLS, 840, "ACTIVE_TI_CELLS");
    expect_register(SLICE_BLOCK_COUNT, 0, "BLOCK_COUNT");
    expect_register(SLICE_DUMMY_COUNT, 0, "DUMMY_COUNT");
    expect_register(SLICE_STATUS, 0, "STATUS");
    expect_counters();
    while (cycle - release_cycle < READY_RISE_CYCLES) tick();
    if (bicm_ready !== 1'b1) fail($sformatf("bicm_ready not up %0d cycles after the release", READY_RISE_CYCLES));

    // send cells and take the first symbols whole, the second with underruns
    program_plp(0, 5, 1500, 300, 16'hA5C3);
    write_register(SLICE_HEADER_SCALE, 700);
    header_scale = 700;
    bicm_enable = 1;
    wait_ready(20000);
    request_symbol(0);
    expect_counters();
    wait_ready(5000);
    request_symbol(3);
    wait_ready(5000);
    request_symbol(0);
    ticks(RESPONSE_LATENCY + 8);
    expect_counters();
    if (underruns_model != 3) fail($sformatf("bench: %0d underruns planned", underruns_model));
    read_register(SLICE_STATUS, value);
    if (!value[3]) fail("STATUS does not show the first TI block complete");
  endtask

  // memory test

  // the run's own content keeps its watchdog, moved on by the cycles of the memory test in front of it
  longint run_start_cycle;

  function automatic longint after_memory_test(longint limit);
    return limit + cycle - run_start_cycle;
  endfunction

  task automatic wait_bicm_ready();
    int waited;
    waited = 0;
    while (bicm_ready !== 1'b1 && !failed) begin
      tick();
      waited++;
      if (waited > READY_RISE_CYCLES) fail("bench: bicm_ready not up before the start");
    end
  endtask

  task automatic expect_mbist_cleared();
    for (int offset = SLICE_MBIST_CTRL; offset <= SLICE_MBIST_INJECT_BIT; offset++)
      expect_register(offset, 0, $sformatf("memory-test register 0x%02h after rst_n", offset));
  endtask

  // a BICM transfer at edge -1, in the cycle of the START write, refuses the start
  task automatic mbist_refused_by_cell();
    wait_bicm_ready();
    drive_write(SLICE_MBIST_CTRL, 1);
    bicm_enable = 1;
    drive_bicm();
    tick();
    bicm_enable = 0;
    drive_bicm();
    tick();
    if (bicm_accepted != 1) fail($sformatf("bench: %0d cells taken with the start, 1 planned", bicm_accepted));
    expect_register(SLICE_MBIST_STATUS, MBIST_REFUSED, "MBIST_STATUS after a cell at edge -1");
    expect_register(SLICE_MBIST_CYCLES, 0, "MBIST_CYCLES after a cell at edge -1");
    $display("[%0d] start refused by a BICM cell at edge -1", cycle);
    reset_with_held_inputs(6, 0);
  endtask

  // req_first alone since rst_n refuses the start
  task automatic mbist_refused_by_request();
    drive_request('0, 1);
    tick();
    ticks(4);
    write_register(SLICE_MBIST_CTRL, 1);
    expect_register(SLICE_MBIST_STATUS, MBIST_REFUSED, "MBIST_STATUS after req_first");
    expect_register(SLICE_MBIST_CYCLES, 0, "MBIST_CYCLES after req_first");
    $display("[%0d] start refused after req_first alone", cycle);
    reset_with_held_inputs(6, 0);
  endtask

  // rst_n in mid-test clears every memory-test register
  task automatic mbist_reset_in_test();
    write_register(SLICE_MBIST_INJECT_ROW, 'h1234);
    write_register(SLICE_MBIST_INJECT_BIT, 'h041F);
    write_register(SLICE_MBIST_CTRL, 3);
    ticks(1000);
    expect_register(SLICE_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS in mid-test");
    expect_register(SLICE_MBIST_CTRL, 2, "MBIST_CTRL in mid-test");
    reset_with_held_inputs(6, 0);
    expect_mbist_cleared();
    $display("[%0d] rst_n in mid-test cleared the memory-test registers", cycle);
  endtask

  // A whole test read back in every cycle from edge 0 on. Cells are offered from edge 0 on, so the
  // transfers at edges 0 and 1 must leave the test and its status alone.
  function automatic logic [15:0] mbist_expected(int address, int k);
    if (address == SLICE_ID) return SLICE_ID_VALUE;
    if (address == SLICE_MBIST_CYCLES) return 16'(k < MBIST_TEST_CYCLES ? k : MBIST_TEST_CYCLES);
    return k < MBIST_TEST_CYCLES ? MBIST_BUSY : MBIST_DONE;
  endfunction

  task automatic mbist_exact_test();
    int previous;
    watchdog_cycles = cycle + MBIST_TEST_CYCLES + 2000;
    wait_bicm_ready();

    // the start is taken at edge 0, two edges after the cycle of the write
    drive_write(SLICE_MBIST_CTRL, 1);
    tick();
    bicm_enable = 1;
    drive_bicm();
    previous = -1;
    for (int k = 1; k <= MBIST_TEST_CYCLES + 8 && !failed; k++) begin
      int address;
      address = SLICE_MBIST_CYCLES;
      if (k <= 4 || k % 1000 == 500 || (k >= MBIST_TEST_CYCLES - 3 && k <= MBIST_TEST_CYCLES + 2)) address = SLICE_MBIST_STATUS;
      if (k == 3000) address = SLICE_ID;
      drive_read(address);
      tick();

      // the read of the previous cycle shows the register after edge k - 2
      if (previous >= 0 && read_value !== mbist_expected(previous, k - 1))
        fail($sformatf("register 0x%02h read after edge %0d of the test gives 0x%04h, expected 0x%04h", previous, k - 2,
                       read_value, mbist_expected(previous, k - 1)));
      previous = address;
      if (k == 1 && bicm_ready !== 1'b1) fail("bicm_ready falls at edge 0 of the test, expected at edge 1");
      if (k >= 2 && bicm_ready !== 1'b0) fail($sformatf("bicm_ready is %b after edge %0d of the test", bicm_ready, k - 1));
      if (slice_ready !== 1'b0) fail("slice_ready rises in the test");
    end
    tick();
    if (read_value !== mbist_expected(previous, MBIST_TEST_CYCLES + 8))
      fail($sformatf("last read gives 0x%04h", read_value));
    if (bicm_accepted != 2) fail($sformatf("%0d BICM cells taken in the test, expected the 2 at edges 0 and 1", bicm_accepted));
    $display("[%0d] test done at edge %0d, %0d cycles, bicm_ready 0 from edge 1, 2 cells taken at edges 0 and 1", cycle,
             MBIST_TEST_CYCLES - 1, MBIST_TEST_CYCLES);
    expect_register(SLICE_MBIST_FAIL, 0, "MBIST_FAIL after the test");
    expect_register(SLICE_MBIST_CTRL, 0, "MBIST_CTRL after the test");

    // a second start is refused and leaves the status
    write_register(SLICE_MBIST_CTRL, 1);
    expect_register(SLICE_MBIST_STATUS, MBIST_DONE | MBIST_REFUSED, "MBIST_STATUS after a second start");
    expect_register(SLICE_MBIST_CYCLES, MBIST_TEST_CYCLES, "MBIST_CYCLES after a second start");
    ticks(20);
    if (bicm_accepted != 2 || bicm_ready !== 1'b0) fail("a BICM cell taken after the test");
    bicm_enable = 0;
    drive_bicm();
    reset_with_held_inputs(10, 0);
    expect_mbist_cleared();
  endtask

  // tests

  task automatic test_reset_release();
    watchdog_cycles = cycle + 3000;
    mbist_refused_by_cell();
    mbist_refused_by_request();
    mbist_reset_in_test();
    reset_with_held_inputs(10, 0);
    watchdog_cycles = after_memory_test(60000);
    check_clean_start();

    // leave a short symbol and an underrun behind, then reset in traffic
    wait_ready(5000);
    request_symbol(-5);
    wait_ready(5000);
    begin_symbol('0);
    ticks(RESPONSE_LATENCY + 8);
    expect_counters();
    if (short_model != 1) fail("bench: no short symbol before the second reset");
    reset_with_held_inputs(6, 1);
    check_clean_start();
  endtask

  task automatic test_short_symbols();
    int pulses;
    watchdog_cycles = 400000;
    program_layout(3, '{1, 1, 1, 1}, '{1, 1, 0, 1});
    bicm_enable = 1;

    // every req_first but the first ends a symbol whose cell was never requested
    pulses = 0;
    while (short_model < SHORT_TARGET && !failed) begin
      wait_ready(200);
      begin_symbol('0);
      pulses++;
      if (pulses % 1024 == 0 || short_model == 8191 || short_model == 8192) begin
        ticks(8);
        expect_register(SLICE_SHORT_SYMBOLS, short_model, "SHORT_SYMBOLS");
        $display("[%0d] %0d short symbols counted", cycle, short_model);
      end
    end
    $display("[%0d] %0d req_first pulses, %0d cycles each", cycle, pulses, cycle / pulses);

    // the last symbol still carries the right cell
    wait_ready(200);
    request_symbol(1);
    ticks(RESPONSE_LATENCY + 8);
    expect_register(SLICE_ACTIVE_TI_CELLS, 8, "ACTIVE_TI_CELLS");
    expect_register(SLICE_TI_CELLS, 3, "TI_CELLS");
    expect_counters();
  endtask

  // read timing, response latency, fill positions and underruns on a narrow layout
  task automatic test_ports();
    logic [15:0] value;
    mbist_exact_test();
    watchdog_cycles = after_memory_test(40000);

    // back-to-back reads and a read right after a write
    drive_read(SLICE_ID);
    tick();
    drive_read(SLICE_HEADER_SCALE);
    tick();
    if (read_value !== SLICE_ID_VALUE) fail($sformatf("ID reads 0x%04h in the second cycle", read_value));
    drive_write(SLICE_HEADER_SCALE, 'h0ABC);
    tick();
    if (read_value !== 16'd1024) fail($sformatf("HEADER_SCALE reads %0d before the write", read_value));
    drive_read(SLICE_HEADER_SCALE);
    tick();
    drive_read('h3F);
    tick();
    if (read_value !== 16'h0ABC) fail($sformatf("HEADER_SCALE reads 0x%04h after the write", read_value));
    tick();
    if (read_value !== 16'd0) fail("an unmapped address reads nonzero");
    header_scale = 'h0ABC;

    program_layout(10, '{1, 10, 7, 4}, '{0, 25, 7, 4});
    expect_register(SLICE_SYMBOL_CELLS, 0, "SYMBOL_CELLS[0]");
    expect_register(SLICE_SYMBOL_CELLS + 1, 25, "SYMBOL_CELLS[1]");
    program_plp(0, 3, 800, 40, 16'h1234);
    program_plp(1, 1, 3000, 17, 16'hBEEF);
    bicm_enable = 1;

    // random lane patterns, stopping short of or past the symbol's end
    for (int symbol = 0; symbol < 40 && !failed; symbol++) begin
      int beats;
      frame_plp = symbol / 8 % 2;
      wait_ready(3000);
      begin_symbol(LANES'(next_random()));
      beats = int'(next_random() % 9);
      for (int b = 0; b < beats; b++) begin
        drive_request(LANES'(next_random()), 0);
        tick();
      end
      if (symbol % 10 == 9) expect_counters();
    end
    ticks(RESPONSE_LATENCY + 8);
    expect_counters();
    expect_register(SLICE_ACTIVE_TI_CELLS, 10, "ACTIVE_TI_CELLS");
    read_register(SLICE_BLOCK_COUNT, value);
    $display("[%0d] %0d cells checked, block %0d being written", cycle, requested_cells, value);
  endtask

  // main

  initial begin
    cycle = 0;
    failed = 0;
    passed = 0;
    watchdog_cycles = 0;
    holding = 0;
    bicm_enable = 0;
    rst_n = 1'b1;
    bicm_valid = 1'b0;
    bicm_cell = 16'd0;
    req_lanes = '0;
    req_first = 1'b0;
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 16'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'd0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_release";
    random_state = 32'h2545_F491;
    reset_model();
    $display("test %s, %0d lanes, clk %0.3f ns", test_name, LANES, period_ns);

    // reset with a falling edge after time 0
    #1.0;
    watchdog_cycles = 100;
    reset_with_held_inputs(10, 0);
    run_start_cycle = cycle;

    case (test_name)
      "reset_release": test_reset_release();
      "short_symbols": test_short_symbols();
      "ports": test_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      passed = 1;
      $display("[%0d] %0d cells checked", cycle, requested_cells);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
