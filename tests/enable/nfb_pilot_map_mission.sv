// Pilot map with the memory test idle and scan off: release 1.2's ports

module nfb_pilot_map_mission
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
  output logic        map_written
);

  nfb_pilot_map u_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .consume      (consume),
    .word         (word),
    .word_valid   (word_valid),
    .map_req      (map_req),
    .map_write    (map_write),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_ack      (map_ack),
    .map_rdata    (map_rdata),
    .map_written  (map_written),
    .scan_mode    (1'b0),
    .bist_hold    (1'b0),
    .bist_enable  (1'b0),
    .bist_select  (1'b0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_row     ('0),
    .bist_data    ('0),
    .bist_mask    ('0),
    .bist_capture (1'b0),
    .capture      ()
  );

endmodule
