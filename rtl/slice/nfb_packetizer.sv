// Slice FECFrame packetizer

module nfb_packetizer
  import nfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   head_valid,
  input  logic [CELL_BITS-1:0]   head_cell,
  output logic                   head_pop,
  input  logic                   intake_empty,
  input  logic [16*PLPS-1:0]     plp_frame_cells,
  input  logic [16*PLPS-1:0]     plp_header,
  input  logic                   need_dummy,
  output logic                   out_valid,
  output logic [CELL_BITS-1:0]   out_cell,
  input  logic                   out_ready,
  output logic                   in_frame,
  output logic                   dummy_inserted,
  output logic                   frame_error
);

  localparam logic [15:0] HEADER_MASK = 16'hB38F;
  localparam logic [CELL_BITS-1:0] DUMMY_CELL = {1'b1, {PLP_BITS{1'b0}}, {LABEL_BITS{1'b1}}};

  logic                 advance;
  logic                 head_start;
  logic [PLP_BITS-1:0]  head_plp;
  logic [15:0]          head_frame_cells;
  logic [15:0]          head_header;
  logic                 header_active;
  logic [3:0]           header_index;
  logic                 start_pending;
  logic [PLP_BITS-1:0]  frame_plp;
  logic [15:0]          frame_header;
  logic [31:0]          header_code;
  logic [1:0]           header_bits;
  logic [15:0]          remaining;
  logic                 data_open;
  logic                 pass_data;
  logic                 open_frame;
  logic                 insert_dummy;

  // Look up the head cell's PLP entry
  assign head_start = head_cell[CELL_BITS-1];
  assign head_plp = head_cell[LABEL_BITS +: PLP_BITS];
  assign head_frame_cells = plp_frame_cells[16*head_plp +: 16];
  assign head_header = plp_header[16*head_plp +: 16];

  // Code the header word of the open frame
  assign header_code = {frame_header ^ {frame_header[14:0], frame_header[15]} ^ HEADER_MASK, frame_header};
  assign header_bits = header_code[2*header_index +: 2];

  // Choose the next cell
  assign data_open = remaining != '0;
  assign in_frame = header_active | start_pending | data_open;
  assign advance = !out_valid | out_ready;
  assign pass_data = advance & !header_active & head_valid & (start_pending | !head_start);
  assign open_frame = advance & !header_active & head_valid & !start_pending & head_start;
  assign insert_dummy = advance & !in_frame & intake_empty & need_dummy;

  assign head_pop = pass_data;
  assign dummy_inserted = insert_dummy;
  assign frame_error = (open_frame & data_open) | (pass_data & !start_pending & !data_open);

  // Track the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_active <= 1'b0;
      header_index <= '0;
      start_pending <= 1'b0;
      remaining <= '0;
      frame_plp <= '0;
      frame_header <= '0;
    end else if (advance) begin
      if (header_active) begin
        header_index <= header_index + 1'b1;
        if (header_index == 4'd15) begin
          header_active <= 1'b0;
          start_pending <= 1'b1;
        end
      end else if (open_frame) begin
        header_active <= 1'b1;
        header_index <= 4'd1;
        remaining <= head_frame_cells;
        frame_plp <= head_plp;
        frame_header <= head_header;
      end else if (pass_data) begin
        start_pending <= 1'b0;
        if (data_open) begin
          remaining <= remaining - 1'b1;
        end
      end
    end
  end

  // Load the output register
  // The first header cell goes out in the cycle that opens the frame, and its
  // two code bits are the header word's lowest bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= header_active | open_frame | pass_data | insert_dummy;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (header_active) begin
        out_cell <= {1'b1, frame_plp, 10'd0, header_bits};
      end else if (open_frame) begin
        out_cell <= {1'b1, head_plp, 10'd0, head_header[1:0]};
      end else if (pass_data) begin
        out_cell <= {1'b0, head_cell[CELL_BITS-2:0]};
      end else begin
        out_cell <= DUMMY_CELL;
      end
    end
  end

endmodule
