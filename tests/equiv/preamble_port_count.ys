# Preamble builder's port count against its release 1.4 form
#
# Run from the checkout with the 1.4 module as build/equiv/preamble_1.4.sv,
# renamed nfb_preamble_1_4 (make preamble-equivalence writes it). The SRAM
# wrapper stands as a black box, since both versions drive it alike.
read_slang rtl/common/nfb_pkg.sv rtl/slice/nfb_mapper_lane.sv rtl/slice/nfb_mapper.sv \
  rtl/common/nfb_clock_gate.sv tests/equiv/sram_512x64_box.sv \
  build/equiv/preamble_1.4.sv rtl/top/nfb_preamble.sv --top nfb_preamble_1_4 --top nfb_preamble
proc
opt_clean
setattr -mod -unset top
flatten
async2sync
memory -nomap
memory_map
opt_clean

# Match registers by name and prove each register input and output equal
equiv_make nfb_preamble_1_4 nfb_preamble equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
