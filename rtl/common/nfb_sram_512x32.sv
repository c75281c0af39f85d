// 512x32 single-port SRAM wrapper

module nfb_sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  input  logic        hold,
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_row,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask
);

  logic        port_enable;
  logic        test_enable;
  logic        test_select;
  logic [31:0] test_data;
  logic [31:0] test_mask;

  // Hold the functional port through a memory test
  assign port_enable = enable & ~hold;

  // Keep scan away from the BIST port
  assign test_enable = bist_enable & ~scan_mode;
  assign test_select = bist_select & ~scan_mode;

  // Spread the pattern nets, even and odd bits, one mask net a 16-bit cell
  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign test_data[i] = bist_data[i % 2];
    assign test_mask[i] = bist_mask[i / 16];
  end

  // Both ports run on clk, so the macro's clock select sees one clock either way
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_enable),
    .A_WEN       (port_enable & write),
    .A_REN       (port_enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_row),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   (test_mask)
  );

  // Check the datasheet's rules for the port select
  // The selected port makes no access at the edges before and after A_BIST_EN changes, and the
  // functional port stays idle while A_BIST_EN is 1.
  bist_enable_change: assert property (@(posedge clk)
    test_enable != $past(test_enable)
      |-> !((test_enable && test_select) || (!test_enable && port_enable))
          && !$past((test_enable && test_select) || (!test_enable && port_enable)))
    else $error("%m: access next to a change of A_BIST_EN");

  bist_enable_idle: assert property (@(posedge clk) test_enable |-> !port_enable)
    else $error("%m: functional access while A_BIST_EN is 1");

endmodule
