// Metal-programmable revision

module nfb_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  // Give each bit a tie-high and a tie-low cell side by side. Layout wires
  // the bit to one of them, so a new revision moves that wire to the other
  // cell on metal and vias alone.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    (* keep *) sg13g2_tiehi u_high (.L_HI(high[b]));
    (* keep *) sg13g2_tielo u_low (.L_LO(low[b]));
    assign revision[b] = VALUE[b] ? high[b] : low[b];
  end

endmodule
