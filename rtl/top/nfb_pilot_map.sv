// Pilot map memory and word prefetch

module nfb_pilot_map
  import nfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        consume,
  output logic [63:0] word,
  output logic        word_valid,
  input  logic        map_req,
  input  logic        map_write,
  input  logic [9:0]  map_addr,
  input  logic [31:0] map_wdata,
  output logic        map_ack,
  output logic [31:0] map_rdata,
  output logic        map_written,
  input  logic        scan_mode,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_row,
  input  logic [1:0]  bist_data,
  input  logic [3:0]  bist_mask,
  input  logic        bist_capture,
  output logic [63:0] capture
);

  localparam int MAP_WORDS = RASTER_CARRIERS / 8;

  logic        fetch;
  logic [8:0]  fetch_addr;
  logic [1:0]  fetch_stage;
  logic        grant;
  logic        granted;
  logic [1:0]  read_stage;
  logic        read_half;
  logic        enable;
  logic        write;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] rdata;
  logic [63:0] captured;

  // Fetch the next word whenever the slot is free or being emptied
  // The scheduler reads one word every few cycles, so the register port finds free cycles in between.
  assign fetch = !restart && fetch_stage == 2'b00 && (!word_valid || consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= '0;
      fetch_addr <= '0;
      word_valid <= 1'b0;
    end else if (restart) begin
      fetch_stage <= '0;
      fetch_addr <= '0;
      word_valid <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[0], fetch};
      if (fetch) begin
        fetch_addr <= (fetch_addr == 9'(MAP_WORDS - 1)) ? '0 : fetch_addr + 9'd1;
      end
      if (fetch_stage[1]) begin
        word_valid <= 1'b1;
      end else if (consume) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[1]) begin
      word <= captured;
    end
  end

  // Serve the register port in a cycle without a fetch
  assign grant = map_req && !granted && !fetch;

  assign map_written = grant && map_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      read_stage <= '0;
      map_ack <= 1'b0;
    end else begin
      if (grant) begin
        granted <= 1'b1;
      end else if (map_ack) begin
        granted <= 1'b0;
      end
      read_stage <= {read_stage[0], grant && !map_write};
      map_ack <= map_written || read_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_half <= map_addr[0];
    end
    if (read_stage[1]) begin
      map_rdata <= read_half ? captured[63:32] : captured[31:0];
    end
  end

  // Drive the memory
  assign enable = fetch || grant;
  assign write = !fetch && map_write;
  assign addr = fetch ? fetch_addr : map_addr[9:1];
  assign wdata = {map_wdata, map_wdata};
  assign wmask = map_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  nfb_sram_512x64 u_sram (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .enable      (enable),
    .write       (write),
    .addr        (addr),
    .wdata       (wdata),
    .wmask       (wmask),
    .rdata       (rdata),
    .hold        (bist_hold),
    .bist_enable (bist_enable),
    .bist_select (bist_select),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  // Capture every read data bit in exactly one flop, in the cycle after a read, also of the memory test
  // The word and map_rdata take the capture only in the next cycle, with fetch_stage[1] or read_stage[1].
  always_ff @(posedge clk) begin
    if (fetch_stage[0] || read_stage[0] || bist_capture) begin
      captured <= rdata;
    end
  end

  assign capture = captured;

endmodule
