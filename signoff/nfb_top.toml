# Nitratine-FB top level, sign-off configuration of a layout built from the RTL

include = "signoff/nfb_top.common.toml"

[files]
synth = "build/nfb_top/synth/nfb_top.v"
def = "build/nfb_top/final.def"
gds = "build/nfb_top/final.gds"
