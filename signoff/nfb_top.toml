# Nitratine-FB top level, sign-off configuration of a layout built from the RTL

include = "signoff/nfb_top.common.toml"

[files]
synth = "build/nfb_top/synth/nfb_top.v"
def = "build/nfb_top/final.def"
gds = "build/nfb_top/final.gds"

# Power of the chip on the workload, each partition counted by its own run,
# 15% below release 1.2's 110.3 mW, and the energy of one data symbol
[[goal]]
figure = "power_mw"
max = 93.7

[[goal]]
figure = "symbol_energy_nj"
value = "power_mw * bench_symbol_cycles * period_ns / 1000"
