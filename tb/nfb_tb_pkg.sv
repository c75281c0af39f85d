// Frame builder reference model

package nfb_tb_pkg;

  localparam int RASTER = 3408;
  localparam int HEADER_CELLS = 16;
  localparam logic [15:0] HEADER_MASK = 16'hB38F;
  localparam logic [11:0] DUMMY_LABEL = 12'hFFF;

  // bits per axis of a constellation code
  function automatic int axis_bits(int mode);
    if (mode >= 0 && mode <= 5) return mode + 1;
    return 1;
  endfunction

  // Gray field to amplitude level
  function automatic int gray_level(int field, int bits);
    int value;
    value = 0;
    for (int shift = 0; shift < bits; shift++) value = value ^ (field >> shift);
    return 2 * value - ((1 << bits) - 1);
  endfunction

  // round half up, then saturate to 12 bits
  function automatic logic [11:0] scale_level(int level, int scale);
    int product;
    int rounded;
    product = level * scale;
    rounded = (product + 16) >>> 5;
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return rounded[11:0];
  endfunction

  // label to I/Q, I in the upper half
  function automatic logic [23:0] map_label(logic [11:0] label, int mode, int scale);
    int bits;
    int field_i;
    int field_q;
    bits = axis_bits(mode);
    field_i = (int'(label) >> bits) & ((1 << bits) - 1);
    field_q = int'(label) & ((1 << bits) - 1);
    return {scale_level(gray_level(field_i, bits), scale), scale_level(gray_level(field_q, bits), scale)};
  endfunction

  // header and dummy cells are QPSK on label[1:0]
  function automatic logic [23:0] map_header(logic [1:0] bits, int scale);
    return map_label({10'd0, bits}, 0, scale);
  endfunction

  // FECFrame header code bits of cell h
  function automatic logic [1:0] header_bits(logic [15:0] word, int h);
    logic [31:0] code;
    code[15:0] = word;
    code[31:16] = word ^ {word[14:0], word[15]} ^ HEADER_MASK;
    return code[2 * h +: 2];
  endfunction

  function automatic int bit_reverse10(int value);
    int result;
    result = 0;
    for (int b = 0; b < 10; b++) if (value[b]) result = result | (1 << (9 - b));
    return result;
  endfunction

  function automatic logic [23:0] pilot_iq(bit prbs, int scale);
    int amplitude;
    amplitude = prbs ? -scale : scale;
    if (amplitude > 2047) amplitude = 2047;
    if (amplitude < -2048) amplitude = -2048;
    return {amplitude[11:0], 12'd0};
  endfunction

  // L1 input cell that sits at buffer position p of an L-cell block
  function automatic int l1_input_index(int position, int cells);
    int columns;
    columns = cells / 8;
    return 8 * (position % columns) + position / columns;
  endfunction

  // PRBS of the pilot map, x^11 + x^2 + 1
  function automatic logic [10:0] prbs_step(logic [10:0] state);
    return {state[9:0], state[10] ^ state[1]};
  endfunction

  // true when any label of the constellation maps onto the given I/Q
  function automatic bit constellation_hits(int mode, int scale, logic [23:0] iq);
    int bits;
    bits = axis_bits(mode);
    for (int label = 0; label < (1 << (2 * bits)); label++)
      if (map_label(12'(label), mode, scale) == iq) return 1;
    return 0;
  endfunction

endpackage
