// Memory test controller

module nfb_mbist #(
  parameter int                MACROS = 5,
  parameter int                WIDTH = 32,
  parameter logic [MACROS-1:0] QUAD_CELLS = '0,
  parameter logic [7:0]        BASE = 8'h20
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         register_write,
  input  logic [7:0]                   address,
  input  logic [15:0]                  write_data,
  output logic [15:0]                  read_data,
  input  logic                         fresh,
  output logic                         window,
  output logic                         hold,
  output logic                         bist_enable,
  output logic                         bist_select,
  output logic                         bist_write,
  output logic                         bist_read,
  output logic [8:0]                   bist_row,
  output logic [1:0]                   bist_data,
  output logic [MACROS*WIDTH/16-1:0]   bist_mask,
  output logic                         bist_capture,
  input  logic [MACROS*WIDTH-1:0]      capture
);

  localparam int UNITS = WIDTH / 16;
  localparam logic [3:0] MASK_ELEMENT = 4'd12;
  localparam logic [8:0] TOP_ROW = 9'd511;

  logic              in_reset;
  logic              selected;
  logic              access;
  logic              test_clk;
  logic              start_write;
  logic              start;
  logic              busy;
  logic              done;
  logic              refused;
  logic              inject;
  logic [12:0]       inject_place;
  logic [5:0]        inject_bit;
  logic [2:0]        inject_macro;
  logic [15:0]       cycles;
  logic [3:0]        element;
  logic              second;
  logic              at_last;
  logic              step;
  logic              descending;
  logic              row_end;
  logic              turn;
  logic [8:0]        stepped_row;
  logic [3:0]        next_element;
  logic [8:0]        next_row;
  logic              next_second;
  logic [3:0]        upcoming_element;
  logic [8:0]        upcoming_row;
  logic              upcoming_second;
  logic              upcoming_write;
  logic              upcoming_value;
  logic              upcoming_checker;
  logic              upcoming_masked;
  logic [1:0]        mask_pair;
  logic [8:0]        read_row;
  logic [3:0]        read_element;
  logic              read_even;
  logic              compare_enable;
  logic [8:0]        compare_row;
  logic [3:0]        compare_element;
  logic              compare_even;
  logic              compare_masked;
  logic              compare_checker;
  logic              inject_hit;
  logic [WIDTH-1:0]  inject_mask;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail_flags;
  logic [2:0]        lowest_failure;
  logic [15:0]       first_failure;
  logic [15:0]       registers [8];

  // Decode the register access
  assign selected = address[7:3] == BASE[7:3];
  assign access = register_write && selected;
  assign start_write = access && address[2:0] == 3'd0 && write_data[0];
  assign start = start_write && fresh && !busy && !done;

  // Clock the controller in reset, in a test, while the BIST port is selected and on its own writes
  assign in_reset = !rst_n;

  nfb_clock_gate u_gate (
    .clk     (clk),
    .enable  (in_reset || busy || bist_enable || access),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // Hold the host's registers
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject <= 1'b0;
      inject_place <= '0;
      inject_bit <= '0;
      inject_macro <= '0;
      refused <= 1'b0;
    end else begin
      if (access && address[2:0] == 3'd0) begin
        inject <= write_data[1];
      end
      if (access && address[2:0] == 3'd4) begin
        inject_place <= write_data[12:0];
      end
      if (access && address[2:0] == 3'd5) begin
        inject_bit <= write_data[5:0];
        inject_macro <= write_data[10:8];
      end
      if (start_write && !start) begin
        refused <= 1'b1;
      end
    end
  end

  // Run from the accepted start until the last compare
  // The BIST select falls two edges before the last compare, so busy ends on the first edge without it.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (busy && !bist_enable) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (start || busy) begin
        cycles <= cycles + 16'd1;
      end
    end
  end

  assign window = busy || done;
  assign hold = window || bist_enable || in_reset;

  // Select the BIST port from the start until the edge after the last access
  // This flop has no reset, so that a reset in a test clears the enables first and this one at the next edge.
  always_ff @(posedge test_clk) begin
    bist_enable <= start || (busy && (bist_select || !at_last));
  end

  // Step through the elements, rows and operations
  assign at_last = element == MASK_ELEMENT && bist_row == TOP_ROW && second;
  assign step = bist_select && !at_last;
  assign descending = element == 4'd3 || element == 4'd4 || element == 4'd9 || element == 4'd10;
  assign row_end = descending ? bist_row == '0 : bist_row == TOP_ROW;
  assign turn = element == 4'd2 || element == 4'd4 || element == 4'd8 || element == 4'd10;

  assign stepped_row = descending ? bist_row - 9'd1 : bist_row + 9'd1;

  // Keep the row where the direction turns, else wrap to the next element's first row
  always_comb begin
    next_element = element;
    next_row = bist_row;
    next_second = 1'b0;
    if (!second && element != 4'd0 && element != 4'd5 && element != 4'd6 && element != 4'd11) begin
      next_second = 1'b1;
    end else if (row_end && turn) begin
      next_element = element + 4'd1;
    end else begin
      next_element = element + 4'(row_end);
      next_row = stepped_row;
    end
  end

  assign upcoming_element = step ? next_element : element;
  assign upcoming_row = step ? next_row : bist_row;
  assign upcoming_second = step ? next_second : second;

  // Decode the operation: writes of 0 and 1, and the masked write of element 12
  assign upcoming_masked = upcoming_element == MASK_ELEMENT;
  assign upcoming_checker = upcoming_element >= 4'd6;
  assign upcoming_write = upcoming_element == 4'd0 || upcoming_element == 4'd6
                       || (upcoming_masked ? !upcoming_second
                           : upcoming_second && upcoming_element != 4'd5 && upcoming_element != 4'd11);
  assign upcoming_value = upcoming_masked
                       || (upcoming_second ^ (upcoming_element == 4'd2 || upcoming_element == 4'd4
                                              || upcoming_element == 4'd8 || upcoming_element == 4'd10));

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      bist_row <= '0;
      second <= 1'b0;
      bist_select <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_data <= '0;
      mask_pair <= '1;
    end else begin
      if (step) begin
        element <= next_element;
        bist_row <= next_row;
        second <= next_second;
      end
      bist_select <= busy && !at_last;
      bist_write <= busy && !at_last && upcoming_write;
      bist_read <= busy && !at_last && !upcoming_write;
      bist_data[0] <= upcoming_value ^ (upcoming_checker && upcoming_row[0]);
      bist_data[1] <= upcoming_value ^ (upcoming_checker && !upcoming_row[0]);
      mask_pair[0] <= !upcoming_masked || !upcoming_row[0];
      mask_pair[1] <= !upcoming_masked || upcoming_row[0];
    end
  end

  // Give each macro the mask of its own cells: two cells a word, or four in the quad macros
  if (QUAD_CELLS != '0) begin : g_quad
    logic [3:0] mask_quad;

    always_ff @(posedge test_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_quad <= '1;
      end else begin
        for (int u = 0; u < 4; u++) begin
          mask_quad[u] <= !upcoming_masked || upcoming_row[1:0] == 2'(u);
        end
      end
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      for (genvar u = 0; u < UNITS; u++) begin : g_unit
        assign bist_mask[UNITS*m + u] = QUAD_CELLS[m] ? mask_quad[u] : mask_pair[u / (UNITS / 2)];
      end
    end
  end else begin : g_pair
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      for (genvar u = 0; u < UNITS; u++) begin : g_unit
        assign bist_mask[UNITS*m + u] = mask_pair[u / (UNITS / 2)];
      end
    end
  end

  // Follow each read to its compare: capture at the macros one edge after the read, compare one edge later
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_capture <= 1'b0;
      compare_enable <= 1'b0;
      read_row <= '0;
      read_element <= '0;
      read_even <= 1'b0;
      compare_row <= '0;
      compare_element <= '0;
      compare_even <= 1'b0;
    end else begin
      bist_capture <= bist_select && bist_read;
      compare_enable <= bist_capture;
      if (bist_select && bist_read) begin
        read_row <= bist_row;
        read_element <= element;
        read_even <= bist_data[0];
      end
      if (bist_capture) begin
        compare_row <= read_row;
        compare_element <= read_element;
        compare_even <= read_even;
      end
    end
  end

  // Invert one expected bit of one macro at the named row and element
  assign inject_hit = inject && inject_place == {compare_element, compare_row};

  for (genvar i = 0; i < WIDTH; i++) begin : g_inject
    assign inject_mask[i] = inject_hit && inject_bit == 6'(i);
  end

  // Compare each macro's captured word with the expected one
  // Outside element 12 the odd bits differ from the even ones exactly on the checkerboard. In element 12 a
  // bit is 1 in the masked cell, before the checkerboard.
  assign compare_masked = compare_element == MASK_ELEMENT;
  assign compare_checker = compare_element >= 4'd6;

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    localparam int CELLS = QUAD_CELLS[m] ? 4 : 2;
    localparam int CELL_WIDTH = WIDTH / CELLS;

    logic [WIDTH-1:0] expected;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      logic masked_cell;

      assign masked_cell = compare_row[$clog2(CELLS)-1:0] == $clog2(CELLS)'(i / CELL_WIDTH);
      assign expected[i] = compare_masked ? masked_cell ^ (compare_row[0] ^ 1'(i % 2))
                                          : compare_even ^ (compare_checker && i % 2 == 1);
    end

    assign mismatch[m] = |(capture[WIDTH*m +: WIDTH] ^ expected ^ (inject_mask & {WIDTH{inject_macro == 3'(m)}}));
  end

  // Collect the fails, and keep the first one with its lowest macro
  // The first failure loads on every compare until a fail, so that its enable waits for no compare result.
  always_comb begin
    lowest_failure = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        lowest_failure = 3'(m);
      end
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
      first_failure <= '0;
    end else if (compare_enable) begin
      fail_flags <= fail_flags | mismatch;
      if (fail_flags == '0) begin
        first_failure <= (mismatch != '0) ? {lowest_failure, compare_element, compare_row} : '0;
      end
    end
  end

  // Read the registers, 0 outside their six addresses
  assign registers[0] = {14'd0, inject, 1'b0};
  assign registers[1] = {(8 - MACROS)'(0), fail_flags, 4'd0, fail_flags != '0, refused, done, busy};
  assign registers[2] = first_failure;
  assign registers[3] = cycles;
  assign registers[4] = {3'd0, inject_place};
  assign registers[5] = {5'd0, inject_macro, 2'd0, inject_bit};
  assign registers[6] = '0;
  assign registers[7] = '0;

  assign read_data = selected ? registers[address[2:0]] : '0;

endmodule
