// Slice register file

module nfb_slice_regs
  import nfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         access,
  input  logic                         write,
  input  logic [7:0]                   address,
  input  logic [15:0]                  write_data,
  output logic [15:0]                  read_data,
  output logic [9:0]                   ti_cells_shadow,
  output logic [39:0]                  symbol_cells_shadow,
  output logic [15:0]                  commit_block,
  output logic                         commit_armed,
  input  logic                         commit_taken,
  output logic [SAMPLE_BITS-1:0]       header_scale,
  output logic [3*PLPS-1:0]            plp_mode,
  output logic [SAMPLE_BITS*PLPS-1:0]  plp_scale,
  output logic [16*PLPS-1:0]           plp_frame_cells,
  output logic [16*PLPS-1:0]           plp_header,
  input  logic                         in_frame,
  input  logic                         slice_ready,
  input  logic                         first_block_done,
  input  logic [15:0]                  block_count,
  input  logic [9:0]                   active_ti_cells,
  input  logic                         dummy_inserted,
  input  logic                         underrun,
  input  logic                         short_symbol,
  input  logic                         frame_error,
  input  logic [15:0]                  mbist_read_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_TI_CELLS = 8'h01;
  localparam logic [7:0] ADDRESS_SYMBOL_CELLS0 = 8'h02;
  localparam logic [7:0] ADDRESS_SYMBOL_CELLS1 = 8'h03;
  localparam logic [7:0] ADDRESS_SYMBOL_CELLS2 = 8'h04;
  localparam logic [7:0] ADDRESS_SYMBOL_CELLS3 = 8'h05;
  localparam logic [7:0] ADDRESS_COMMIT_BLOCK = 8'h06;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCK_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_DUMMY_COUNT = 8'h0A;
  localparam logic [7:0] ADDRESS_UNDERRUNS = 8'h0B;
  localparam logic [7:0] ADDRESS_SHORT_SYMBOLS = 8'h0C;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h0D;
  localparam logic [7:0] ADDRESS_HEADER_SCALE = 8'h0E;
  localparam logic [7:0] ADDRESS_ACTIVE_TI_CELLS = 8'h0F;

  localparam logic [15:0] ID = 16'h5C02;
  localparam logic [9:0] CELLS_RESET = 10'd840;
  localparam logic [9:0] CELLS_MIN = 10'd8;
  localparam logic [9:0] CELLS_MAX = 10'd840;
  localparam logic [SAMPLE_BITS-1:0] SCALE_RESET = 12'd1024;

  logic        register_write;
  logic        table_select;
  logic [15:0] table_read_data;
  logic [9:0]  ti_cells;
  logic [9:0]  symbol_cells [TI_SYMBOLS];
  logic [15:0] dummy_count;
  logic [15:0] underruns;
  logic [15:0] short_symbols;
  logic [15:0] frame_errors;
  logic [15:0] read_value;
  logic        reading;
  logic        in_reset;
  logic        underruns_clock;
  logic        short_symbols_clock;

  // Count an event unless the counter is full
  function automatic logic [15:0] saturating_count(input logic [15:0] count, input logic event_pulse);
    return (event_pulse && count != 16'hFFFF) ? count + 16'd1 : count;
  endfunction

  assign register_write = access & write;
  assign table_select = address[7:5] == 3'b010;

  // Write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ti_cells <= CELLS_RESET;
      for (int s = 0; s < TI_SYMBOLS; s++) begin
        symbol_cells[s] <= CELLS_RESET;
      end
      commit_block <= '0;
      header_scale <= SCALE_RESET;
    end else if (register_write) begin
      case (address)
        ADDRESS_TI_CELLS: ti_cells <= write_data[9:0];
        ADDRESS_SYMBOL_CELLS0: symbol_cells[0] <= write_data[9:0];
        ADDRESS_SYMBOL_CELLS1: symbol_cells[1] <= write_data[9:0];
        ADDRESS_SYMBOL_CELLS2: symbol_cells[2] <= write_data[9:0];
        ADDRESS_SYMBOL_CELLS3: symbol_cells[3] <= write_data[9:0];
        ADDRESS_COMMIT_BLOCK: commit_block <= write_data;
        ADDRESS_HEADER_SCALE: header_scale <= write_data[SAMPLE_BITS-1:0];
        default: ;
      endcase
    end
  end

  // Limit the shadow values for the commit
  // The registers read back as written, and only the values handed to the
  // memory side are held to 8..840 for N and 1..N for the symbol cells.
  always_comb begin
    if (ti_cells < CELLS_MIN) begin
      ti_cells_shadow = CELLS_MIN;
    end else if (ti_cells > CELLS_MAX) begin
      ti_cells_shadow = CELLS_MAX;
    end else begin
      ti_cells_shadow = ti_cells;
    end
  end

  for (genvar s = 0; s < TI_SYMBOLS; s++) begin : g_symbol
    always_comb begin
      if (symbol_cells[s] == '0) begin
        symbol_cells_shadow[10*s +: 10] = 10'd1;
      end else if (symbol_cells[s] > ti_cells_shadow) begin
        symbol_cells_shadow[10*s +: 10] = ti_cells_shadow;
      end else begin
        symbol_cells_shadow[10*s +: 10] = symbol_cells[s];
      end
    end
  end

  // Arm or disarm the commit until the memory side takes it
  // A write in the cycle of the take wins, so that a new arm is not lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
    end else if (register_write && address == ADDRESS_COMMIT) begin
      commit_armed <= write_data[0];
    end else if (commit_taken) begin
      commit_armed <= 1'b0;
    end
  end

  // Count events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dummy_count <= '0;
      frame_errors <= '0;
    end else begin
      dummy_count <= saturating_count(dummy_count, dummy_inserted);
      frame_errors <= saturating_count(frame_errors, frame_error);
    end
  end

  // Gate the counters of registered events
  // Synthesis folds an enable that comes straight from a register into the
  // carry of the count and leaves nothing to gate, so these two get their own
  // gates, open in reset as in the PLP table.
  assign in_reset = !rst_n;

  nfb_clock_gate u_underruns_gate (
    .clk     (clk),
    .enable  (in_reset || underrun),
    .scan_en (scan_en),
    .gclk    (underruns_clock)
  );

  nfb_clock_gate u_short_symbols_gate (
    .clk     (clk),
    .enable  (in_reset || short_symbol),
    .scan_en (scan_en),
    .gclk    (short_symbols_clock)
  );

  always_ff @(posedge underruns_clock or negedge rst_n) begin
    if (!rst_n) begin
      underruns <= '0;
    end else begin
      underruns <= saturating_count(underruns, underrun);
    end
  end

  always_ff @(posedge short_symbols_clock or negedge rst_n) begin
    if (!rst_n) begin
      short_symbols <= '0;
    end else begin
      short_symbols <= saturating_count(short_symbols, short_symbol);
    end
  end

  // Hold the PLP table
  nfb_plp_table u_plp_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write           (register_write && table_select),
    .address         (address[4:0]),
    .write_data      (write_data),
    .read_data       (table_read_data),
    .plp_mode        (plp_mode),
    .plp_scale       (plp_scale),
    .plp_frame_cells (plp_frame_cells),
    .plp_header      (plp_header)
  );

  // Select the register read
  always_comb begin
    case (address)
      ADDRESS_ID: read_value = ID;
      ADDRESS_TI_CELLS: read_value = {6'd0, ti_cells};
      ADDRESS_SYMBOL_CELLS0: read_value = {6'd0, symbol_cells[0]};
      ADDRESS_SYMBOL_CELLS1: read_value = {6'd0, symbol_cells[1]};
      ADDRESS_SYMBOL_CELLS2: read_value = {6'd0, symbol_cells[2]};
      ADDRESS_SYMBOL_CELLS3: read_value = {6'd0, symbol_cells[3]};
      ADDRESS_COMMIT_BLOCK: read_value = commit_block;
      ADDRESS_COMMIT: read_value = {15'd0, commit_armed};
      ADDRESS_STATUS: read_value = {12'd0, first_block_done, slice_ready, in_frame, commit_armed};
      ADDRESS_BLOCK_COUNT: read_value = block_count;
      ADDRESS_DUMMY_COUNT: read_value = dummy_count;
      ADDRESS_UNDERRUNS: read_value = underruns;
      ADDRESS_SHORT_SYMBOLS: read_value = short_symbols;
      ADDRESS_FRAME_ERRORS: read_value = frame_errors;
      ADDRESS_HEADER_SCALE: read_value = {4'd0, header_scale};
      ADDRESS_ACTIVE_TI_CELLS: read_value = {6'd0, active_ti_cells};
      default: read_value = table_select ? table_read_data : mbist_read_data;
    endcase
  end

  // Register the read data for the port, 0 outside a read
  // The data returns to 0 on the edge after a read and then holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_data <= '0;
    end else begin
      reading <= access && !write;
      if (access && !write) begin
        read_data <= read_value;
      end else if (reading) begin
        read_data <= '0;
      end
    end
  end

endmodule
