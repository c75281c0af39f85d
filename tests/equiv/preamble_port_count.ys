# Preamble builder's port count against its release 1.4 form, in mission mode
#
# Run from the checkout with release 1.4's preamble builder and 512x64 SRAM
# wrapper as build/equiv/preamble_1.4.sv and build/equiv/sram_512x64_1.4.sv,
# renamed nfb_preamble_1_4 and nfb_sram_512x64_1_4 (make preamble-equivalence
# writes them). Each side keeps its own wrapper. The macro is the port-select
# model of tests/equiv/sram_512x64_port_select.sv, with its array a black box
# that both sides share, so the proof covers what reaches the array.
#
# Release 1.7 added the memory test. Its inputs and scan_mode are held at 0,
# the mission mode, and its capture output is left out; the proof says that
# with the test idle the preamble builder and its SRAMs behave as 1.4's.
# The RTL's assertions are not logic and are not read.
read_slang rtl/common/nfb_pkg.sv rtl/slice/nfb_mapper_lane.sv rtl/slice/nfb_mapper.sv \
  rtl/common/nfb_clock_gate.sv tests/equiv/sram_512x64_port_select.sv \
  build/equiv/sram_512x64_1.4.sv rtl/common/nfb_sram_512x64.sv \
  build/equiv/preamble_1.4.sv rtl/top/nfb_preamble.sv \
  --top nfb_preamble_1_4 --top nfb_preamble --ignore-assertions
proc
opt_clean
setattr -mod -unset top

# Mission mode of 1.7: memory test idle, scan off
delete -port nfb_preamble/scan_mode nfb_preamble/bist_* nfb_preamble/capture
cd nfb_preamble
connect -set scan_mode 1'b0
connect -set bist_hold 1'b0
connect -set bist_enable 1'b0
connect -set bist_select 1'b0
connect -set bist_write 1'b0
connect -set bist_read 1'b0
connect -set bist_row 9'd0
connect -set bist_data 2'd0
connect -set bist_mask 8'd0
connect -set bist_capture 1'b0
cd

flatten
async2sync
memory -nomap
memory_map
opt_clean

# Match registers and named signals, and prove each equal. Each macro's
# A_BIST_CLK pin differs by design (1.4 tied it low, 1.7 joins it to clk) and
# is left unmatched: while A_BIST_EN is 0 the macro clocks its array from
# A_CLK, and the array's clock input is among the signals proved.
equiv_make -blacklist tests/equiv/preamble_blacklist.txt nfb_preamble_1_4 nfb_preamble equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
