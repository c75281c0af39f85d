# Verification checks: equivalence, unknowns after reset, scan shift

VERIFY := build/verify
VERIFY_THREADS := 4
.PHONY: equivalence equivalence-supplies xcheck scan-shift

# Sources of a design as sign-off reads them
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# Kit models for simulation
sram_models = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
cell_models = $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# Equivalence of the final netlist with the RTL; the partitions are black
# boxes at the top. EQUIV_NETLIST names another candidate.
EQUIV_NETLIST ?= $(BUILD)/$(DESIGN).v
EQUIV_WORK ?= $(VERIFY)/eqcheck/$(BLOCK)
EQCHECK_BUDGET ?= 1800
eqcheck_reference_options_nfb_top := --blackbox nfb_slice

eqcheck_command = env BLOCK=$(DESIGN) NETLIST=$(EQUIV_NETLIST) WORK=$(EQUIV_WORK) \
  RTL_FILES="$(call design_files,$(DESIGN))" LIBERTY="$(filter-out build/%,$(SYNTH_LIBS))" \
  REF_OPTIONS="$(eqcheck_reference_options_$(DESIGN))" THREADS=$(VERIFY_THREADS) BUDGET=$(EQCHECK_BUDGET) \
  tools/eqcheck/check.sh

equivalence:
	@scripts/run_check.sh $(EQUIV_WORK).log $$(($(EQCHECK_BUDGET) + 300)) $(eqcheck_command)

# Equivalence of a netlist with supply pins, SUPPLY_NETLIST: every instance
# must reach both supplies, which are then taken off for the check
SUPPLY_NETLIST ?= $(HANDOFF)/$(BLOCK).supplies.v
equivalence-supplies:
	@mkdir -p $(EQUIV_WORK)
	@python3 scripts/handoff_strip_supplies.py $(SUPPLY_NETLIST) $(EQUIV_WORK)/stripped.v --top $(DESIGN) \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(EQUIV_WORK)/stripped.v EQUIV_WORK=$(EQUIV_WORK)

# Four-state run of the top's RTL: control outputs known after reset.
# XCHECK_ARGS adds plusargs, +skip_reset for one.
XCHECK_ARGS ?=
xcheck_command = poppy sim +define+FUNCTIONAL -Irtl/common -f $(VERIFY)/xcheck/files.f \
  --top nfb_xcheck_tb --seed 1 --threads $(VERIFY_THREADS) $(XCHECK_ARGS)

xcheck:
	@mkdir -p $(VERIFY)/xcheck
	@printf '%s\n' $(call design_files,nfb_top) $(sram_models) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v \
	  tests/xcheck/nfb_xcheck_tb.sv > $(VERIFY)/xcheck/files.f
	@scripts/run_check.sh $(VERIFY)/xcheck/xcheck.log 600 $(xcheck_command)

# Scan shift through every chain of the final netlist, with the partition's
# final netlist linked in at the top. SCAN_NETLIST names another netlist.
SCAN_NETLIST ?= $(BUILD)/$(DESIGN).v
scan_chains_nfb_slice := --own build/nfb_slice/reports/place/scan_chains.txt
scan_chains_nfb_top = --own $(BUILD)/reports/place/scan_chains.txt \
  --partition build/nfb_slice/reports/place/scan_chains.txt --instances 4
scan_netlists_nfb_slice = $(SCAN_NETLIST)
scan_netlists_nfb_top = $(SCAN_NETLIST) build/nfb_slice/nfb_slice.v
scan_defines_nfb_top := +define+TOP

scan_command = poppy sim -nospecify +define+FUNCTIONAL $(scan_defines_$(DESIGN)) -I$(VERIFY)/scan/$(BLOCK) \
  $(cell_models) $(sram_models) $(scan_netlists_$(DESIGN)) tests/scan/nfb_scan_tb.sv \
  --top nfb_scan_tb --seed 1 --threads $(VERIFY_THREADS)

scan-shift:
	@mkdir -p $(VERIFY)/scan/$(BLOCK)
	@python3 scripts/scan_chains.py $(scan_chains_$(DESIGN)) -o $(VERIFY)/scan/$(BLOCK)/lengths.svh \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@for netlist in $(scan_netlists_$(DESIGN)); do \
	  echo "scan: netlist $$netlist, sha256 $$(sha256sum $$netlist 2>/dev/null | cut -c1-16)"; done
	@scripts/run_check.sh $(VERIFY)/scan/$(BLOCK)/scan.log 900 $(scan_command)

# Directed runs of the top's bench in the simulator, one case a run: the
# cases of STATUS[3] STALL_SEEN and the revision, which sign-off's bench
# check runs together as +test=stall_seen, and the cases that its runs
# reset_clk, starve and drain carry after a reset of their own: a BICM stream
# that stops between frames after the first TI block and before it, and
# rst_n between a read's done and its acknowledge
DIRECTED_RUNS ?= stall_seen_hold stall_seen_clear stall_seen_clear_stall stall_seen_other_access revision \
  stop_after_first stop_before_first reset_read_ack reg_clk_fast reset_mid_read
DIRECTED := $(VERIFY)/directed
top_bench_files = $(call design_files,nfb_top) $(sram_models) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v \
  tb/models/sg13g2_tielo.v tb/nfb_tb_pkg.sv tb/nfb_tb.sv
directed_command = poppy sim +define+FUNCTIONAL -Irtl/common -f $(DIRECTED)/files.f \
  --top nfb_tb --seed 1 --threads $(VERIFY_THREADS) +test=$(1)

# STALL_SEEN with a stall in exactly the clear's clk cycle, on a bench of its
# own. The RTL run finds that cycle from the register file's clear term and
# prints it as CLEAR CYCLE; a netlist run takes it as +clear_cycle.
STALL_CYCLE_TB := tests/directed/nfb_stall_cycle_tb.sv
stall_cycle_models = $(sram_models) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v
stall_cycle_rtl_command = poppy sim +define+FUNCTIONAL +define+RTL_PROBE -Irtl/common -f $(1) \
  --top nfb_stall_cycle_tb --seed 1 --threads $(VERIFY_THREADS)
stall_cycle_list = printf '%s\n' $(1) $(stall_cycle_models) $(STALL_CYCLE_TB) > $(2)

# Memory tests of every controller on SRAMs with planted faults, through the
# register port alone. The SRAM core of the kit's macro models is replaced by
# the run's own, which plants each fault in the macro instance that its
# pattern names; the bench compares every result with the model's table.
MBIST_FAULT_TB := tests/directed/nfb_mbist_fault_tb.sv
MBIST_FAULT_CORE := tests/directed/nfb_sram_fault_core.sv
MBIST_FAULT_SECONDS ?= 600
mbist_fault_macros = $(filter-out %_core_behavioral_bm_bist.v,$(sram_models))
mbist_fault_models = $(mbist_fault_macros) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v
mbist_fault_prepare = { mkdir -p $(2) && python3 tests/directed/mbist_faults.py --check \
  && python3 tests/directed/mbist_faults.py --plusargs > $(2)/plusargs.f \
  && printf '%s\n' $(MBIST_FAULT_CORE) $(1) $(mbist_fault_models) $(MBIST_FAULT_TB) > $(2)/files.f; }
