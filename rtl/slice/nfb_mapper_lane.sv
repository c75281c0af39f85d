// Slice mapper lane

module nfb_mapper_lane
  import nfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic                         in_zero,
  input  logic [CELL_BITS-1:0]         in_cell,
  input  logic [3*PLPS-1:0]            plp_mode,
  input  logic [SAMPLE_BITS*PLPS-1:0]  plp_scale,
  input  logic [SAMPLE_BITS-1:0]       header_scale,
  output logic                         sample_valid,
  output logic [IQ_BITS-1:0]           sample
);

  localparam int LEVEL_BITS = 7;
  localparam int PRODUCT_BITS = LEVEL_BITS + SAMPLE_BITS + 1;
  localparam int SHIFT = 5;
  localparam logic signed [PRODUCT_BITS-1:0] HALF = PRODUCT_BITS'(1 << (SHIFT - 1));
  localparam logic signed [PRODUCT_BITS-SHIFT-1:0] SAMPLE_MAX = (PRODUCT_BITS - SHIFT)'(2047);
  localparam logic signed [PRODUCT_BITS-SHIFT-1:0] SAMPLE_MIN = -(PRODUCT_BITS - SHIFT)'(2048);

  logic                          header;
  logic [PLP_BITS-1:0]           plp;
  logic [LABEL_BITS-1:0]         label;
  logic [2:0]                    mode;
  logic [2:0]                    order;
  logic [5:0]                    gray_i;
  logic [5:0]                    gray_q;
  logic                          level_valid;
  logic                          level_load;
  logic                          level_live;
  logic                          rounded_load;
  logic signed [LEVEL_BITS-1:0]  level_i;
  logic signed [LEVEL_BITS-1:0]  level_q;
  logic [SAMPLE_BITS-1:0]        level_scale;
  logic                          product_valid;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;
  logic signed [PRODUCT_BITS-SHIFT-1:0] rounded_i;
  logic signed [PRODUCT_BITS-SHIFT-1:0] rounded_q;

  // Turn a Gray field of order+1 bits into its level 2j + 1 - 2^(order+1)
  function automatic logic signed [LEVEL_BITS-1:0] level_of(input logic [5:0] gray, input logic [2:0] order_bits);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int b = 4; b >= 0; b--) begin
      binary[b] = binary[b + 1] ^ gray[b];
    end
    return {binary, 1'b1} - (7'd2 << order_bits);
  endfunction

  // Limit a rounded product to the sample range
  function automatic logic [SAMPLE_BITS-1:0] saturate(input logic signed [PRODUCT_BITS-SHIFT-1:0] shifted);
    if (shifted > SAMPLE_MAX) begin
      return 12'h7FF;
    end else if (shifted < SAMPLE_MIN) begin
      return 12'h800;
    end else begin
      return shifted[SAMPLE_BITS-1:0];
    end
  endfunction

  // Split the label by constellation
  // Header and dummy cells are QPSK, and so are the spare mode codes 6 and 7.
  assign header = in_cell[CELL_BITS-1];
  assign plp = in_cell[LABEL_BITS +: PLP_BITS];
  assign label = in_cell[LABEL_BITS-1:0];
  assign mode = plp_mode[3*plp +: 3];
  assign order = (header || mode > 3'd5) ? 3'd0 : mode;

  always_comb begin
    case (order)
      3'd0: begin
        gray_i = {5'd0, label[1]};
        gray_q = {5'd0, label[0]};
      end
      3'd1: begin
        gray_i = {4'd0, label[3:2]};
        gray_q = {4'd0, label[1:0]};
      end
      3'd2: begin
        gray_i = {3'd0, label[5:3]};
        gray_q = {3'd0, label[2:0]};
      end
      3'd3: begin
        gray_i = {2'd0, label[7:4]};
        gray_q = {2'd0, label[3:0]};
      end
      3'd4: begin
        gray_i = {1'd0, label[9:5]};
        gray_q = {1'd0, label[4:0]};
      end
      default: begin
        gray_i = label[11:6];
        gray_q = label[5:0];
      end
    endcase
  end

  // Register the levels and the scale
  // A level is odd, so level_live marks the levels as nonzero and starts at 1 so that the first
  // edges load. The scale loads only with the levels, because a zero level gives the rounding half
  // whatever the scale.
  assign level_load = in_valid && !in_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_live <= 1'b1;
      rounded_load <= 1'b1;
    end else begin
      level_valid <= in_valid;
      level_live <= level_load;
      rounded_load <= level_load || level_live;
    end
  end

  always_ff @(posedge clk) begin
    if (level_load || level_live) begin
      if (level_load) begin
        level_i <= level_of(gray_i, order);
        level_q <= level_of(gray_q, order);
      end else begin
        level_i <= '0;
        level_q <= '0;
      end
      level_scale <= header ? header_scale : plp_scale[SAMPLE_BITS*plp +: SAMPLE_BITS];
    end
  end

  // Multiply, add the rounding half and drop the fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= level_valid;
    end
  end

  assign product_i = level_i * $signed({1'b0, level_scale}) + HALF;
  assign product_q = level_q * $signed({1'b0, level_scale}) + HALF;

  // Round only after the levels have loaded
  always_ff @(posedge clk) begin
    if (rounded_load) begin
      rounded_i <= product_i[PRODUCT_BITS-1:SHIFT];
      rounded_q <= product_q[PRODUCT_BITS-1:SHIFT];
    end
  end

  // Shift and saturate for the output register
  assign sample_valid = product_valid;
  assign sample = {saturate(rounded_i), saturate(rounded_q)};

endmodule
