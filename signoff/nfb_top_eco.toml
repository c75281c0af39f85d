# Nitratine-FB top level, sign-off configuration of release 1.2, the
# metal-only change of release 1.1's top

include = "signoff/nfb_top.common.toml"

# The reference netlist is the new RTL's synthesis, which is not laid out
[files]
synth = "build/nfb_top_eco/synth/nfb_top.v"
def = "build/nfb_top_eco/final.def"
gds = "build/nfb_top_eco/final.gds"

# Only spares and tie pins change connection, and only the wires and vias of
# the touched nets, with the fill beside them, from Metal1 to Metal3. The
# layers listed here are those held unchanged: every one above Metal3.
[frozen]
start = "build/base-1.1/build/nfb_top/finish.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_23_dfrbp_1"]
reason = "the spare flop that holds STATUS[3] is the one new clock sink, on the leaf that clocks the read data registers' clock gate"