mbist_fault_rtl_command = poppy sim +define+FUNCTIONAL -Irtl/common -f $(1)/files.f -f $(1)/plusargs.f \
  --top nfb_mbist_fault_tb --seed 1 --threads $(VERIFY_THREADS)

.PHONY: directed
directed:
	@mkdir -p $(DIRECTED)
	@printf '%s\n' $(top_bench_files) > $(DIRECTED)/files.f
	@$(call stall_cycle_list,$(call design_files,nfb_top),$(DIRECTED)/stall_cycle.f)
	@passed=0; failed=0; for run in $(DIRECTED_RUNS); do \
	  if timeout 300 $(call directed_command,$$run) > $(DIRECTED)/$$run.log 2>&1 && grep -q '^BENCH PASS' $(DIRECTED)/$$run.log; then \
	    passed=$$((passed + 1)); echo "pass  $$run"; else \
	    failed=$$((failed + 1)); echo "FAIL  $$run: $$(grep -m1 -E 'BENCH FAIL|MISS|Error' $(DIRECTED)/$$run.log)"; fi; \
	done; \
	if timeout 300 $(call stall_cycle_rtl_command,$(DIRECTED)/stall_cycle.f) > $(DIRECTED)/stall_cycle.log 2>&1 \
	  && grep -q '^STALL CYCLE PASS' $(DIRECTED)/stall_cycle.log; then \
	  passed=$$((passed + 1)); echo "pass  stall_cycle: $$(grep -m1 '^stall windows run' $(DIRECTED)/stall_cycle.log)"; else \
	  failed=$$((failed + 1)); echo "FAIL  stall_cycle: $$(grep -m1 -E 'STALL CYCLE FAIL|MISS|rror' $(DIRECTED)/stall_cycle.log)"; fi; \
	if $(call mbist_fault_prepare,$(call design_files,nfb_top),$(DIRECTED)/mbist_fault) > $(DIRECTED)/mbist_fault.log 2>&1 \
	  && timeout $(MBIST_FAULT_SECONDS) $(call mbist_fault_rtl_command,$(DIRECTED)/mbist_fault) >> $(DIRECTED)/mbist_fault.log 2>&1 \
	  && grep -q '^MBIST FAULT PASS' $(DIRECTED)/mbist_fault.log; then \
	  passed=$$((passed + 1)); echo "pass  mbist_fault: $$(grep -m1 '^MBIST FAULT PASS' $(DIRECTED)/mbist_fault.log)"; else \
	  failed=$$((failed + 1)); echo "FAIL  mbist_fault: $$(grep -m1 -E 'MBIST FAULT FAIL|MISS|SRAM RULE|rror|differs' $(DIRECTED)/mbist_fault.log)"; fi; \
	echo "directed runs in $(DIRECTED)"; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The stream-stop and reset-acknowledge runs on release 1.7.1's RTL, which
# has both defects that they were written for, alone and as the sign-off runs
# that carry them after a reset: each must end in BENCH FAIL
DEFECT_RUNS := stop_after_first stop_before_first reset_read_ack reset_clk starve drain
DEFECT_COMMIT := 461f705
DEFECTS := $(VERIFY)/directed-defects
defect_command = poppy sim +define+FUNCTIONAL -I$(DEFECTS)/rtl/common -f $(DEFECTS)/files.f \
  --top nfb_tb --seed 1 --threads $(VERIFY_THREADS) +test=$(1)

.PHONY: directed-defects
directed-defects:
	@rm -rf $(DEFECTS) && mkdir -p $(DEFECTS)/rtl
	@git archive $(DEFECT_COMMIT) rtl | tar -x -C $(DEFECTS)/rtl --strip-components=1
	@printf '%s\n' $(patsubst rtl/%,$(DEFECTS)/rtl/%,$(top_bench_files)) > $(DEFECTS)/files.f
	@echo "directed-defects: the bench on the RTL of $(DEFECT_COMMIT), each run must fail"
	@passed=0; failed=0; for run in $(DEFECT_RUNS); do \
	  timeout 300 $(call defect_command,$$run) > $(DEFECTS)/$$run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(DEFECTS)/$$run.log && ! grep -q '^BENCH PASS' $(DEFECTS)/$$run.log; then \
	    passed=$$((passed + 1)); echo "pass  $$run failed as planned: $$(grep -m1 '^BENCH FAIL' $(DEFECTS)/$$run.log | cut -c1-160)"; else \
	    failed=$$((failed + 1)); echo "FAIL  $$run did not end in BENCH FAIL: $$(tail -1 $(DEFECTS)/$$run.log | cut -c1-160)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Survivors of sign-off's mutant draws, each with the case written to catch
