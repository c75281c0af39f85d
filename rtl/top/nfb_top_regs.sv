// Top register file

module nfb_top_regs
  import nfb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             access_start,
  input  logic                             access_write,
  input  logic [11:0]                      access_addr,
  input  logic [31:0]                      access_wdata,
  output logic                             access_done,
  output logic [31:0]                      access_rdata,
  output logic [SLICES-1:0]                cfg_sel,
  output logic                             cfg_write,
  output logic [7:0]                       cfg_addr,
  output logic [15:0]                      cfg_wdata,
  input  logic [16*SLICES-1:0]             cfg_rdata,
  output logic                             map_req,
  output logic                             map_write,
  output logic [9:0]                       map_addr,
  output logic [31:0]                      map_wdata,
  input  logic                             map_ack,
  input  logic [31:0]                      map_rdata,
  output logic                             run,
  output logic [9:0]                       frame_quads,
  output logic [15:0]                      commit_block,
  output logic                             commit_armed,
  input  logic                             commit_take,
  output logic [CARRIER_BITS*SLICES-1:0]   slice_start,
  output logic [CARRIER_BITS*SLICES-1:0]   slice_end,
  output logic [SLICES-1:0]                slice_enable,
  output logic [CARRIER_BITS*NOTCHES-1:0]  notch_start,
  output logic [CARRIER_BITS*NOTCHES-1:0]  notch_end,
  output logic [NOTCHES-1:0]               notch_enable,
  output logic [SAMPLE_BITS-1:0]           pilot_scale_sp,
  output logic [SAMPLE_BITS-1:0]           pilot_scale_cp,
  output logic [SAMPLE_BITS-1:0]           pilot_scale_pre,
  output logic [SAMPLE_BITS-1:0]           l1_scale,
  output logic [2:0]                       l1_mode,
  output logic [8:0]                       l1_columns,
  output logic [11:0]                      l1_offset,
  input  logic                             preamble_active,
  input  logic                             l1_complete,
  input  logic [SLICES-1:0]                slice_ready,
  input  logic [31:0]                      symbol_count,
  input  logic [31:0]                      out_stalls,
  input  logic                             out_stall,
  input  logic                             l1_take,
  output logic                             mbist_write,
  output logic                             mbist_fresh,
  input  logic                             mbist_window,
  input  logic [15:0]                      mbist_read_data
);

  localparam logic [23:0] ID_VALUE = 24'h4E4642;
  localparam logic [7:0] REVISION = 8'h03;
  localparam int L1_COLUMNS_MAX = 2840 / 8;

  // 12-bit fields, in this order
  localparam int FIELD_FRAME_SYMBOLS = 0;
  localparam int FIELD_SLICE_START = 1;
  localparam int FIELD_SLICE_END = FIELD_SLICE_START + SLICES;
  localparam int FIELD_NOTCH_START = FIELD_SLICE_END + SLICES;
  localparam int FIELD_NOTCH_END = FIELD_NOTCH_START + NOTCHES;
  localparam int FIELD_PILOT_SP = FIELD_NOTCH_END + NOTCHES;
  localparam int FIELD_PILOT_CP = FIELD_PILOT_SP + 1;
  localparam int FIELD_PILOT_PRE = FIELD_PILOT_CP + 1;
  localparam int FIELD_L1_SCALE = FIELD_PILOT_PRE + 1;
  localparam int FIELD_L1_CELLS = FIELD_L1_SCALE + 1;
  localparam int FIELD_L1_OFFSET = FIELD_L1_CELLS + 1;
  localparam int FIELDS = FIELD_L1_OFFSET + 1;

  // Register address of each field
  function automatic logic [7:0] field_address(input int field);
    if (field == FIELD_FRAME_SYMBOLS) begin
      return 8'h03;
    end else if (field < FIELD_SLICE_END) begin
      return 8'h08 + 8'(field - FIELD_SLICE_START);
    end else if (field < FIELD_NOTCH_START) begin
      return 8'h0C + 8'(field - FIELD_SLICE_END);
    end else if (field < FIELD_NOTCH_END) begin
      return 8'h14 + 8'(2 * (field - FIELD_NOTCH_START));
    end else if (field < FIELD_PILOT_SP) begin
      return 8'h15 + 8'(2 * (field - FIELD_NOTCH_END));
    end else if (field <= FIELD_L1_SCALE) begin
      return 8'h20 + 8'(field - FIELD_PILOT_SP);
    end else begin
      return 8'h25 + 8'(field - FIELD_L1_CELLS);
    end
  endfunction

  // Bits that each field holds, the others read 0
  function automatic logic [11:0] field_mask(input int field);
    if (field == FIELD_FRAME_SYMBOLS) begin
      return 12'hFFC;
    end else if (field == FIELD_L1_CELLS) begin
      return 12'hFF8;
    end else begin
      return 12'hFFF;
    end
  endfunction

  // Value of each field after reset
  function automatic logic [11:0] field_reset(input int field);
    if (field == FIELD_FRAME_SYMBOLS) begin
      return 12'd448;
    end else if (field < FIELD_SLICE_END) begin
      return 12'(24 + SLICE_CARRIERS_MAX * (field - FIELD_SLICE_START));
    end else if (field < FIELD_NOTCH_START) begin
      return 12'(24 + SLICE_CARRIERS_MAX * (field - FIELD_SLICE_END) + SLICE_CARRIERS_MAX - 1);
    end else if (field < FIELD_PILOT_SP) begin
      return 12'd0;
    end else if (field <= FIELD_PILOT_PRE) begin
      return 12'd1400;
    end else if (field == FIELD_L1_SCALE) begin
      return 12'd1024;
    end else if (field == FIELD_L1_CELLS) begin
      return 12'd2840;
    end else begin
      return 12'd0;
    end
  endfunction

  localparam int ACTIVE_BITS = 2 * CARRIER_BITS * (SLICES + NOTCHES) + SLICES + NOTCHES;

  logic [11:0]              field [FIELDS];
  logic [FIELDS-1:0]        field_clk;
  logic                     top_region;
  logic                     slice_region;
  logic                     map_region;
  logic [1:0]               slice_index;
  logic [7:0]               address;
  logic                     top_write;
  logic                     in_reset;
  logic [SLICES-1:0]        shadow_slice_enable;
  logic [NOTCHES-1:0]       shadow_notch_enable;
  logic [ACTIVE_BITS-1:0]   shadow_bank;
  logic [ACTIVE_BITS-1:0]   active_bank;
  logic                     active_clk;
  logic                     commit_block_clk;
  logic                     cfg_clk;
  logic                     cfg_load;
  logic [3:0]               slice_wait;
  logic                     capture_clk;
  logic [16*SLICES-1:0]     cfg_captured;
  logic [15:0]              slice_value;
  logic                     map_pending;
  logic                     rdata_clk;
  logic                     rdata_load;
  logic [31:0]              rdata_next;
  logic [31:0]              top_value;
  logic [7:0]               revision;
  logic                     stall_seen;
  logic                     cfg_busy;
  logic                     narrow_clk;
  logic                     traffic_seen;

  // Decode the access
  assign top_region = access_addr[11:8] == 4'h0;
  assign slice_region = !access_addr[11] && access_addr[10:8] >= 3'd1 && access_addr[10:8] <= 3'(SLICES);
  assign map_region = access_addr[11:10] == 2'b10;
  assign slice_index = 2'(access_addr[10:8] - 3'd1);
  assign address = access_addr[7:0];
  assign top_write = access_start && access_write && top_region;

  // Keep the gated clocks running in reset
  // The gated flops then take their reset values even when rst_n is low from power-up and shows no edge.
  assign in_reset = !rst_n;

  // Write the 12-bit fields, each behind its own clock gate
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam logic [11:0] RESET_VALUE = field_reset(f);
    localparam logic [11:0] MASK = field_mask(f);

    nfb_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_reset || (top_write && address == field_address(f))),
      .scan_en (scan_en),
      .gclk    (field_clk[f])
    );

    logic [11:0] value;

    always_ff @(posedge field_clk[f] or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= access_wdata[11:0] & MASK;
      end
    end

    assign field[f] = value;
  end

  nfb_clock_gate u_commit_block_gate (
    .clk     (clk),
    .enable  (in_reset || (top_write && address == 8'h05)),
    .scan_en (scan_en),
    .gclk    (commit_block_clk)
  );

  always_ff @(posedge commit_block_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_block <= '0;
    end else begin
      commit_block <= access_wdata[15:0];
    end
  end

  // Write the narrow registers behind a gate of their own
  // Their enable decodes the held access fields, which are not timed to clk, so synthesis would not make it
  // a clock gate.
  nfb_clock_gate u_narrow_gate (
    .clk     (clk),
    .enable  (in_reset || top_write),
    .scan_en (scan_en),
    .gclk    (narrow_clk)
  );

  always_ff @(posedge narrow_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      shadow_slice_enable <= '1;
      shadow_notch_enable <= '0;
      l1_mode <= 3'd1;
    end else if (top_write) begin
      case (address)
        8'h01: run <= access_wdata[0] && !mbist_window;
        8'h10: shadow_slice_enable <= access_wdata[SLICES-1:0];
        8'h1C: shadow_notch_enable <= access_wdata[NOTCHES-1:0];
        8'h24: l1_mode <= access_wdata[2:0];
        default: ;
      endcase
    end
  end

  // Note traffic since reset, which refuses a memory test: an L1 cell, a pilot map access or RUN set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traffic_seen <= 1'b0;
    end else if (l1_take || (access_start && map_region) || (top_write && address == 8'h01 && access_wdata[0])) begin
      traffic_seen <= 1'b1;
    end
  end

  assign mbist_write = top_write;
  assign mbist_fresh = !traffic_seen;

  // Arm or disarm the commit, clear it when the scheduler takes it
  // A new arm in the cycle of the take wins, so that it is not lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
    end else if (top_write && address == 8'h06) begin
      commit_armed <= access_wdata[0];
    end else if (commit_take) begin
      commit_armed <= 1'b0;
    end
  end

  // Flag an output stall, the event that OUT_STALLS counts, until the host
  // writes 1 to STATUS[3]; a stall in the cycle of that write keeps it set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= out_stall || (stall_seen && !(top_write && address == 8'h02 && access_wdata[3]));
    end
  end

  // Copy the shadow values at the commit
  for (genvar s = 0; s < SLICES; s++) begin : g_shadow_slice
    assign shadow_bank[CARRIER_BITS*s +: CARRIER_BITS] = field[FIELD_SLICE_START+s];
    assign shadow_bank[CARRIER_BITS*(SLICES+s) +: CARRIER_BITS] = field[FIELD_SLICE_END+s];
  end
  for (genvar b = 0; b < NOTCHES; b++) begin : g_shadow_notch
    assign shadow_bank[CARRIER_BITS*(2*SLICES+b) +: CARRIER_BITS] = field[FIELD_NOTCH_START+b];
    assign shadow_bank[CARRIER_BITS*(2*SLICES+NOTCHES+b) +: CARRIER_BITS] = field[FIELD_NOTCH_END+b];
  end
  assign shadow_bank[ACTIVE_BITS-1 -: SLICES+NOTCHES] = {shadow_slice_enable, shadow_notch_enable};

  nfb_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (in_reset || commit_take),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        active_bank[CARRIER_BITS*s +: CARRIER_BITS] <= field_reset(FIELD_SLICE_START + s);
        active_bank[CARRIER_BITS*(SLICES+s) +: CARRIER_BITS] <= field_reset(FIELD_SLICE_END + s);
      end
      active_bank[CARRIER_BITS*2*SLICES +: 2*CARRIER_BITS*NOTCHES] <= '0;
      active_bank[ACTIVE_BITS-1 -: SLICES+NOTCHES] <= {{SLICES{1'b1}}, {NOTCHES{1'b0}}};
    end else begin
      active_bank <= shadow_bank;
    end
  end

  assign slice_start = active_bank[0 +: CARRIER_BITS*SLICES];
  assign slice_end = active_bank[CARRIER_BITS*SLICES +: CARRIER_BITS*SLICES];
  assign notch_start = active_bank[CARRIER_BITS*2*SLICES +: CARRIER_BITS*NOTCHES];
  assign notch_end = active_bank[CARRIER_BITS*(2*SLICES+NOTCHES) +: CARRIER_BITS*NOTCHES];
  assign {slice_enable, notch_enable} = active_bank[ACTIVE_BITS-1 -: SLICES+NOTCHES];

  // Hand the other fields out
  assign frame_quads = field[FIELD_FRAME_SYMBOLS][11:2];
  assign pilot_scale_sp = field[FIELD_PILOT_SP];
  assign pilot_scale_cp = field[FIELD_PILOT_CP];
  assign pilot_scale_pre = field[FIELD_PILOT_PRE];
  assign l1_scale = field[FIELD_L1_SCALE];

  // Limit the L1 block to 8 to 2840 cells
  always_comb begin
    l1_columns = field[FIELD_L1_CELLS][11:3];
    if (l1_columns == '0) begin
      l1_columns = 9'd1;
    end else if (l1_columns > 9'(L1_COLUMNS_MAX)) begin
      l1_columns = 9'(L1_COLUMNS_MAX);
    end
  end
  assign l1_offset = field[FIELD_L1_OFFSET];

  // Drive the slice configuration bus for one cycle
  assign cfg_load = access_start && slice_region;

  nfb_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_load),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= access_write;
    cfg_addr <= address;
    cfg_wdata <= access_wdata[15:0];
  end

  // Clock the select and the wait only around an access, since they return to 0 a few cycles after it
  assign cfg_busy = access_start || cfg_sel != '0 || slice_wait != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel <= '0;
      slice_wait <= '0;
    end else if (cfg_busy) begin
      for (int s = 0; s < SLICES; s++) begin
        cfg_sel[s] <= cfg_load && slice_index == 2'(s);
      end
      slice_wait <= {slice_wait[2:0], cfg_load && !access_write};
    end
  end

  // Capture the slices' read data two cycles after the select
  // The capture is clock gated so that the partition outputs reach the flops with no logic on the way.
  nfb_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (slice_wait[2]),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cfg_captured <= cfg_rdata;
  end

  assign slice_value = cfg_captured[16*slice_index +: 16];

  // Request a pilot map access, none in a memory test
  assign map_pending = access_start && map_region && !mbist_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_req <= 1'b0;
    end else if (map_pending) begin
      map_req <= 1'b1;
    end else if (map_ack) begin
      map_req <= 1'b0;
    end
  end

  assign map_write = access_write;
  assign map_addr = access_addr[9:0];
  assign map_wdata = access_wdata;

  // Take the revision from its tie cells
  nfb_revision #(.VALUE(REVISION)) u_revision (.revision(revision));

  // Read the top registers
  always_comb begin
    top_value = '0;
    case (address)
      8'h00: top_value = {ID_VALUE, revision};
      8'h01: top_value[0] = run;
      8'h02: top_value[7:0] = {slice_ready, stall_seen, l1_complete, preamble_active, commit_armed};
      8'h04: top_value = symbol_count;
      8'h05: top_value[15:0] = commit_block;
      8'h06: top_value[0] = commit_armed;
      8'h10: top_value[SLICES-1:0] = shadow_slice_enable;
      8'h1C: top_value[NOTCHES-1:0] = shadow_notch_enable;
      8'h24: top_value[2:0] = l1_mode;
      8'h30: top_value = out_stalls;
      default: begin
        top_value[15:0] = mbist_read_data;
        for (int f = 0; f < FIELDS; f++) begin
          if (address == field_address(f)) begin
            top_value[11:0] = field[f];
          end
        end
      end
    endcase
  end

  // Load the read data once per access and finish; a pilot map access in a memory test reads 0 at once
  always_comb begin
    rdata_load = 1'b0;
    rdata_next = '0;
    if (access_start && !(slice_region && !access_write) && !map_pending) begin
      rdata_load = 1'b1;
      rdata_next = (top_region && !access_write) ? top_value : '0;
    end else if (slice_wait[3]) begin
      rdata_load = 1'b1;
      rdata_next[15:0] = slice_value;
    end else if (map_ack) begin
      rdata_load = 1'b1;
      rdata_next = access_write ? '0 : map_rdata;
    end
  end

  nfb_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (in_reset || rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else begin
      access_rdata <= rdata_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= rdata_load;
    end
  end

endmodule
