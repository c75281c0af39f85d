`timescale 1ns/1ps

// Control outputs known after reset

// Plusarg +skip_reset leaves rst_n high, a bad start on which the run must fail.

module nfb_xcheck_tb;

  import nfb_pkg::*;

  localparam real CLK_PERIOD = 7.692;
  localparam real REG_PERIOD = 40.0;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int CARRIERS = 3408;
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h001;
  localparam int ADDR_FRAME_SYMBOLS = 'h003;
  localparam int ADDR_PILOT_MAP = 'h800;

  logic clk = 1'b0;
  logic rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic [SLICES-1:0] bicm_valid;
  wire [SLICES-1:0] bicm_ready;
  logic [CELL_BITS*SLICES-1:0] bicm_cell;
  logic bicm_l1_valid;
  wire bicm_l1_ready;
  logic [CELL_BITS-1:0] bicm_l1_cell;
  wire ifft_valid;
  logic ifft_ready;
  wire [IQ_BITS*LANES-1:0] ifft_iq;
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
  logic [TOP_CHAINS-1:0] scan_in;
  wire [TOP_CHAINS-1:0] scan_out;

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
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #13.1;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Control outputs under watch, sampled as one vector
  localparam int WATCHED = SLICES + 5 + SLICES * (2 + LANES);
  string names [WATCHED];
  logic [WATCHED-1:0] watched;
  int unknown_cycles [WATCHED];

  initial begin
    for (int s = 0; s < SLICES; s++) names[s] = $sformatf("bicm_ready[%0d]", s);
    names[SLICES] = "bicm_l1_ready";
    names[SLICES + 1] = "ifft_valid";
    names[SLICES + 2] = "ifft_first";
    names[SLICES + 3] = "ifft_preamble";
    names[SLICES + 4] = "reg_ack";
    for (int s = 0; s < SLICES; s++) begin
      names[SLICES + 5 + (2 + LANES) * s] = $sformatf("u_slice%0d.bicm_ready", s);
      names[SLICES + 6 + (2 + LANES) * s] = $sformatf("u_slice%0d.slice_ready", s);
      for (int l = 0; l < LANES; l++)
        names[SLICES + 7 + (2 + LANES) * s + l] = $sformatf("u_slice%0d.cell_valid[%0d]", s, l);
    end
  end

  assign watched = {
    dut.u_slice3.cell_valid, dut.u_slice3.slice_ready, dut.u_slice3.bicm_ready,
    dut.u_slice2.cell_valid, dut.u_slice2.slice_ready, dut.u_slice2.bicm_ready,
    dut.u_slice1.cell_valid, dut.u_slice1.slice_ready, dut.u_slice1.bicm_ready,
    dut.u_slice0.cell_valid, dut.u_slice0.slice_ready, dut.u_slice0.bicm_ready,
    reg_ack, ifft_preamble, ifft_first, ifft_valid, bicm_l1_ready, bicm_ready
  };

  // Watch every clk cycle once both resets are released
  bit watching;
  int cycles_watched;

  always @(negedge clk) begin
    if (watching) begin
      cycles_watched++;
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i])) begin
          if (unknown_cycles[i] == 0) $display("xcheck: %s is %b at cycle %0d", names[i], watched[i], cycles_watched);
          unknown_cycles[i]++;
        end
      end
    end
  end

  // Traffic: a FECFrame start and data cells on every stream, L1 cells, and
  // beats taken with some back-pressure
  bit traffic;
  int cells_offered [SLICES];
  int l1_offered;
  int beats;

  always @(posedge clk) begin
    if (traffic) begin
      for (int s = 0; s < SLICES; s++) begin
        if (bicm_valid[s] && bicm_ready[s] === 1'b1) cells_offered[s]++;
        bicm_valid[s] <= 1'b1;
        bicm_cell[CELL_BITS*s +: CELL_BITS] <= {cells_offered[s] % 64 == 0, 3'd0, 12'(cells_offered[s] * 37 + s)};
      end
      if (bicm_l1_valid && bicm_l1_ready === 1'b1) l1_offered++;
      bicm_l1_valid <= 1'b1;
      bicm_l1_cell <= {l1_offered % 2840 == 0, 3'd0, 12'(l1_offered * 11)};
      if (ifft_valid && ifft_ready) beats++;
      ifft_ready <= ($urandom % 8) != 0;
    end
  end

  // Register port; after one access without an acknowledge the rest are skipped
  bit port_stuck;

  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] result);
    int waited = 0;
    result = '0;
    if (port_stuck) return;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = 12'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      $error("xcheck: access to 0x%03h not acknowledged", address);
      port_stuck = 1;
    end
    result = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  // Stimulus
  logic [31:0] id;
  int failed_signals;

  initial begin
    // Drive every input to its idle value with both resets asserted
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    bicm_valid = '0;
    bicm_cell = '0;
    bicm_l1_valid = 1'b0;
    bicm_l1_cell = '0;
    ifft_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      $display("xcheck: rst_n is never asserted in this run");
    end
    repeat (RESET_CYCLES) @(posedge clk);

    // Release the resets a quarter cycle after an edge of their clocks
    @(posedge reg_clk);
    #(REG_PERIOD / 4.0);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    watching = 1;
    $display("xcheck: resets released at %0.1f ns, watching %0d control outputs", $realtime, WATCHED);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles watched", cycles_watched);

    // Start the streams, write the pilot map with no pilots, and set RUN
    register_access(1'b0, ADDR_ID, 32'd0, id);
    $display("xcheck: ID reads 0x%08h", id);
    traffic = 1;
    write_register(ADDR_FRAME_SYMBOLS, 4);
    for (int word = 0; word < (CARRIERS + 7) / 8; word++)
      for (int half = 0; half < 2; half++)
        write_register(ADDR_PILOT_MAP + 2 * word + half, 32'd0);
    $display("xcheck: streams running and pilot map written at cycle %0d", cycles_watched);
    write_register(ADDR_CTRL, 1);
    $display("xcheck: RUN set at cycle %0d", cycles_watched);
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // Summary, one count a signal
    watching = 0;
    $display("xcheck: %0d cycles watched, cells taken %0d %0d %0d %0d, %0d L1 cells, %0d beats",
             cycles_watched, cells_offered[0], cells_offered[1], cells_offered[2], cells_offered[3],
             l1_offered, beats);
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_cycles[i] > 0) begin
        failed_signals++;
        $display("FAIL %s unknown in %0d of %0d cycles", names[i], unknown_cycles[i], cycles_watched);
      end else begin
        $display("ok   %s", names[i]);
      end
    end
    if (failed_signals > 0) $error("xcheck: %0d control outputs were unknown after reset", failed_signals);
    $display("%0d passed, %0d failed", WATCHED - failed_signals, failed_signals);
    $finish;
  end

endmodule
