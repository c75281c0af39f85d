// Bank map outputs as read

module nfb_bank_map_qualified
  import nfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [10:0]               in_word,
  input  logic [16:0]               in_tag,
  output logic                      out_valid,
  output logic [BANKS-1:0]          out_bank,
  output logic [BANK_ADDR_BITS-1:0] out_row,
  output logic [16:0]               out_tag
);

  logic [BANKS-1:0]          bank;
  logic [BANK_ADDR_BITS-1:0] row;
  logic [16:0]               tag;

  nfb_bank_map u_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_word   (in_word),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_bank  (bank),
    .out_row   (row),
    .out_tag   (tag)
  );

  // Show the word only with out_valid
  assign out_bank = out_valid ? bank : '0;
  assign out_row = out_valid ? row : '0;
  assign out_tag = out_valid ? tag : '0;

endmodule
