`timescale 1ns/1ps

// STALL_SEEN and a stall in the clear's cycle

module nfb_stall_cycle_tb;

  localparam int ADDR_CTRL = 'h001;
  localparam int ADDR_STATUS = 'h002;
  localparam int ADDR_L1_CELLS = 'h025;
  localparam int ADDR_OUT_STALLS = 'h030;
  localparam int L1_CELLS = 8;
  localparam int IDLE_GAP = 8;
  localparam int ACK_LIMIT = 200;
  localparam int SPAN = 2;
  localparam int ATTEMPTS = 4;
  localparam int PREAMBLE_BEATS = 1704;
  localparam int BEATS_KEPT = 600;
  localparam longint CYCLE_LIMIT = 200000;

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
  longint reference;
  bit reference_armed;
  int clear_cycle;
  int misses;
  int placements;
  int checks;
  bit done;
  string offsets_run;

  // Count a missed check and go on, so that every placement is reported
  function automatic void miss(string reason);
    misses++;
    $display("[%0d] MISS %s", edges, reason);
  endfunction

  function automatic void bench_fail(string reason);
    $display("[%0d] STALL CYCLE FAIL: %s", edges, reason);
    $display("%0d passed, %0d failed", checks - misses, misses + 1);
    $finish;
  endfunction

  // Count rising edges of clk and mark the first after the request's edge
  always @(posedge clk) begin
    edges++;
    if (reference_armed) begin
      reference = edges;
      reference_armed = 0;
    end
    if (edges > CYCLE_LIMIT && !done) bench_fail("watchdog: the run took too long");
  end

  // Cycle n of an access ends at the nth rising edge of clk after the reg_clk edge that registers reg_req
  function automatic int access_cycle();
    return reference < 0 ? -1000 : int'(edges - reference + 1);
  endfunction

  // Hold ifft_ready low only in planned cycles that show a beat
  bit set_pending;
  int window_first;
  int window_last;
  int window_gaps;
  longint stalls_made;
  longint beats;

  always @(negedge clk) begin
    bit want;
    int n;
    n = access_cycle();
    want = set_pending || (n >= window_first && n <= window_last);
    ifft_ready = !(want && ifft_valid === 1'b1);
    if (ifft_valid === 1'b1 && ifft_ready) beats++;
    if (!ifft_ready) begin
      stalls_made++;
      set_pending = 0;
    end else if (want && !set_pending) begin
      window_gaps++;
    end
  end

  // Send one block of L1 cells, the first marked
  int l1_sent;
  bit l1_pending;

  always @(negedge clk) begin
    if (l1_pending) l1_sent++;
    bicm_l1_valid = rst_n === 1'b1 && l1_sent < L1_CELLS;
    bicm_l1_cell = {l1_sent == 0, 3'd0, 12'(l1_sent * 37)};
    l1_pending = bicm_l1_valid && bicm_l1_ready === 1'b1;
  end

  // Record the access strobe and the clear term, RTL only
  // A netlist run has neither, so it takes the clear cycle as +clear_cycle from the RTL run.
  int clear_seen [$];
  int access_seen [$];
`ifdef RTL_PROBE
  always @(negedge clk) begin
    if (reference >= 0 && dut.access_start === 1'b1) access_seen.push_back(access_cycle());
    if (reference >= 0 && dut.u_regs.top_write === 1'b1 && dut.u_regs.address === 8'h02
        && dut.u_regs.access_wdata[3] === 1'b1)
      clear_seen.push_back(access_cycle());
  end
`endif

  // Access a register by the four-phase handshake in reg_clk
  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] result, input bit measured);
    int waited;
    repeat (IDLE_GAP) @(negedge reg_clk);
    reference = -1;
    clear_seen.delete();
    access_seen.delete();
    reg_write = write;
    reg_addr = 12'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    if (measured) begin
      @(posedge reg_clk);
      reference_armed = 1;
    end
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
    register_access(1'b1, address, data, ignored, 1'b0);
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data, 1'b0);
  endtask

  task automatic read_stall_seen(output logic value);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    value = status[3];
  endtask

  // Reset clk's domain and start a preamble from an eight-cell L1 block
  int starts;

  task automatic start_beats();
    logic value;
    int waited;
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    l1_sent = L1_CELLS;
    repeat (10) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    stalls_made = 0;
    read_stall_seen(value);
    checks++;
    if (value !== 1'b0) miss($sformatf("STALL_SEEN reads %b after rst_n", value));
    write_register(ADDR_L1_CELLS, L1_CELLS);
    l1_sent = 0;
    write_register(ADDR_CTRL, 1);
    waited = 0;
    while (ifft_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 500) bench_fail("bench plan: no beat 500 cycles after RUN");
    end
    beats = 0;
    starts++;
    $display("[%0d] preamble %0d under way", edges, starts);
  endtask

  // Keep enough of the preamble for one more placement
  task automatic keep_beats();
    if (beats > PREAMBLE_BEATS - BEATS_KEPT) start_beats();
  endtask

  // Set the flag by one stall cycle and see it set
  task automatic set_flag();
    logic value;
    int waited;
    set_pending = 1;
    waited = 0;
    while (set_pending) begin
      @(posedge clk);
      waited++;
      if (waited > 500) bench_fail("bench plan: no beat to stall");
    end
    read_stall_seen(value);
    checks++;
    if (value !== 1'b1) miss($sformatf("STALL_SEEN reads %b after a stall cycle", value));
  endtask

  // Check the design's strobes against the clear cycle, RTL only
  function automatic void check_strobes(string what, bit write);
`ifdef RTL_PROBE
    checks++;
    if (access_seen.size() != 1 || access_seen[0] != clear_cycle)
      miss($sformatf("%s: access_start in cycles %p, expected only %0d", what, access_seen, clear_cycle));
    if (write) begin
      checks++;
      if (clear_seen.size() != 1 || clear_seen[0] != clear_cycle)
        miss($sformatf("%s: clear term in cycles %p, expected only %0d", what, clear_seen, clear_cycle));
    end
`endif
  endfunction

  // Write 0x8 to STATUS with a stall over cycles first to last, none for first = 0
  task automatic clear_placement(input int first, input int last, input string label);
    logic value;
    logic expected;
    logic [31:0] ignored;
    for (int attempt = 1; attempt <= ATTEMPTS; attempt++) begin
      keep_beats();
      set_flag();
      window_first = first == 0 ? 1000 : first;
      window_last = first == 0 ? -1000 : last;
      window_gaps = 0;
      register_access(1'b1, ADDR_STATUS, 32'h0000_0008, ignored, 1'b1);
      window_first = 1000;
      window_last = -1000;
      if (window_gaps == 0) break;
      $display("[%0d] %s: %0d cycles of the window showed no beat, attempt %0d", edges, label, window_gaps, attempt);
      if (attempt == ATTEMPTS) bench_fail($sformatf("bench plan: %s never found beats in cycles %0d to %0d", label, first, last));
    end
    check_strobes(label, 1'b1);
    read_stall_seen(value);
    expected = first != 0 && last >= clear_cycle;
    placements++;
    checks++;
    if (value !== expected)
      miss($sformatf("%s: STALL_SEEN reads %b after the clear, expected %b", label, value, expected));
    else
      $display("[%0d] pass  %s: STALL_SEEN %b", edges, label, value);
  endtask

  // Read OUT_STALLS with one stall in cycle k
  // The read samples the counter in the access cycle, so it counts the stall only when k is earlier. This
  // finds the access cycle at the pins, which is how a netlist run sees that its clear cycle is the RTL's.
  task automatic read_placement(input int k);
    logic [31:0] value;
    longint expected;
    string label;
    label = $sformatf("read of OUT_STALLS, stall in cycle %0d (offset %0d)", k, k - clear_cycle);
    for (int attempt = 1; attempt <= ATTEMPTS; attempt++) begin
      keep_beats();
      window_first = k;
      window_last = k;
      window_gaps = 0;
      register_access(1'b0, ADDR_OUT_STALLS, 32'd0, value, 1'b1);
      window_first = 1000;
      window_last = -1000;
      if (window_gaps == 0) break;
      $display("[%0d] %s: no beat, attempt %0d", edges, label, attempt);
      if (attempt == ATTEMPTS) bench_fail($sformatf("bench plan: %s never found a beat", label));
    end
    check_strobes(label, 1'b0);
    expected = stalls_made - (k >= clear_cycle ? 1 : 0);
    placements++;
    checks++;
    if (value !== 32'(expected))
      miss($sformatf("%s: reads %0d, expected %0d", label, value, expected));
    else
      $display("[%0d] pass  %s: %0d", edges, label, value);
  endtask

  initial begin
    logic value;
    logic [31:0] word;
    int given;
    int first;

    edges = 0;
    reference = -1;
    window_first = 1000;
    window_last = -1000;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ifft_ready = 1'b1;
    bicm_valid = 4'd0;
    bicm_cell = 64'd0;
    bicm_l1_valid = 1'b0;
    bicm_l1_cell = 16'd0;
    l1_sent = L1_CELLS;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if ($value$plusargs("clear_cycle=%d", given)) clear_cycle = given;
    else given = -1;
`ifdef RTL_PROBE
    $display("stall cycle: RTL run, the clear cycle is taken from the register file's clear term");
`else
    if (given < 0) bench_fail("a netlist run needs +clear_cycle=N from the RTL run");
    $display("stall cycle: netlist run, clear cycle %0d from the RTL run, access cycle checked at the pins", clear_cycle);
`endif

    // Release both resets, then rst_n again for each preamble
    repeat (20) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (30) @(posedge clk);
    $display("[%0d] resets released", edges);
    start_beats();

    // Find the clear cycle with the flag set and no stall
    set_flag();
    register_access(1'b1, ADDR_STATUS, 32'h0000_0008, word, 1'b1);
`ifdef RTL_PROBE
    if (clear_seen.size() != 1) bench_fail($sformatf("the clear term is high in cycles %p", clear_seen));
    checks++;
    if (given >= 0 && given != clear_seen[0])
      miss($sformatf("+clear_cycle=%0d, but the clear term is high in cycle %0d", given, clear_seen[0]));
    clear_cycle = clear_seen[0];
`endif
    $display("CLEAR CYCLE %0d", clear_cycle);
    read_stall_seen(value);
    placements++;
    checks++;
    if (value !== 1'b0) miss($sformatf("no stall: STALL_SEEN reads %b after the clear, expected 0", value));
    else $display("[%0d] pass  no stall around the clear: STALL_SEEN 0", edges);

    // Find the access cycle at the pins
    for (int k = clear_cycle - SPAN; k <= clear_cycle + SPAN - 1; k++) if (k >= 1) read_placement(k);

    // Sweep windows of one and two stall cycles, ending from SPAN before to SPAN after the clear
    for (int length = 1; length <= 2; length++)
      for (int last = clear_cycle - SPAN; last <= clear_cycle + SPAN; last++) begin
        first = last - length + 1;
        if (first < 1) continue;
        clear_placement(first, last, $sformatf("clear, stall in cycles %0d to %0d (offsets %0d to %0d)",
                                               first, last, first - clear_cycle, last - clear_cycle));
        offsets_run = {offsets_run, $sformatf(" %0d..%0d", first - clear_cycle, last - clear_cycle)};
      end

    // Repeat the control
    clear_placement(0, 0, "no stall around the clear, again");

    done = 1;
    $display("stall windows run, as offsets from the clear cycle %0d:%s", clear_cycle, offsets_run);
    $display("%0d placements over %0d preambles, %0d misses", placements, starts, misses);
    if (misses == 0) $display("STALL CYCLE PASS: clear cycle %0d, %0d placements", clear_cycle, placements);
    else $display("STALL CYCLE FAIL: %0d of %0d placements missed", misses, placements);
    $display("%0d passed, %0d failed", checks - misses, misses);
    $finish;
  end

endmodule
