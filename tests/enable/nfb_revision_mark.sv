// Revision ties for the enable proofs of the top registers
//
// The revision is the release's mark in the ID register, set by metal on tie
// cells, and differs between releases by design (0x02 in release 1.2, 0x03 in
// 1.7). Both sides of the proof read this module, which gives 1.2's mark
// whatever VALUE the registers pass, so the proof compares everything else.

module nfb_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  assign revision = 8'h02;

endmodule
