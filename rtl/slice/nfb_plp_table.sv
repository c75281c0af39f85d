// Slice PLP table

module nfb_plp_table
  import nfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [4:0]                   address,
  input  logic [15:0]                  write_data,
  output logic [15:0]                  read_data,
  output logic [3*PLPS-1:0]            plp_mode,
  output logic [SAMPLE_BITS*PLPS-1:0]  plp_scale,
  output logic [16*PLPS-1:0]           plp_frame_cells,
  output logic [16*PLPS-1:0]           plp_header
);

  localparam logic [SAMPLE_BITS-1:0] SCALE_RESET = 12'd1024;
  localparam logic [15:0] FRAME_CELLS_RESET = 16'd8100;

  logic [2:0]             mode         [PLPS];
  logic [SAMPLE_BITS-1:0] scale        [PLPS];
  logic [15:0]            frame_cells  [PLPS];
  logic [15:0]            header       [PLPS];
  logic [PLP_BITS-1:0]    read_entry;
  logic                   in_reset;

  // Open every gate during reset
  // A reset that is already low when simulation starts has no falling edge,
  // so the fields also take their reset values on the clock edges in reset.
  assign in_reset = !rst_n;

  // Give every field its own clock gate
  // The fields load only on a register write, so each flop takes the write
  // data straight and needs no hold multiplexer.
  for (genvar p = 0; p < PLPS; p++) begin : g_entry
    logic mode_clock;
    logic scale_clock;
    logic frame_cells_clock;
    logic header_clock;
    logic [2:0] mode_field;
    logic [SAMPLE_BITS-1:0] scale_field;
    logic [15:0] frame_cells_field;
    logic [15:0] header_field;

    nfb_clock_gate u_mode_gate (
      .clk     (clk),
      .enable  (in_reset || (write && address == {3'(p), 2'd0})),
      .scan_en (scan_en),
      .gclk    (mode_clock)
    );

    nfb_clock_gate u_scale_gate (
      .clk     (clk),
      .enable  (in_reset || (write && address == {3'(p), 2'd1})),
      .scan_en (scan_en),
      .gclk    (scale_clock)
    );

    nfb_clock_gate u_frame_cells_gate (
      .clk     (clk),
      .enable  (in_reset || (write && address == {3'(p), 2'd2})),
      .scan_en (scan_en),
      .gclk    (frame_cells_clock)
    );

    nfb_clock_gate u_header_gate (
      .clk     (clk),
      .enable  (in_reset || (write && address == {3'(p), 2'd3})),
      .scan_en (scan_en),
      .gclk    (header_clock)
    );

    always_ff @(posedge mode_clock or negedge rst_n) begin
      if (!rst_n) begin
        mode_field <= '0;
      end else begin
        mode_field <= write_data[2:0];
      end
    end

    always_ff @(posedge scale_clock or negedge rst_n) begin
      if (!rst_n) begin
        scale_field <= SCALE_RESET;
      end else begin
        scale_field <= write_data[SAMPLE_BITS-1:0];
      end
    end

    always_ff @(posedge frame_cells_clock or negedge rst_n) begin
      if (!rst_n) begin
        frame_cells_field <= FRAME_CELLS_RESET;
      end else begin
        frame_cells_field <= write_data;
      end
    end

    always_ff @(posedge header_clock or negedge rst_n) begin
      if (!rst_n) begin
        header_field <= '0;
      end else begin
        header_field <= write_data;
      end
    end

    assign mode[p] = mode_field;
    assign scale[p] = scale_field;
    assign frame_cells[p] = frame_cells_field;
    assign header[p] = header_field;
    assign plp_mode[3*p +: 3] = mode[p];
    assign plp_scale[SAMPLE_BITS*p +: SAMPLE_BITS] = scale[p];
    assign plp_frame_cells[16*p +: 16] = frame_cells[p];
    assign plp_header[16*p +: 16] = header[p];
  end

  // Read one field
  assign read_entry = address[4:2];

  always_comb begin
    case (address[1:0])
      2'd0: read_data = {13'd0, mode[read_entry]};
      2'd1: read_data = {4'd0, scale[read_entry]};
      2'd2: read_data = frame_cells[read_entry];
      default: read_data = header[read_entry];
    endcase
  end

endmodule
