// Preamble builder

module nfb_preamble
  import nfb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_valid,
  input  logic                       port_ready,
  input  logic                       port_first,
  output logic                       port_hold,
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [CELL_BITS-1:0]       in_cell,
  input  logic [8:0]                 l1_columns,
  input  logic [11:0]                l1_offset,
  input  logic [2:0]                 l1_mode,
  input  logic [SAMPLE_BITS-1:0]     l1_scale,
  input  logic                       start,
  input  logic                       done,
  output logic                       complete,
  output logic                       primed,
  input  logic [LANES-1:0]           take,
  output logic [IQ_BITS*LANES-1:0]   l1_iq,
  input  logic                       scan_mode,
  input  logic                       bist_hold,
  input  logic                       bist_enable,
  input  logic                       bist_select,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [8:0]                 bist_row,
  input  logic [1:0]                 bist_data,
  input  logic [7:0]                 bist_mask,
  input  logic                       bist_capture,
  output logic [127:0]               capture
);

  // Four cells arrive per fetch, so more than two lanes need a deeper queue to keep up
  localparam int QUEUE_BITS = (LANES > 2) ? 5 : 4;
  localparam int QUEUE_CELLS = 1 << QUEUE_BITS;
  localparam int PRIME_FETCHES = QUEUE_CELLS / 4 - 1;

  logic                       reading;
  logic                       accept;
  logic                       block_first;
  logic [2:0]                 row;
  logic [8:0]                 column;
  logic [11:0]                position;
  logic [2:0]                 write_row;
  logic [8:0]                 write_column;
  logic [11:0]                write_position;
  logic                       port_take;
  logic                       count_last;
  logic [11:0]                count_next;
  logic                       port_last;
  logic [11:0]                port_count;
  logic                       port_closed;
  logic [8:0]                 columns;
  logic                       block_last;
  logic [1:0]                 in_flight;
  logic [11:0]                start_position;
  logic [1:0]                 enable;
  logic [1:0]                 write;
  logic [8:0]                 addr [2];
  logic [63:0]                wdata;
  logic [63:0]                wmask;
  logic [63:0]                rdata [2];
  logic [63:0]                captured [2];
  logic [9:0]                 read_word;
  logic                       fetch;
  logic [1:0]                 fetch_stage;
  logic [1:0]                 fetch_buffer;
  logic [5:0]                 queue_write;
  logic [5:0]                 queue_read;
  logic [5:0]                 queue_level;
  logic [LABEL_BITS-1:0]      head [LANES];
  logic [2:0]                 taken [LANES+1];
  logic [LABEL_BITS-1:0]      lane_label [LANES];
  logic [LABEL_BITS-1:0]      queue [QUEUE_CELLS];
  logic [2:0]                 pushes;
  logic [LANES-1:0]           take_delayed [2];
  logic [1:0]                 done_delayed;
  logic [LANES-1:0]           label_valid;
  logic [CELL_BITS*LANES-1:0] label_cell;
  logic [LANES-1:0]           sample_valid;
  logic                       delays_busy;
  logic                       in_reset;
  logic [IQ_BITS*LANES-1:0]   sample;

  // Count the cells at the pins and close them after a block's last cell until the preamble has read it
  // The block length is taken here at the block's first cell and kept for the block and its preamble.
  // A first cell is cell 0, which is never a block's last, so the flags from the pins only select
  // among results of the count register: they arrive late in the cycle.
  assign port_take = port_valid && port_ready;
  assign count_last = port_count == {columns - 9'd1, 3'd7};
  assign count_next = port_count + 12'd1;
  assign port_last = !port_first && count_last;
  assign port_hold = (port_take && port_last) || (port_closed && !done_delayed[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= '0;
      port_closed <= 1'b0;
      columns <= 9'd1;
    end else begin
      if (port_take) begin
        port_count <= port_last ? 12'd0 : (port_first ? 12'd1 : count_next);
      end
      if (port_take && (port_first || port_count == '0)) begin
        columns <= l1_columns;
      end
      port_closed <= port_hold;
    end
  end

  // Hold the input off while a complete block waits and while the preamble reads it
  assign in_ready = !complete && !reading;
  assign accept = in_valid && in_ready;

  // Place input cell i at position (i mod 8) * C + (i div 8)
  // A block-start mark restarts at cell 0 and drops any partial block.
  assign block_first = in_cell[CELL_BITS-1];
  assign row = block_first ? 3'd0 : write_row;
  assign column = block_first ? 9'd0 : write_column;
  assign position = block_first ? 12'd0 : write_position;

  assign block_last = row == 3'd7 && column == columns - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_column <= '0;
      write_position <= '0;
    end else if (accept) begin
      if (block_last) begin
        write_row <= '0;
        write_column <= '0;
        write_position <= '0;
      end else if (row == 3'd7) begin
        write_row <= '0;
        write_column <= column + 9'd1;
        write_position <= 12'(column) + 12'd1;
      end else begin
        write_row <= row + 3'd1;
        write_column <= column;
        write_position <= position + 12'(columns);
      end
    end
  end

  // Mark the block complete after its last cell, release it after the preamble
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (accept && block_last) begin
        complete <= 1'b1;
      end else if (done_delayed[1]) begin
        complete <= 1'b0;
      end
      if (start) begin
        reading <= 1'b1;
      end else if (done_delayed[1]) begin
        reading <= 1'b0;
      end
    end
  end

  // Fetch the block in position order from the offset, wrapping at its end
  // An offset at or past the block's end starts at position 0.
  // Positions are counted from the start of the offset's word, so each word fills one aligned group of four
  // queue cells and the read pointer starts at the offset's place in that word.
  assign start_position = (l1_offset < {columns, 3'd0}) ? l1_offset : '0;
  assign in_flight = 2'(fetch_stage[0]) + 2'(fetch_stage[1]);
  assign queue_level = queue_write + {2'd0, in_flight, 2'd0} + 6'd4 - queue_read;
  assign fetch = reading && queue_level <= 6'(QUEUE_CELLS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= '0;
      pushes <= '0;
      primed <= 1'b0;
    end else if (start) begin
      fetch_stage <= '0;
      pushes <= '0;
      primed <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[0], fetch};
      if (fetch_stage[1] && !primed) begin
        pushes <= pushes + 3'd1;
        primed <= pushes == 3'(PRIME_FETCHES - 1);
      end else if (done_delayed[1]) begin
        primed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_word <= start_position[11:2];
    end else if (fetch) begin
      read_word <= (read_word == {columns, 1'b0} - 10'd1) ? '0 : read_word + 10'd1;
    end
    fetch_buffer <= {fetch_buffer[0], read_word[0]};
  end

  // Queue the fetched cells, four at a time
  always_ff @(posedge clk) begin
    if (start) begin
      queue_write <= '0;
    end else if (fetch_stage[1]) begin
      queue_write <= queue_write + 6'd4;
    end
    if (fetch_stage[1]) begin
      for (int c = 0; c < 4; c++) begin
        queue[{queue_write[QUEUE_BITS-1:2], 2'(c)}] <= captured[fetch_buffer[1]][16*c +: LABEL_BITS];
      end
    end
  end

  // Pop the cells that the preamble lanes take, two cycles after the request
  // The delays hold zeros between the takes, so they need no clock then.
  assign delays_busy = take != '0 || take_delayed[0] != '0 || take_delayed[1] != '0 || label_valid != '0
                       || done || done_delayed != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_delayed[0] <= '0;
      take_delayed[1] <= '0;
      done_delayed <= '0;
      label_valid <= '0;
    end else if (delays_busy) begin
      take_delayed[0] <= take;
      take_delayed[1] <= take_delayed[0];
      done_delayed <= {done_delayed[0], done};
      label_valid <= take_delayed[1];
    end
  end

  for (genvar r = 0; r < LANES; r++) begin : g_head
    logic [QUEUE_BITS-1:0] slot;

    assign slot = queue_read[QUEUE_BITS-1:0] + QUEUE_BITS'(r);
    assign head[r] = queue[slot];
  end

  // Give each taking lane the next head cell, in lane order
  always_comb begin
    taken[0] = '0;
    for (int l = 1; l <= LANES; l++) begin
      taken[l] = taken[l-1] + 3'(take_delayed[1][l-1]);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_label[l] = head[0];
      for (int r = 1; r < LANES; r++) begin
        if (taken[l] == 3'(r)) begin
          lane_label[l] = head[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      queue_read <= 6'(start_position[1:0]);
    end else if (take_delayed[1] != '0) begin
      queue_read <= queue_read + 6'(taken[LANES]);
    end
  end

  // Load a lane's label only when it takes a cell
  // The mapper reads the label only with label_valid, which follows take_delayed[1] by one cycle. The upper
  // bits still load every cycle, so the mapper sees a known header flag from reset on.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      label_cell[CELL_BITS*l + LABEL_BITS +: CELL_BITS - LABEL_BITS] <= '0;
      if (take_delayed[1][l]) begin
        label_cell[CELL_BITS*l +: LABEL_BITS] <= lane_label[l];
      end
    end
  end

  // Map the labels with the partition's mapper, using L1_MODE and L1_SCALE for every lane
  nfb_mapper u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_valid   (label_valid),
    .lane_zero    ('0),
    .lane_cell    (label_cell),
    .plp_mode     ({PLPS{l1_mode}}),
    .plp_scale    ({PLPS{l1_scale}}),
    .header_scale ('0),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  // Load each lane's sample with its valid, and on every cycle in reset
  // The merge reads a lane of l1_iq only for an L1 carrier, which this lane took six cycles before.
  assign in_reset = !rst_n;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sample_valid[l] || in_reset) begin
        l1_iq[IQ_BITS*l +: IQ_BITS] <= sample[IQ_BITS*l +: IQ_BITS];
      end
    end
  end

  // Drive the two buffers, even words in buffer 0 and odd words in buffer 1
  assign wdata = {4{4'd0, in_cell[LABEL_BITS-1:0]}};
  assign wmask = {{48{1'b0}}, {16{1'b1}}} << (16 * position[1:0]);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write[b] = accept && position[2] == 1'(b);
    assign enable[b] = write[b] || (fetch && read_word[0] == 1'(b));
    assign addr[b] = reading ? read_word[9:1] : position[11:3];

    nfb_sram_512x64 u_sram (
      .clk         (clk),
      .scan_mode   (scan_mode),
      .enable      (enable[b]),
      .write       (write[b]),
      .addr        (addr[b]),
      .wdata       (wdata),
      .wmask       (wmask),
      .rdata       (rdata[b]),
      .hold        (bist_hold),
      .bist_enable (bist_enable),
      .bist_select (bist_select),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_row    (bist_row),
      .bist_data   (bist_data),
      .bist_mask   (bist_mask[4*b +: 4])
    );

    // Capture every read data bit in exactly one flop, in the cycle after a fetch from this buffer or a
    // read of the memory test
    // The queue reads the capture only in the next cycle, with fetch_stage[1], so it holds otherwise.
    always_ff @(posedge clk) begin
      if ((fetch_stage[0] && fetch_buffer[0] == 1'(b)) || bist_capture) begin
        captured[b] <= rdata[b];
      end
    end

    assign capture[64*b +: 64] = captured[b];
  end

endmodule
