`timescale 1ns/1ps

// Memory tests on SRAMs with planted faults

module nfb_mbist_fault_tb;

  import nfb_sram_fault_pkg::*;

  localparam int CONTROLLERS = 5;
  localparam int TOP = 4;
  localparam int ADDR_ID = 'h000;
  localparam int SLICE_ID = 'h00;
  localparam int MBIST_CTRL = 0;
  localparam int MBIST_STATUS = 1;
  localparam int MBIST_FAIL = 2;
  localparam int MBIST_CYCLES = 3;
  localparam int MBIST_INJECT_ROW = 4;
  localparam int MBIST_INJECT_BIT = 5;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4E46_4203;
  localparam logic [31:0] SLICE_ID_VALUE = 32'h0000_5C02;
  localparam int IDLE_GAP = 4;
  localparam int ACK_LIMIT = 200;
  localparam int POLL_GAP = 2000;
  localparam int DONE_LIMIT = 16000;
  localparam int MAX_ENTRIES = 64;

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
  wire [47:0] ifft_iq;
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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #3.846 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #13.1;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // run state
  longint edges;
  longint cycle_limit;
  int rounds;
  int checks;
  int misses;
  int results;
  bit done;

  always @(posedge clk) begin
    edges++;
    if (edges > cycle_limit && !done) bench_fail("watchdog: the run took too long");
  end

  function automatic void miss(string reason);
    misses++;
    $display("[%0d] MISS %s", edges, reason);
  endfunction

  function automatic void check(bit good, string reason);
    checks++;
    if (!good) miss(reason);
  endfunction

  function automatic void bench_fail(string reason);
    $display("[%0d] MBIST FAULT FAIL: %s", edges, reason);
    $display("%0d passed, %0d failed", checks - misses, misses + 1);
    $finish;
  endfunction

  // Name controllers and macros
  function automatic string controller_name(int c);
    return c == TOP ? "top" : $sformatf("slice %0d", c);
  endfunction

  function automatic string macro_name(int c, int m);
    if (c != TOP) return $sformatf("bank %0d", m);
    return m == 0 ? "pilot map" : $sformatf("L1 buffer %0d", m - 1);
  endfunction

  function automatic int register_address(int c, int r);
    return c == TOP ? 'h040 + r : 'h100 * (c + 1) + 'h20 + r;
  endfunction

  function automatic string describe(int c, logic [31:0] status, logic [31:0] fail);
    string text;
    text = $sformatf("STATUS 0x%04h, FAIL 0x%04h", status, fail);
    if (status[3]) text = {text, $sformatf(" (%s, row 0x%03h, element %0d)", macro_name(c, fail[15:13]), fail[8:0], fail[12:9])};
    return text;
  endfunction

  // Plan of the run from the plusargs
  int inject_round [MAX_ENTRIES];
  int inject_controller [MAX_ENTRIES];
  int inject_row [MAX_ENTRIES];
  int inject_bit [MAX_ENTRIES];
  int injects;
  int expect_round [MAX_ENTRIES];
  int expect_controller [MAX_ENTRIES];
  logic [31:0] expect_status [MAX_ENTRIES];
  logic [31:0] expect_fail [MAX_ENTRIES];
  logic [31:0] expect_cycles [MAX_ENTRIES];
  int expects;

  function automatic void read_plan();
    string text;
    string fields [$];
    if (!$value$plusargs("rounds=%d", rounds) || rounds < 1) bench_fail("no +rounds=N");
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      if ($value$plusargs($sformatf("inject%0d=%%s", i), text)) begin
        split(text, fields);
        if (fields.size() != 4) bench_fail($sformatf("+inject%0d=%s is not round:controller:row:bit", i, text));
        inject_round[injects] = number(fields[0]);
        inject_controller[injects] = number(fields[1]);
        inject_row[injects] = number(fields[2]);
        inject_bit[injects] = number(fields[3]);
        injects++;
      end
      if ($value$plusargs($sformatf("expect%0d=%%s", i), text)) begin
        split(text, fields);
        if (fields.size() != 5) bench_fail($sformatf("+expect%0d=%s is not round:controller:status:fail:cycles", i, text));
        expect_round[expects] = number(fields[0]);
        expect_controller[expects] = number(fields[1]);
        expect_status[expects] = number(fields[2]);
        expect_fail[expects] = number(fields[3]);
        expect_cycles[expects] = number(fields[4]);
        expects++;
      end
    end
  endfunction

  function automatic int expectation(int r, int c);
    int found = -1;
    for (int i = 0; i < expects; i++)
      if (expect_round[i] == r && expect_controller[i] == c) begin
        if (found >= 0) bench_fail($sformatf("two expectations for round %0d, %s", r, controller_name(c)));
        found = i;
      end
    if (found < 0) bench_fail($sformatf("no expectation for round %0d, %s", r, controller_name(c)));
    return found;
  endfunction

  // Access a register by the four-phase handshake in reg_clk
  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] result);
    int waited;
    repeat (IDLE_GAP) @(negedge reg_clk);
    reg_write = write;
    reg_addr = 12'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) bench_fail($sformatf("access to 0x%03h not acknowledged", address));
    end while (reg_ack !== 1'b1);
    result = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) bench_fail($sformatf("reg_ack of 0x%03h does not fall", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  // Reset clk's domain, which clears the memory-test registers
  task automatic reset_unit();
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
  endtask

  // Run one round: start every controller, wait for each to finish, compare
  task automatic run_round(input int r);
    logic [31:0] value;
    logic [31:0] status [CONTROLLERS];
    logic [31:0] fail;
    logic [31:0] cycles;
    bit running [CONTROLLERS];
    bit finished [CONTROLLERS];
    longint started;
    int e;
    int left;

    round = r;
    reset_unit();
    $display("[%0d] round %0d of %0d", edges, r, rounds);
    for (int i = 0; i < MAX_FAULTS; i++) begin
      string fields [$];
      if (fault_text[i] == "") continue;
      split(fault_text[i], fields);
      if (number(fields[0]) == r) $display("[%0d]   fault %s", edges, fault_text[i]);
    end

    // Check the registers after rst_n
    for (int c = 0; c < CONTROLLERS; c++) begin
      read_register(register_address(c, MBIST_STATUS), value);
      check(value === 32'd0, $sformatf("round %0d, %s: MBIST_STATUS reads 0x%08h after rst_n", r, controller_name(c), value));
    end

    // Write the injections, then START with INJECT where one is planned
    for (int c = 0; c < CONTROLLERS; c++) begin
      bit inject = 1'b0;
      for (int i = 0; i < injects; i++)
        if (inject_round[i] == r && inject_controller[i] == c) begin
          write_register(register_address(c, MBIST_INJECT_ROW), inject_row[i]);
          write_register(register_address(c, MBIST_INJECT_BIT), inject_bit[i]);
          $display("[%0d]   injection in %s: row register 0x%04h, bit register 0x%04h", edges, controller_name(c),
                   inject_row[i], inject_bit[i]);
          inject = 1'b1;
        end
      write_register(register_address(c, MBIST_CTRL), inject ? 32'h3 : 32'h1);
    end
    started = edges;

    // Check that each one runs
    for (int c = 0; c < CONTROLLERS; c++) begin
      read_register(register_address(c, MBIST_STATUS), value);
      running[c] = value[0] === 1'b1 && value[2:1] === 2'b00;
      finished[c] = 1'b0;
      check(running[c], $sformatf("round %0d, %s: MBIST_STATUS reads 0x%08h after START, not busy", r, controller_name(c), value));
    end

    // Poll until DONE
    left = 0;
    for (int c = 0; c < CONTROLLERS; c++) left += running[c];
    while (left > 0) begin
      repeat (POLL_GAP) @(posedge clk);
      for (int c = 0; c < CONTROLLERS; c++) begin
        if (!running[c] || finished[c]) continue;
        read_register(register_address(c, MBIST_STATUS), value);
        if (value[1] === 1'b1) begin
          status[c] = value;
          finished[c] = 1'b1;
          left--;
        end else if (value[0] !== 1'b1) begin
          miss($sformatf("round %0d, %s: MBIST_STATUS reads 0x%08h, neither busy nor done", r, controller_name(c), value));
          running[c] = 1'b0;
          left--;
        end
      end
      if (left > 0 && edges - started > DONE_LIMIT) begin
        for (int c = 0; c < CONTROLLERS; c++)
          if (running[c] && !finished[c]) miss($sformatf("round %0d, %s: no DONE %0d cycles after the starts", r,
                                                          controller_name(c), edges - started));
        break;
      end
    end

    // Compare with the model
    for (int c = 0; c < CONTROLLERS; c++) begin
      e = expectation(r, c);
      checks++;
      if (!finished[c]) begin
        misses++;
        continue;
      end
      read_register(register_address(c, MBIST_FAIL), fail);
      read_register(register_address(c, MBIST_CYCLES), cycles);
      results++;
      if (status[c] === expect_status[e] && fail === expect_fail[e] && cycles === expect_cycles[e])
        $display("[%0d] pass  round %0d, %s: %s, CYCLES %0d", edges, r, controller_name(c), describe(c, status[c], fail), cycles);
      else
        miss($sformatf("round %0d, %s: %s, CYCLES %0d; the model's %s, CYCLES %0d", r, controller_name(c),
                       describe(c, status[c], fail), cycles, describe(c, expect_status[e], expect_fail[e]), expect_cycles[e]));
    end
  endtask

  initial begin
    logic [31:0] value;

    edges = 0;
    cycle_limit = 100000;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ifft_ready = 1'b1;
    bicm_valid = 4'd0;
    bicm_cell = 64'd0;
    bicm_l1_valid = 1'b0;
    bicm_l1_cell = 16'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    read_plan();
    cycle_limit = 20000 * rounds + 10000;
    for (int r = 1; r <= rounds; r++)
      for (int c = 0; c < CONTROLLERS; c++) void'(expectation(r, c));

    // Check that every fault found its one macro
    #1;
    load();
    for (int i = 0; i < MAX_FAULTS; i++)
      if (fault_text[i] != "" && fault_matches[i] != 1)
        bench_fail($sformatf("fault %0d (%s) matches %0d macros", i, fault_text[i], fault_matches[i]));
    if (rule_breaks != 0) bench_fail("a fault does not fit its core");
    $display("mbist faults: %0d rounds, %0d expectations, %0d injections", rounds, expects, injects);

    // Release both resets and check the revision
    repeat (20) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (30) @(posedge clk);
    read_register(ADDR_ID, value);
    check(value === TOP_ID_VALUE, $sformatf("ID reads 0x%08h, expected 0x%08h", value, TOP_ID_VALUE));
    for (int s = 0; s < 4; s++) begin
      read_register('h100 * (s + 1) + SLICE_ID, value);
      check(value === SLICE_ID_VALUE, $sformatf("slice %0d ID reads 0x%08h, expected 0x%08h", s, value, SLICE_ID_VALUE));
    end

    for (int r = 1; r <= rounds; r++) run_round(r);

    // Check the SRAMs' own findings
    for (int i = 0; i < MAX_CONTENTS; i++) begin
      if (contents_text[i] == "") continue;
      check(contents_checks[i] == 1, $sformatf("contents %s checked %0d times", contents_text[i], contents_checks[i]));
    end
    check(contents_misses == 0, $sformatf("%0d macros left other contents than the model", contents_misses));
    check(rule_breaks == 0, $sformatf("%0d breaks of the SRAM's rules", rule_breaks));

    done = 1;
    if (misses == 0) $display("MBIST FAULT PASS: %0d results over %0d rounds as the model predicts", results, rounds);
    else $display("MBIST FAULT FAIL: %0d misses in %0d checks", misses, checks);
    $display("%0d passed, %0d failed", checks - misses, misses);
    $finish;
  end

endmodule
