// 512x64 SRAM macro for the proofs: its port select, and the array as a black box
//
// The macro takes every pin of its memory-test port in place of the functional
// pin while A_BIST_EN is 1, the clock included, and the functional pins while
// it is 0. That select is written out here, so that a proof sees which pins
// reach the array; the array itself stays a black box.

(* blackbox *)
module nfb_proof_array_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  nfb_proof_array_512x64 u_array (
    .clk  (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
    .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout (A_DOUT)
  );

endmodule