# it (tests/directed/mutants): the case must pass on the RTL and end in
# BENCH FAIL on a copy with the mutant, changed at the source in every
# instance of its module
MUTANTS := $(VERIFY)/directed-mutants
MUTANT_TABLES := $(sort $(wildcard tests/directed/mutants/*.txt))
mutant_command = poppy sim +define+FUNCTIONAL -I$(1)/common -f $(2) --top nfb_tb --seed 1 --threads $(VERIFY_THREADS) +test=$(3)

.PHONY: directed-mutants
directed-mutants:
	@rm -rf $(MUTANTS) && mkdir -p $(MUTANTS)
	@[ -n "$(MUTANT_TABLES)" ] || { echo "directed-mutants: no table in tests/directed/mutants"; echo "0 passed, 1 failed"; exit 1; }
	@printf '%s\n' $(top_bench_files) > $(MUTANTS)/files.f
	@passed=0; failed=0; for table in $(MUTANT_TABLES); do \
	  id=$$(basename $$table .txt); dir=$(MUTANTS)/$$id; mkdir -p $$dir; \
	  if ! run=$$(python3 scripts/mutate_rtl.py $$table rtl $$dir/rtl 2> $$dir/mutate.log); then \
	    failed=$$((failed + 1)); echo "FAIL  $$id: $$(tail -1 $$dir/mutate.log)"; continue; fi; \
	  printf '%s\n' $(patsubst rtl/%,$$dir/rtl/%,$(top_bench_files)) > $$dir/files.f; \
	  [ -f $(MUTANTS)/$$run.log ] || timeout 300 $(call mutant_command,rtl,$(MUTANTS)/files.f,$$run) > $(MUTANTS)/$$run.log 2>&1; \
	  if ! grep -q '^BENCH PASS' $(MUTANTS)/$$run.log || grep -q '^BENCH FAIL' $(MUTANTS)/$$run.log; then \
	    failed=$$((failed + 1)); echo "FAIL  $$id: $$run does not pass on the RTL: $$(tail -1 $(MUTANTS)/$$run.log | cut -c1-160)"; continue; fi; \
	  timeout 300 $(call mutant_command,$$dir/rtl,$$dir/files.f,$$run) > $$dir/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$dir/run.log && ! grep -q '^BENCH PASS' $$dir/run.log; then \
	    passed=$$((passed + 1)); echo "pass  $$id caught by $$run: $$(grep -m1 '^BENCH FAIL' $$dir/run.log | cut -c1-160)"; else \
	    failed=$$((failed + 1)); echo "FAIL  $$id survives $$run: $$(tail -1 $$dir/run.log | cut -c1-160)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The stall-cycle run on the final netlist of a top, BLOCK=nfb_top or
# nfb_top_nw, with the partition's final netlist linked in. An RTL run first
# gives the clear cycle.
STALL_NETLIST := $(VERIFY)/directed/netlist/$(BLOCK)
STALL_NETLIST_SECONDS ?= 600
stall_cycle_netlists = $(BUILD)/$(DESIGN).v build/nfb_slice/nfb_slice.v
stall_cycle_netlist_command = poppy sim -nospecify +define+FUNCTIONAL $(cell_models) $(sram_models) \
  $(stall_cycle_netlists) $(STALL_CYCLE_TB) --top nfb_stall_cycle_tb --seed 1 --threads $(VERIFY_THREADS) +clear_cycle=$(1)

.PHONY: directed-netlist
directed-netlist:
	@[ "$(DESIGN)" = nfb_top ] || { echo "directed-netlist: BLOCK=$(BLOCK) is not a layout of nfb_top"; echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(STALL_NETLIST)
	@for netlist in $(stall_cycle_netlists); do \
	  [ -s $$netlist ] || { echo "directed-netlist: FAIL, no netlist $$netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	  echo "directed-netlist: netlist $$netlist, sha256 $$(sha256sum $$netlist | cut -c1-16)"; done
	@$(call stall_cycle_list,$(call design_files,nfb_top),$(STALL_NETLIST)/rtl.f)
	@echo "directed-netlist: RTL run for the clear cycle, log in $(STALL_NETLIST)/rtl.log"
	@scripts/run_check.sh $(STALL_NETLIST)/rtl.log 300 $(call stall_cycle_rtl_command,$(STALL_NETLIST)/rtl.f) > /dev/null \
	  || { tail -n 4 $(STALL_NETLIST)/rtl.log; echo "directed-netlist: FAIL, the RTL run failed"; echo "0 passed, 1 failed"; exit 1; }
	@cycle=$$(sed -n 's/^CLEAR CYCLE //p' $(STALL_NETLIST)/rtl.log); \
	[ -n "$$cycle" ] || { echo "directed-netlist: FAIL, no clear cycle from the RTL run"; echo "0 passed, 1 failed"; exit 1; }; \
	echo "directed-netlist: clear cycle $$cycle, netlist run of $(BLOCK), log in $(STALL_NETLIST)/netlist.log"; \
	start=$$(date +%s); \
	scripts/run_check.sh $(STALL_NETLIST)/netlist.log $(STALL_NETLIST_SECONDS) $(call stall_cycle_netlist_command,$$cycle) \
	  && status=0 || status=$$?; \
	echo "directed-netlist: $(BLOCK) $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(($$(date +%s) - start)) s"; \
	exit $$status

# The memory tests with planted faults on the final netlist of a top,
# BLOCK=nfb_top or nfb_top_nw, with the partition's final netlist linked in.
# Each netlist must hold its memory-test controller.
MBIST_NETLIST := $(VERIFY)/directed/mbist-netlist/$(BLOCK)
MBIST_NETLIST_SECONDS ?= 900
mbist_fault_netlist_command = poppy sim -nospecify +define+FUNCTIONAL $(MBIST_FAULT_CORE) $(cell_models) \
  $(mbist_fault_macros) $(stall_cycle_netlists) $(MBIST_FAULT_TB) -f $(MBIST_NETLIST)/plusargs.f \
  --top nfb_mbist_fault_tb --seed 1 --threads $(VERIFY_THREADS)

.PHONY: directed-mbist-netlist
directed-mbist-netlist:
	@[ "$(DESIGN)" = nfb_top ] || { echo "directed-mbist-netlist: BLOCK=$(BLOCK) is not a layout of nfb_top"; echo "0 passed, 1 failed"; exit 1; }
	@for netlist in $(stall_cycle_netlists); do \
	  [ -s $$netlist ] || { echo "directed-mbist-netlist: FAIL, no netlist $$netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	  grep -q 'u_mbist\.' $$netlist || { echo "directed-mbist-netlist: FAIL, $$netlist holds no memory-test controller (u_mbist)"; \
	    echo "0 passed, 1 failed"; exit 1; }; \
	  echo "directed-mbist-netlist: netlist $$netlist, sha256 $$(sha256sum $$netlist | cut -c1-16)"; done
	@$(call mbist_fault_prepare,,$(MBIST_NETLIST)) || { echo "directed-mbist-netlist: FAIL, no plusargs from the table"; echo "0 passed, 1 failed"; exit 1; }
	@echo "directed-mbist-netlist: netlist run of $(BLOCK), log in $(MBIST_NETLIST)/netlist.log"
	@start=$$(date +%s); \
	scripts/run_check.sh $(MBIST_NETLIST)/netlist.log $(MBIST_NETLIST_SECONDS) $(mbist_fault_netlist_command) \
	  && grep -q '^MBIST FAULT PASS' $(MBIST_NETLIST)/netlist.log && status=0 || status=1; \
	echo "directed-mbist-netlist: $(BLOCK) $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(($$(date +%s) - start)) s"; \
	[ $$status -eq 0 ] || echo "0 passed, 1 failed"; exit $$status

# The memory tests with planted faults on a copy of the RTL in which the
# controller's read compare never finds a mismatch: it passes only if the run
# fails there, with every planted fault unreported
MBIST_FAULT_CUT := $(VERIFY)/directed/mbist-fault
mbist_fault_rtl := $(MBIST_FAULT_CUT)/rtl

.PHONY: directed-mbist-fault
directed-mbist-fault:
	@rm -rf $(mbist_fault_rtl) && mkdir -p $(MBIST_FAULT_CUT)
	@cp -r rtl $(mbist_fault_rtl)
	@sed -i 's/^\( *assign mismatch\[m\] = \).*;$$/\10;/' $(mbist_fault_rtl)/common/nfb_mbist.sv
	@[ $$(diff rtl/common/nfb_mbist.sv $(mbist_fault_rtl)/common/nfb_mbist.sv | grep -c '^>') -eq 1 ] \
	  || { echo "mbist fault: the compare was not cut in exactly one line"; echo "0 passed, 1 failed"; exit 1; }
	@{ diff rtl/common/nfb_mbist.sv $(mbist_fault_rtl)/common/nfb_mbist.sv || true; } | sed 's/^/  /'
	@$(call mbist_fault_prepare,$(patsubst rtl/%,$(mbist_fault_rtl)/%,$(call design_files,nfb_top)),$(MBIST_FAULT_CUT)) \
	  > $(MBIST_FAULT_CUT)/run.log 2>&1 || { cat $(MBIST_FAULT_CUT)/run.log; echo "0 passed, 1 failed"; exit 1; }
	@timeout $(MBIST_FAULT_SECONDS) $(call mbist_fault_rtl_command,$(MBIST_FAULT_CUT)) >> $(MBIST_FAULT_CUT)/run.log 2>&1 \
	  && status=0 || status=$$?; \
	  { grep -E 'MISS|MBIST FAULT' $(MBIST_FAULT_CUT)/run.log || true; } | sed 's/^/  /'; \
	  planned=$$(awk '$$1 == "expect" && $$4 != "0x0002"' tests/directed/mbist_faults.txt | wc -l); \
	  unreported=$$(grep -c 'MISS round [0-9]*, [a-z0-9 ]*: STATUS 0x0002, FAIL 0x0000, CYCLES 11268; ' $(MBIST_FAULT_CUT)/run.log || true); \
	  others=$$(grep 'MISS' $(MBIST_FAULT_CUT)/run.log | grep -vc 'STATUS 0x0002, FAIL 0x0000, CYCLES 11268; ' || true); \
	  if [ $$status -ne 124 ] && grep -q '^MBIST FAULT FAIL: ' $(MBIST_FAULT_CUT)/run.log \
	     && [ $$unreported -gt 0 ] && [ $$unreported -eq $$planned ] && [ $$others -eq 0 ]; then \
	    echo "mbist fault: seen to fail, all $$unreported planned failures unreported"; echo "1 passed, 0 failed"; \
	  else echo "mbist fault: the run did not fail as planned ($$unreported of $$planned unreported, $$others other misses)"; \
	    echo "0 passed, 1 failed"; exit 1; fi

# The stall-cycle run on a copy of the RTL in which the clear wins over a
# stall in its own cycle: it passes only if the run fails there, and only in
# the windows that end in the clear cycle
STALL_FAULT := $(VERIFY)/directed/stall-fault
stall_fault_rtl := $(STALL_FAULT)/rtl

.PHONY: directed-stall-fault
directed-stall-fault:
	@rm -rf $(stall_fault_rtl) && mkdir -p $(STALL_FAULT)
	@cp -r rtl $(stall_fault_rtl)
	@sed -i 's/stall_seen <= out_stall || (stall_seen && !(\(.*\)));/stall_seen <= (out_stall || stall_seen) \&\& !(\1);/' \
	  $(stall_fault_rtl)/top/nfb_top_regs.sv
	@! diff -q rtl/top/nfb_top_regs.sv $(stall_fault_rtl)/top/nfb_top_regs.sv > /dev/null \
	  || { echo "stall fault: the flag's next state was not changed"; echo "0 passed, 1 failed"; exit 1; }
	@{ diff rtl/top/nfb_top_regs.sv $(stall_fault_rtl)/top/nfb_top_regs.sv || true; } | sed 's/^/  /'
	@$(call stall_cycle_list,$(patsubst rtl/%,$(stall_fault_rtl)/%,$(call design_files,nfb_top)),$(STALL_FAULT)/files.f)
	@timeout 300 $(call stall_cycle_rtl_command,$(STALL_FAULT)/files.f) > $(STALL_FAULT)/run.log 2>&1 && status=0 || status=$$?; \
	  { grep -E 'MISS|STALL CYCLE|^CLEAR CYCLE' $(STALL_FAULT)/run.log || true; } | sed 's/^/  /'; \
	  misses=$$(grep -c 'MISS' $(STALL_FAULT)/run.log || true); \
	  others=$$(grep 'MISS' $(STALL_FAULT)/run.log | grep -vc 'to 0): STALL_SEEN reads 0 after the clear, expected 1' || true); \
	  if [ $$status -ne 124 ] && grep -q '^STALL CYCLE FAIL: [0-9]* of' $(STALL_FAULT)/run.log \
	     && [ $$misses -gt 0 ] && [ $$others -eq 0 ]; then \
	    echo "stall fault: seen to fail in $$misses windows, each ending in the clear cycle"; echo "1 passed, 0 failed"; \
	  else echo "stall fault: the run did not fail as planned ($$misses misses, $$others elsewhere)"; echo "0 passed, 1 failed"; exit 1; fi

# SRAM accesses of a bench run, one row a macro, for the power breakdown: the
# workload from the reset release, or the run SRAM_COUNT_RUN in the window of
# SRAM_COUNT_WINDOW, a start and an end in ns or the names of figures that the
# run prints, as sign-off windows its power. The memory test is counted by
#   make sram-counts SRAM_COUNT_RUN=reset_reg SRAM_COUNT_WINDOW="mbist_start_ns mbist_end_ns" PERIOD=6.667
# A window by figures takes two runs: the first finds the times, and the
# second must print the same ones. The monitor binds to both SRAM wrappers and
# to the bench, so the bench runs unchanged.
POWER := $(VERIFY)/power
SRAM_COUNT_RUN ?= workload
SRAM_COUNT_WINDOW ?=
SRAM_COUNTS := $(POWER)/sram_counts$(if $(SRAM_COUNT_WINDOW)$(filter-out workload,$(SRAM_COUNT_RUN)),_$(SRAM_COUNT_RUN)).tsv
SRAM_COUNT_LOG := $(POWER)/$(SRAM_COUNT_RUN)$(if $(SRAM_COUNT_WINDOW),_window).log
SRAM_TIMES_LOG := $(POWER)/$(SRAM_COUNT_RUN)_times.log
SRAM_MONITOR ?= tests/power/nfb_sram_count.sv
sram_counts_command = poppy sim +define+FUNCTIONAL -Irtl/common -f $(POWER)/files.f \
  --top nfb_tb --seed 1 --threads $(VERIFY_THREADS) +test=$(SRAM_COUNT_RUN) +seed=1 \
  $(if $(PERIOD),+period_ns=$(PERIOD)) +sram_counts=$(1)

# Time of a window's end: a number as it stands, a figure from the run's log
sram_time = time_of() { case $$1 in [0-9]*) echo $$1;; *) sed -n "s/^FIGURE $$1 \([0-9][0-9.]*\)$$/\1/p" $$2;; esac; }

.PHONY: sram-counts
sram-counts:
	@mkdir -p $(POWER)
	@rm -f $(SRAM_COUNTS)
	@printf '%s\n' $(top_bench_files) $(SRAM_MONITOR) > $(POWER)/files.f
	@[ -z "$(SRAM_COUNT_WINDOW)" ] || [ $(words $(SRAM_COUNT_WINDOW)) -eq 2 ] \
	  || { echo "sram-counts: FAIL, SRAM_COUNT_WINDOW must give two ends, the start and the end"; exit 1; }
	@$(sram_time); start=$$(date +%s); window=""; first=$(word 1,$(SRAM_COUNT_WINDOW)); last=$(word 2,$(SRAM_COUNT_WINDOW)); \
	if [ -n "$(SRAM_COUNT_WINDOW)" ]; then \
	  if [ "$$(time_of $$first /dev/null)$$(time_of $$last /dev/null)" != "$$first$$last" ]; then \
	    echo "sram-counts: $(SRAM_COUNT_RUN) run for the times of $(SRAM_COUNT_WINDOW), log in $(SRAM_TIMES_LOG)"; \
	    if ! timeout 900 $(call sram_counts_command,$(POWER)/times.tsv) > $(SRAM_TIMES_LOG) 2>&1; then \
	      echo "sram-counts: FAIL, the run for the window's times exited non-zero"; exit 1; fi; \
	    grep -q '^BENCH PASS' $(SRAM_TIMES_LOG) || { echo "sram-counts: FAIL, the bench did not pass in the run for the times"; exit 1; }; \
	  fi; \
	  from=$$(time_of $$first $(SRAM_TIMES_LOG)); to=$$(time_of $$last $(SRAM_TIMES_LOG)); \
	  [ $$(echo $$from | wc -w) -eq 1 ] && [ $$(echo $$to | wc -w) -eq 1 ] \
	    || { echo "sram-counts: FAIL, the run printed no single time for $$first and $$last"; exit 1; }; \
	  awk -v from=$$from -v to=$$to 'BEGIN { exit !(to > from) }' \
	    || { echo "sram-counts: FAIL, the window ends at $$to ns, before its start at $$from ns"; exit 1; }; \
	  window="+sram_count_from_ns=$$from +sram_count_to_ns=$$to"; \
	  echo "sram-counts: window $$from to $$to ns"; \
	fi; \
	echo "sram-counts: $(SRAM_COUNT_RUN) run, seed 1, $(VERIFY_THREADS) threads, log in $(SRAM_COUNT_LOG)"; \
	if ! timeout 900 $(call sram_counts_command,$(SRAM_COUNTS)) $$window 2>&1 | tee $(SRAM_COUNT_LOG); then \
	  echo "sram-counts: FAIL, the run exited non-zero"; exit 1; fi; \
	grep -q '^BENCH PASS' $(SRAM_COUNT_LOG) || { echo "sram-counts: FAIL, the bench did not pass"; exit 1; }; \
	! grep 'target of this bind does not exist' $(SRAM_COUNT_LOG) || { echo "sram-counts: FAIL, a bind found no module"; exit 1; }; \
	if [ -n "$$window" ] && [ "$$(time_of $$first $(SRAM_COUNT_LOG)) $$(time_of $$last $(SRAM_COUNT_LOG))" != "$$from $$to" ]; then \
	  echo "sram-counts: FAIL, the counted run printed another window than the first run"; exit 1; fi; \
	[ -s $(SRAM_COUNTS) ] || { echo "sram-counts: FAIL, no table written"; exit 1; }; \
	awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	  { rows++; kinds[$$2]++; cycles = $$3; port = $$column["bist_enabled"]; \
	    if (rows == 1 || port < fewest) fewest = port; if (port > most) most = port } \
	  END { if (rows == 0) { print "sram-counts: FAIL, the monitor found no SRAM instance"; exit 1 } \
	        if (!("512x32" in kinds) || !("512x64" in kinds)) { print "sram-counts: FAIL, one SRAM kind has no instance"; exit 1 } \
	        if (cycles == 0) { print "sram-counts: FAIL, no cycle counted"; exit 1 } \
	        printf "sram-counts: %d instances (%d 512x32, %d 512x64) over %d cycles\n", \
	          rows, kinds["512x32"], kinds["512x64"], cycles; \
	        printf "sram-counts: BIST port accesses per cycle from %.4f to %.4f over the instances\n", \
	          fewest / cycles, most / cycles }' $(SRAM_COUNTS); \
	echo "sram-counts: table in $(SRAM_COUNTS), $$(($$(date +%s) - start)) s"

# Port traces of the RTL against release 1.6.1's RTL, every run of 1.6.1's
# top bench and partition bench, both versions on 1.6.1's benches and models.
# The current RTL runs on a copy whose ID constants expect this release's IDs,
# and a trace sample that differs only in an ID column passes when each side
# reads its own version's ID there. PORT_COMPARE_RTL points the current RTL
# elsewhere, and PORT_COMPARE_KEEP=1 keeps the traces of passing runs.
PORT_COMPARE := $(VERIFY)/port-compare
PORT_COMPARE_RTL ?= rtl
PORT_COMPARE_KEEP ?=
port_commit := 5e4d3bf
port_release := 1.6.1
port_rtl_current := $(PORT_COMPARE_RTL)
port_rtl_1.6.1 := $(PORT_COMPARE)/rtl-1.6.1
port_tb_current := $(PORT_COMPARE)/tb-current
port_tb_1.6.1 := $(PORT_COMPARE)/tb-1.6.1
port_release_files = $(shell git show $(port_commit):designs/$(1).json | \
  python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")
port_design_current = $(patsubst rtl/%,$(PORT_COMPARE_RTL)/%,$(call design_files,$(1)))
port_design_1.6.1 = $(patsubst rtl/%,$(port_rtl_1.6.1)/%,$(call port_release_files,$(1)))

# IDs of 1.6.1 and of this release: the top's ID reads on reg_rdata, the
# partition's on cfg_rdata and, through the top, on reg_rdata
port_id_top := 4E464202 4E464203
port_id_slice := 5C01 5C02
port_id_pairs := out:reg_rdata=$(word 1,$(port_id_top)):$(word 2,$(port_id_top)) \
  out:reg_rdata=0000$(word 1,$(port_id_slice)):0000$(word 2,$(port_id_slice)) \
  out:cfg_rdata=$(word 1,$(port_id_slice)):$(word 2,$(port_id_slice))

# Set the bench copy's ID constants, each file with the number of lines it must change
port_id_edits := nfb_tb.sv:3 nfb_slice_tb.sv:2
port_id_sed := -e "s/32'h$(word 1,$(port_id_top));/32'h$(word 2,$(port_id_top));/I" \
  -e "s/'h$(word 1,$(port_id_slice))\b/'h$(word 2,$(port_id_slice))/I"

# Benches: the top's runs from 1.6.1's design, the partition's from its extra bench
bench_field = $(shell git show $(port_commit):designs/nfb_top.json | \
  python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['bench']['$(1)']))")
extra_bench_field = $(shell git show $(port_commit):signoff/nfb_slice.common.toml | python3 -c "import sys, tomllib; \
  bench = tomllib.loads(sys.stdin.read())['extra_bench'][0]['$(1)']; \
  print(bench if isinstance(bench, str) else ' '.join(bench))")
port_design_top := nfb_top
port_design_slice := nfb_slice
port_bench_top := nfb_tb
# Read the partition's bench name once, on first use
port_bench_slice = $(eval port_bench_slice := $(call extra_bench_field,top))$(port_bench_slice)
port_bench_files_top = $(call bench_field,files)
port_bench_files_slice = $(call extra_bench_field,files)
# reset_clk holds a read through rst_n, whose acknowledge now leaves reset
# through the answer's own synchronizer in reg_clk, up to two reg_clk cycles
# later than in 1.6.1, so every later sample of that run moves; the bench
# checks that read itself
port_skipped_top := +test=reset_clk
port_runs_top = $(filter-out $(port_skipped_top),$(call bench_field,plusargs))
port_runs_slice = $(call extra_bench_field,plusargs)
port_defines_top := +define+PORT_TRACE_TOP
port_scopes_top := nfb_tb.dut,nfb_tb.dut.u_slice0,nfb_tb.dut.u_slice1,nfb_tb.dut.u_slice2,nfb_tb.dut.u_slice3
port_scopes_slice = $(port_bench_slice).dut
port_models = $(sram_models) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v
# Bench files of a version, $(1) bench, $(2) version
port_bench_list = $(patsubst tb/%,$(port_tb_$(2))/%,$(port_models) $(port_bench_files_$(1)))

# One simulation: $(1) bench, $(2) version, $(3) plusarg
port_folder = $(PORT_COMPARE)/$(2)/$(1)-$(lastword $(subst =, ,$(3)))
port_compare_command = poppy sim +define+FUNCTIONAL $(port_defines_$(1)) -I$(port_rtl_$(2))/common \
  -f $(PORT_COMPARE)/$(2)/$(1).f --top $(port_bench_$(1)) --seed 1 --threads 1 --build-threads 1 \
  $(3) +seed=1 +port_trace=$(port_folder)
port_job = printf '%s\t%s\t%s\t%s\t%s\t%s\n' $(1)/$(lastword $(subst =, ,$(3))) $(2) $(port_scopes_$(1)) \
  $(port_folder) $(port_folder).log "$(port_compare_command)";

.PHONY: port-compare port-compare-fault
port-compare:
	@rm -rf $(port_rtl_1.6.1) $(port_tb_1.6.1) $(port_tb_current) $(PORT_COMPARE)/current $(PORT_COMPARE)/1.6.1
	@mkdir -p $(port_rtl_1.6.1) $(port_tb_1.6.1) $(PORT_COMPARE)/current $(PORT_COMPARE)/1.6.1
	@git archive $(port_commit) rtl | tar -x -C $(port_rtl_1.6.1) --strip-components=1
	@git archive $(port_commit) tb | tar -x -C $(port_tb_1.6.1) --strip-components=1
	@cp -r $(port_tb_1.6.1) $(port_tb_current)
	@for edit in $(port_id_edits); do \
	  file=$${edit%:*}; lines=$${edit#*:}; \
	  sed -i $(port_id_sed) $(port_tb_current)/$$file; \
	  changed=$$({ diff $(port_tb_1.6.1)/$$file $(port_tb_current)/$$file || true; } | grep -c '^>' || true); \
	  left=$$(grep -ciE "'h($(word 1,$(port_id_top))|$(word 1,$(port_id_slice)))\b" $(port_tb_current)/$$file || true); \
	  if [ $$changed -ne $$lines ] || [ $$left -ne 0 ]; then \
	    echo "port-compare: FAIL, $$file: $$changed ID lines set, expected $$lines, $$left of 1.6.1's IDs left"; \
	    echo "0 passed, 1 failed"; exit 1; fi; \
	  echo "port-compare: $$file of the current side's bench, $$lines ID lines set to 0x$(word 2,$(port_id_top)) and 0x$(word 2,$(port_id_slice))"; \
	done
	@echo "port-compare: RTL in $(PORT_COMPARE_RTL) against release $(port_release) ($(port_commit)) in $(port_rtl_1.6.1)"
	@echo "port-compare: runs, benches and models of release $(port_release), each version's own file list"
	@echo "port-compare: not compared: $(foreach run,$(port_skipped_top),top/$(lastword $(subst =, ,$(run)))), whose read held through rst_n is acknowledged later since release 1.8"
	@$(foreach version,current 1.6.1,$(foreach bench,top slice, \
	  printf '%s\n' $(call port_design_$(version),$(port_design_$(bench))) $(call port_bench_list,$(bench),$(version)) \
	    tests/power/nfb_port_trace.sv > $(PORT_COMPARE)/$(version)/$(bench).f;))
	@{ $(foreach bench,top slice,$(foreach run,$(port_runs_$(bench)), \
	  $(foreach version,1.6.1 current,$(call port_job,$(bench),$(version),$(run))))) } > $(PORT_COMPARE)/jobs.tsv
	@scripts/run_check.sh $(PORT_COMPARE)/port-compare.log 1800 python3 scripts/port_compare.py $(PORT_COMPARE)/jobs.tsv \
	  --parallel $(VERIFY_THREADS) $(if $(PORT_COMPARE_KEEP),--keep) $(addprefix --id-pair ,$(port_id_pairs))

# The comparison on a copy of the RTL whose skid at the BICM pins holds
# bicm_ready one cycle longer when its spare fills: it passes only if the
# comparison fails, and each failing run is a top run whose first difference
# is bicm_ready at the top's ports
PORT_COMPARE_FAULT := $(PORT_COMPARE)/fault
port_fault_rtl := $(PORT_COMPARE_FAULT)/rtl
port_fault_difference := ^FAIL  top/[a-z0-9_]+: .*nfb_tb\.dut: clk cycle [0-9]+, reg_clk cycle [0-9]+, [a-z_]+ edge at [0-9.]+ ns: out:bicm_ready

port-compare-fault:
	@rm -rf $(PORT_COMPARE_FAULT) && mkdir -p $(PORT_COMPARE_FAULT)
	@cp -r rtl $(port_fault_rtl)
	@sed -i 's/^\( *in_ready <= \)!spare_next && !hold;$$/\1(!spare_next || in_ready \&\& !spare_valid) \&\& !hold;/' \
	  $(port_fault_rtl)/top/nfb_bicm_skid.sv
	@[ $$(diff rtl/top/nfb_bicm_skid.sv $(port_fault_rtl)/top/nfb_bicm_skid.sv | grep -c '^>') -eq 1 ] \
	  || { echo "port fault: the ready register was not changed in exactly one line"; echo "0 passed, 1 failed"; exit 1; }
	@{ diff rtl/top/nfb_bicm_skid.sv $(port_fault_rtl)/top/nfb_bicm_skid.sv || true; } | sed 's/^/  /'
	@echo "port fault: the comparison on $(port_fault_rtl), log in $(PORT_COMPARE_FAULT)/run.log"
	@$(MAKE) --no-print-directory port-compare PORT_COMPARE=$(PORT_COMPARE_FAULT) PORT_COMPARE_RTL=$(port_fault_rtl) \
	  > $(PORT_COMPARE_FAULT)/run.log 2>&1 && status=0 || status=$$?; \
	  { grep -E '^(pass|FAIL)  ' $(PORT_COMPARE_FAULT)/run.log || true; } \
	    | sed -E 's/^(FAIL  [a-z]+\/[a-z0-9_]+: ).*((nfb_tb|nfb_slice_tb)\.dut[.a-z0-9_]*: .*)$$/\1\2/; s/^/  /'; \
	  runs=$$(grep -cE '^(pass|FAIL)  ' $(PORT_COMPARE_FAULT)/run.log || true); \
	  failing=$$(grep -c '^FAIL  ' $(PORT_COMPARE_FAULT)/run.log || true); \
	  found=$$(grep -cE '$(port_fault_difference) ' $(PORT_COMPARE_FAULT)/run.log || true); \
	  if [ $$status -ne 0 ] && [ $$runs -gt 0 ] && [ $$failing -gt 0 ] && [ $$found -eq $$failing ]; then \
	    echo "port fault: seen to fail in $$failing of $$runs runs, each first at bicm_ready of the top"; echo "1 passed, 0 failed"; \
	  else echo "port fault: the comparison did not fail as planned ($$failing of $$runs runs failed, $$found first at bicm_ready)"; \
	    echo "0 passed, 1 failed"; exit 1; fi

# Register enables: every unit whose RTL changed since release 1.2, against
# 1.2's RTL from a reset, data outputs compared only with their valids.
# ENABLE_RTL points the current RTL elsewhere, ENABLE_UNITS selects units.
ENABLE_EQ := $(VERIFY)/enable-equivalence
release_commit := d911020
ENABLE_RTL ?= rtl
ENABLE_UNITS ?=
ENABLE_BUDGET ?= 600
enable_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_,512x32_c2_bm_bist_slow_1p08V_125C.lib 512x64_c2_bm_bist_slow_1p08V_125C.lib)
# Release 1.2's RTL for the reference. Its SRAM wrappers tie each macro's
# A_BIST_CLK low, where 1.7's join it to clk; the macro clocks its array from
# A_CLK while A_BIST_EN is 0, which it is in 1.2 and in 1.7's mission mode, so
# the reference's copy joins the pin to clk too and the macros' pins compare.
enable_old_rtl = git archive $(release_commit) rtl | tar -x -C $(1) --strip-components=1 \
  && sed -i "s/^    \.A_BIST_CLK  (1'b0),$$/    .A_BIST_CLK  (clk),/" $(1)/common/nfb_sram_512x32.sv $(1)/common/nfb_sram_512x64.sv \
  && [ $$(grep -c '\.A_BIST_CLK  (clk),' $(1)/common/nfb_sram_512x32.sv $(1)/common/nfb_sram_512x64.sv | grep -c ':1$$') -eq 2 ] \
  || { echo "enable: the reference's A_BIST_CLK was not joined to clk"; echo "0 passed, 1 failed"; exit 1; }; \
  $(call enable_mend,$(1))
# Release 1.8 changed the TI writer and the register port on purpose (RD-1 and
# RD-2). The reference takes each mend onto its copy of 1.2, so that these
# units too differ from it only by their enables. A mend that does not apply
# exactly, or that leaves its file as 1.2 has it, stops the check.
ENABLE_MENDS ?= tests/enable/nfb_ti_write_1.8_mend.patch tests/enable/nfb_reg_port_1.8_mend.patch
enable_mend = for mend in $(ENABLE_MENDS); do \
    [ -s $$mend ] || { echo "enable: no mend $$mend"; echo "0 passed, 1 failed"; exit 1; }; \
    files=$$(sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' $$mend); \
    [ -n "$$files" ] && patch -d $(1) -p2 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - < $$mend \
      || { echo "enable: $$mend does not apply to 1.2's RTL"; echo "0 passed, 1 failed"; exit 1; }; \
    for file in $$files; do \
      ! git show $(release_commit):rtl/$$file | cmp -s - $(1)/$$file \
        || { echo "enable: $$mend leaves $$file as 1.2 has it"; echo "0 passed, 1 failed"; exit 1; }; \
    done; \
    echo "enable: reference mended by $$mend ($$files)"; \
  done
enable_command = env OLD_RTL=$(ENABLE_EQ)/rtl-1.2 NEW_RTL=$(abspath $(3)) WORK=$(ENABLE_EQ)/$(1) \
  LIBERTY="$(enable_liberty)" THREADS=$(VERIFY_THREADS) BUDGET=$(ENABLE_BUDGET) UNITS="$(2)" tools/eqcheck/enable.sh

.PHONY: enable-equivalence enable-equivalence-fault
enable-equivalence:
	@rm -rf $(ENABLE_EQ)/rtl-1.2 && mkdir -p $(ENABLE_EQ)/rtl-1.2
	@$(call enable_old_rtl,$(ENABLE_EQ)/rtl-1.2)
	@scripts/run_check.sh $(ENABLE_EQ)/units.log 3600 $(call enable_command,units,$(ENABLE_UNITS),$(ENABLE_RTL))

# The same check on a copy of the RTL in which the bank map's row register
# misses the second of two words in a row: it passes only if the check fails
# there with a difference
enable_fault_rtl := $(ENABLE_EQ)/rtl-fault
enable-equivalence-fault:
	@rm -rf $(ENABLE_EQ)/rtl-1.2 $(enable_fault_rtl) && mkdir -p $(ENABLE_EQ)/rtl-1.2
	@$(call enable_old_rtl,$(ENABLE_EQ)/rtl-1.2)
	@cp -r rtl $(enable_fault_rtl)
	@sed -i 's/^        out_row <= second_quotient;/        if (!out_valid) out_row <= second_quotient;/' \
	  $(enable_fault_rtl)/slice/nfb_bank_map.sv
	@! diff -q rtl/slice/nfb_bank_map.sv $(enable_fault_rtl)/slice/nfb_bank_map.sv > /dev/null \
	  || { echo "enable fault: the row load was not changed"; echo "0 passed, 1 failed"; exit 1; }
	@{ diff rtl/slice/nfb_bank_map.sv $(enable_fault_rtl)/slice/nfb_bank_map.sv || true; } | sed 's/^/  /'
	@$(call enable_command,fault,nfb_bank_map,$(enable_fault_rtl)) > $(ENABLE_EQ)/fault.log 2>&1 && status=0 || status=$$?; cat $(ENABLE_EQ)/fault.log; \
	  if [ $$status -ne 0 ] && grep -q 'nfb_bank_map: FAIL' $(ENABLE_EQ)/fault.log && \
	     grep -q 'Found difference' $(ENABLE_EQ)/fault/nfb_bank_map/run.log; then \
	    echo "enable fault: seen to fail, $$(grep -m1 -o 'Found difference for PO: [^ ]*' $(ENABLE_EQ)/fault/nfb_bank_map/run.log)"; \
	    echo "1 passed, 0 failed"; \
	  else echo "enable fault: the faulty row load was not found"; echo "0 passed, 1 failed"; exit 1; fi

# The two mended units on a copy of the RTL with a fault in each mend: the TI
# writer leaves the cell at its input out of the cells on the way, and the
# register port answers a stale access. It passes only if both units fail
# there with a difference.
enable_mend_fault_rtl := $(ENABLE_EQ)/rtl-mend-fault
enable_mend_fault_units := nfb_ti_write nfb_reg_port
.PHONY: enable-equivalence-mend-fault
enable-equivalence-mend-fault:
	@rm -rf $(ENABLE_EQ)/rtl-1.2 $(enable_mend_fault_rtl) && mkdir -p $(ENABLE_EQ)/rtl-1.2
	@$(call enable_old_rtl,$(ENABLE_EQ)/rtl-1.2)
	@cp -r rtl $(enable_mend_fault_rtl)
	@sed -i 's/^  assign on_the_way = {11.d0, buffer_count} + {12.d0, in_valid};$$/  assign on_the_way = {11'"'"'d0, buffer_count};/' \
	  $(enable_mend_fault_rtl)/slice/nfb_ti_write.sv
	@sed -i 's/^        done <= request_synced && !stale;$$/        done <= request_synced;/' $(enable_mend_fault_rtl)/top/nfb_reg_port.sv
	@for file in slice/nfb_ti_write.sv top/nfb_reg_port.sv; do \
	  ! diff -q rtl/$$file $(enable_mend_fault_rtl)/$$file > /dev/null \
	    || { echo "enable mend fault: $$file was not changed"; echo "0 passed, 1 failed"; exit 1; }; \
	  { diff rtl/$$file $(enable_mend_fault_rtl)/$$file || true; } | sed 's/^/  /'; \
	done
	@$(call enable_command,mend-fault,$(enable_mend_fault_units),$(enable_mend_fault_rtl)) > $(ENABLE_EQ)/mend-fault.log 2>&1 \
	  && status=0 || status=$$?; cat $(ENABLE_EQ)/mend-fault.log; \
	  passed=0; failed=0; for unit in $(enable_mend_fault_units); do \
	    if [ $$status -ne 0 ] && grep -q "$$unit: FAIL" $(ENABLE_EQ)/mend-fault.log && \
	       grep -q 'Found difference' $(ENABLE_EQ)/mend-fault/$$unit/run.log; then \
	      passed=$$((passed + 1)); \
	      echo "enable mend fault: $$unit seen to fail, $$(grep -m1 -o 'Found difference for PO: [^ ]*' $(ENABLE_EQ)/mend-fault/$$unit/run.log)"; \
	    else failed=$$((failed + 1)); echo "enable mend fault: the fault in $$unit was not found"; fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Register enables of the partition's own logic: the slice's units, the
# readers and the shell that the slice memory's box rests on, then 1.2's
# partition top against the current one with the proved units boxed or
# shared.
# ENABLE_SLICE_RTL points the current RTL elsewhere, ENABLE_SLICE_STEPS
# selects steps.
ENABLE_SLICE := $(VERIFY)/enable-slice
ENABLE_SLICE_RTL ?= rtl
ENABLE_SLICE_STEPS ?=
ENABLE_SLICE_BUDGET ?= 900
enable_slice_units := nfb_bank_ctrl nfb_fi_write nfb_lane_queue nfb_mapper_lane nfb_slice_regs nfb_ti_read nfb_ti_write
enable_slice_command = env OLD_RTL=$(ENABLE_SLICE)/rtl-1.2 NEW_RTL=$(abspath $(3)) WORK=$(ENABLE_SLICE)/$(1) \
  LIBERTY="$(enable_liberty)" THREADS=$(VERIFY_THREADS) BUDGET=$(ENABLE_SLICE_BUDGET) STEPS="$(2)" tools/eqcheck/slice.sh

.PHONY: enable-equivalence-slice enable-equivalence-slice-fault
enable-equivalence-slice:
	@rm -rf $(ENABLE_SLICE)/rtl-1.2 && mkdir -p $(ENABLE_SLICE)/rtl-1.2
	@$(call enable_old_rtl,$(ENABLE_SLICE)/rtl-1.2)
	@echo "enable slice: the units inside the partition, against release 1.2 ($(release_commit))"
	@scripts/run_check.sh $(ENABLE_SLICE)/units.log 1800 env OLD_RTL=$(ENABLE_SLICE)/rtl-1.2 \
	  NEW_RTL=$(abspath $(ENABLE_SLICE_RTL)) WORK=$(ENABLE_SLICE)/units LIBERTY="$(enable_liberty)" \
	  THREADS=$(VERIFY_THREADS) BUDGET=$(ENABLE_BUDGET) UNITS="$(enable_slice_units)" tools/eqcheck/enable.sh
	@echo "enable slice: readers, the slice memory's shell and the partition's own logic"
	@scripts/run_check.sh $(ENABLE_SLICE)/steps.log 3600 \
	  $(call enable_slice_command,steps,$(ENABLE_SLICE_STEPS),$(ENABLE_SLICE_RTL))

# The partition step on a copy of the RTL in which a lane of cell_iq no
# longer loads in the cycle after its last valid sample, so it keeps that
# sample where 1.2 shows zero: it passes only if the step fails there
enable_slice_fault_rtl := $(ENABLE_SLICE)/rtl-fault
enable-equivalence-slice-fault:
	@rm -rf $(ENABLE_SLICE)/rtl-1.2 $(enable_slice_fault_rtl) && mkdir -p $(ENABLE_SLICE)/rtl-1.2
	@$(call enable_old_rtl,$(ENABLE_SLICE)/rtl-1.2)
	@cp -r rtl $(enable_slice_fault_rtl)
	@sed -i 's/if (sample_valid\[l\] || cell_valid\[l\] || settle) begin/if (sample_valid[l] || settle) begin/' \
	  $(enable_slice_fault_rtl)/slice/nfb_slice.sv
	@! diff -q rtl/slice/nfb_slice.sv $(enable_slice_fault_rtl)/slice/nfb_slice.sv > /dev/null \
	  || { echo "enable slice fault: the lane load was not changed"; echo "0 passed, 1 failed"; exit 1; }
	@{ diff rtl/slice/nfb_slice.sv $(enable_slice_fault_rtl)/slice/nfb_slice.sv || true; } | sed 's/^/  /'
	@$(call enable_slice_command,fault,nfb_slice,$(enable_slice_fault_rtl)) > $(ENABLE_SLICE)/fault.log 2>&1 \
	  && status=0 || status=$$?; cat $(ENABLE_SLICE)/fault.log; \
	  if [ $$status -ne 0 ] && grep -q 'step nfb_slice: FAIL' $(ENABLE_SLICE)/fault.log && \
	     grep -q 'Found difference' $(ENABLE_SLICE)/fault/nfb_slice/run.log; then \
	    echo "enable slice fault: seen to fail, $$(grep -m1 -o 'Found difference for PO: [^ ]*' $(ENABLE_SLICE)/fault/nfb_slice/run.log)"; \
	    echo "1 passed, 0 failed"; \
	  else echo "enable slice fault: the faulty lane load was not found"; echo "0 passed, 1 failed"; exit 1; fi
