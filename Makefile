# Nitratine-FB build

BLOCK ?= nfb_slice
THREADS ?= 8
BUILD := build/$(BLOCK)

# A layout of another block's design: the derivative top lays out nfb_top in
# its own outline, from nfb_top's netlist, with the top's stages
DESIGN_nfb_top_nw := nfb_top
DESIGN := $(or $(DESIGN_$(BLOCK)),$(BLOCK))
STAGE ?= place

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place cts grt drt finish abstract timing picture clean

include tools/tools.mk $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# Views for synthesis: the slow corner, the cells as sign-off reads them, macros last
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACROS := $(shell sed -n 's/^set macros {\(.*\)}$$/\1/p' flow/$(DESIGN)/setup.tcl)
# The top's repair reads each partition's budget view at the flow's corners
BUDGET_PARTITIONS := $(shell sed -n 's/^set budget_partitions {\(.*\)}$$/\1/p' flow/$(DESIGN)/setup.tcl)
FLOW_CORNERS := $(shell sed -n 's/^set corners {\(.*\)}$$/\1/p' flow/$(DESIGN)/setup.tcl)
BUDGET_VIEWS := $(foreach partition,$(BUDGET_PARTITIONS),$(FLOW_CORNERS:%=$(BUILD)/budget/$(partition)_%.lib))
macro_slow_lib = $(if $(filter RM_IHPSG13_%,$(1)),$(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib,build/$(1)/abstract/$(1)_slow.lib)
SYNTH_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(call macro_slow_lib,$(macro)))

# Synthesis leaves scan flops to layout, delay cells to hold repair, and
# physical cells and latches out. It gates register banks with the clock gate
# without a test enable, which layout swaps for its scan twin as it does the
# flops; the gate with a test enable stays for the RTL's own instances.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* \
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# Sources and constraints of each block; the top takes the partition as a
# hardened block from its abstract views
RTL_COMMON := rtl/common/nfb_pkg.sv $(filter-out rtl/common/nfb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_nfb_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
# The top takes the partition from its abstract, and shares its mapper
RTL_nfb_top := $(RTL_COMMON) rtl/slice/nfb_mapper_lane.sv rtl/slice/nfb_mapper.sv $(sort $(wildcard rtl/top/*.sv))
RTL_FILES ?= $(RTL_$(DESIGN))
SDC ?= constraints/$(DESIGN).sdc
SDC_FILES := $(SDC) $(wildcard constraints/$(DESIGN)_*.sdc) constraints/grade_150.sdc \
  $(if $(filter nfb_top,$(DESIGN)),constraints/nfb_slice_ports.sdc)
FLOW_LIB := $(addprefix flow/lib/,stage.tcl kit.tcl constraints.tcl reports.tcl scan.tcl layout.tcl) tools/hooks.tcl

FORCE:

# A stamp is rewritten only when the command or the sums of its inputs change,
# so each step reruns on a change of content and not of file dates
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis, or for a layout of another block's design that block's netlist
ifneq ($(DESIGN),$(BLOCK))
$(BUILD)/synth/$(DESIGN).v: FORCE
	@$(MAKE) --no-print-directory synth BLOCK=$(DESIGN) BUILD=build/$(DESIGN)
	@mkdir -p $(@D)
	@cmp -s build/$(DESIGN)/synth/$(DESIGN).v $@ || cp build/$(DESIGN)/synth/$(DESIGN).v $@
else
$(BUILD)/synth.sum: FORCE
	$(call stamp,$(synth_command),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_LIBS))

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth.sum
	@mkdir -p $(@D)
	@echo "synthesis of $(BLOCK), log in $(@D)/synth.log"
	$(synth_command) > $(@D)/synth.log 2>&1
	@cat $(@D)/results.rpt

endif

synth: $(BUILD)/synth/$(DESIGN).v

# Layout stages, each from the database of the one before
STAGES := floorplan place cts grt drt finish
input_floorplan := $(BUILD)/synth/$(DESIGN).v
input_place := $(BUILD)/floorplan.odb
input_cts := $(BUILD)/place.odb
input_grt := $(BUILD)/cts.odb
input_drt := $(BUILD)/grt.odb
input_finish := $(BUILD)/drt.odb
scripts_floorplan := floorplan pdn
scripts_place := place
scripts_cts := cts
scripts_grt := route
scripts_drt := route eco
scripts_finish := finish

stage_script = $(firstword $(wildcard flow/$(BLOCK)/$(1).tcl) flow/$(DESIGN)/$(1).tcl)
FLOW_SETUP := $(sort flow/$(BLOCK)/setup.tcl flow/$(DESIGN)/setup.tcl)

define stage_rules
$(BUILD)/$(1).sum: $(input_$(1)) $(BUDGET_VIEWS) FORCE
	$$(call stamp,$$(call stage_command,$(1)),$(input_$(1)) $(FLOW_LIB) $(SDC_FILES) $(FLOW_SETUP) $(BUDGET_VIEWS) $(foreach script,$(scripts_$(1)),$(call stage_script,$(script))))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@echo "$(1) of $(BLOCK), log in $(BUILD)/$(1).log"
	$$(call stage_command,$(1)) > $(BUILD)/$(1).log 2>&1
	@cat $(BUILD)/$(1).summary

$(1): $(BUILD)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# GDS from the final DEF, and the final layout under the names that sign-off reads
$(BUILD)/gds.sum: $(BUILD)/finish.odb FORCE
	$(call stamp,$(call gds_command,$(BUILD)/finish.def,$(BUILD)/final.gds),$(BUILD)/finish.def flow/lib/merge_gds.py $(FLOW_SETUP))

$(BUILD)/final.gds: $(BUILD)/gds.sum
	ln -sf finish.def $(BUILD)/final.def
	ln -sf finish.odb $(BUILD)/final.odb
	$(call gds_command,$(BUILD)/finish.def,$@) > $(BUILD)/gds.log 2>&1

finish: $(BUILD)/final.gds

# Budget views of a partition: its timing view at a corner with each pin's
# arcs bounded by the pin's port budget, which counts from the mean clock
# arrival at the partition's registers. Every input's setup check takes the
# late budget, and at the setup corner every output's clock-to-output takes
# the late one. The inputs' early budget stays with the early-input passes of
# the tree and ECO stages, which measure it from the mean as flat timing
# does; in the view as well, the hold repair padded 10 inputs that those
# passes had delayed already. The outputs keep their own early
# clock-to-output: the early budget, at the mean, added 86 hold cells at
# nfb_top's capture registers for an arrival that the partition's port
# registers never make (nw-05).
budget_outputs_slow := late
budget_outputs_typ := late
budget_outputs_fast := own
define budget_rules
$(BUILD)/budget/$(1)_%.mean: build/$(1)/finish.odb build/$(1)/abstract/$(1)_%.spef flow/lib/clock_mean.tcl
	@mkdir -p $$(@D)
	$$(call clock_mean_command,$(1),$$*,$$@) > $$(@D)/$(1)_$$*.mean.log 2>&1

$(BUILD)/budget/$(1)_%.lib: build/$(1)/abstract/$(1)_%.lib $(BUILD)/budget/$(1)_%.mean scripts/budget_view.py \
    constraints/$(1)_ports.sdc $(SDC)
	python3 scripts/budget_view.py $$< --mean $(BUILD)/budget/$(1)_$$*.mean --partition-sdc constraints/$(1)_ports.sdc \
	  --top-sdc $(SDC) --outputs $$(budget_outputs_$$*) --inputs-early own -o $$@ --report $(BUILD)/budget/$(1)_$$*.txt
endef
$(foreach partition,$(BUDGET_PARTITIONS),$(eval $(call budget_rules,$(partition))))
.SECONDARY: $(foreach partition,$(BUDGET_PARTITIONS),$(FLOW_CORNERS:%=$(BUILD)/budget/$(partition)_%.mean))

budget-views: $(BUDGET_VIEWS)

# Abstract views: LEF and Liberty, each corner in a session of its own, timed
# on parasitics extracted from the routed DEF as sign-off extracts them. The
# router's own extraction left the partition's arcs about 60 ps optimistic.
ABSTRACT_FROM ?= finish
CORNERS := slow typ fast

$(BUILD)/abstract.sum: $(BUILD)/$(ABSTRACT_FROM).odb FORCE
	$(call stamp,$(call abstract_command,CORNER,SPEF) $(call abstract_spef_command,CORNER,SPEF),$(BUILD)/$(ABSTRACT_FROM).odb $(BUILD)/$(ABSTRACT_FROM).def flow/lib/abstract.tcl flow/lib/extract.tcl flow/lib/kit.tcl flow/lib/layout.tcl $(FLOW_SETUP) $(SDC_FILES))

$(BUILD)/abstract/$(BLOCK)_%.spef: $(BUILD)/abstract.sum
	@mkdir -p $(@D)
	$(call abstract_spef_command,$*,$@) > $(@D)/$*.extract.log 2>&1

$(BUILD)/abstract/$(BLOCK)_%.lib: $(BUILD)/abstract/$(BLOCK)_%.spef
	$(call abstract_command,$*,$<) > $(@D)/$*.log 2>&1

.SECONDARY: $(CORNERS:%=$(BUILD)/abstract/$(BLOCK)_%.spef)

$(BUILD)/abstract/$(BLOCK).lef: $(BUILD)/abstract/$(BLOCK)_slow.lib

abstract: $(CORNERS:%=$(BUILD)/abstract/$(BLOCK)_%.lib) $(BUILD)/abstract/$(BLOCK).lef

# Timing of a stage in another mode than the flow's
MODE ?= shift
timing: $(BUILD)/$(STAGE).$(MODE).summary

$(BUILD)/$(STAGE).$(MODE).summary: $(BUILD)/$(STAGE).odb flow/lib/mode_timing.tcl $(SDC_FILES)
	$(call mode_timing_command,$(STAGE),$(MODE)) > $(BUILD)/$(STAGE).$(MODE).log 2>&1
	@cat $@

# Picture of a stage
picture: $(BUILD)/$(STAGE).png

$(BUILD)/%.png: $(BUILD)/%.odb flow/lib/picture.tcl
	$(call picture_command,$(BUILD)/$*.def,$@) > $(BUILD)/$*.picture.log 2>&1

clean:
	rm -rf $(BUILD)

# Checks of the project, as CI runs them; CHECKS=name... runs a selection
.PHONY: test
test:
	bash scripts/run_checks.sh $(CHECKS)

# The README's layout picture: the top's final layout without its supply
# wires, scaled down (generated; rebuild with make readme-picture)
README_TOP ?= build/nfb_top
.PHONY: readme-picture
readme-picture: BLOCK := $(notdir $(README_TOP))
readme-picture:
	PICTURE_SUPPLIES=hidden $(call picture_command,$(README_TOP)/finish.def,$(README_TOP)/readme.png) > $(README_TOP)/readme.picture.log 2>&1
	convert $(README_TOP)/readme.png -resize 900x doc/images/$(notdir $(README_TOP)).png

# Acceptance records in doc/acceptance, from the results of make signoff
# (generated; rebuild with make acceptance after it): the flat timing summary
# with the port budget table, each port group's margins, the partition's pins
# and budgets, the hand-off
# views' checksums, and the partition's layout picture with its supply grid
ACCEPTANCE := doc/acceptance
.PHONY: acceptance
acceptance: BLOCK := nfb_slice
acceptance:
	@mkdir -p $(ACCEPTANCE)
	@for file in build/flat/nfb_top/flat_timing.rpt build/handoff/nfb_slice/nfb_slice.lef \
	  build/handoff/nfb_slice/sha256.txt build/handoff/nfb_top/sha256.txt build/handoff/nfb_top_nw/sha256.txt \
	  build/flat/nfb_top_nw/flat_timing.rpt build/nfb_slice/final.def; do \
	  [ -s $$file ] || { echo "acceptance: $$file is missing, run make signoff first"; exit 1; }; done
	{ echo "Summary of build/flat/nfb_top/flat_timing.rpt, written by scripts/flat_timing.tcl (make flat-timing)"; \
	  echo "and copied by make acceptance; do not edit. The paths behind it are in the full report."; echo; \
	  sed '/^=\{79\}$$/,$$d' build/flat/nfb_top/flat_timing.rpt; } > $(ACCEPTANCE)/flat_timing.txt
	{ echo "Summary of build/flat/nfb_top_nw/flat_timing.rpt, written by scripts/flat_timing.tcl (make flat-timing)"; \
	  echo "and copied by make acceptance; do not edit. The paths behind it are in the full report."; echo; \
	  sed '/^=\{79\}$$/,$$d' build/flat/nfb_top_nw/flat_timing.rpt; } > $(ACCEPTANCE)/flat_timing_nfb_top_nw.txt
	python3 scripts/budget_margins.py nfb_top=build/flat/nfb_top/flat_budgets.txt \
	  nfb_top_nw=build/flat/nfb_top_nw/flat_budgets.txt -o $(ACCEPTANCE)/budget_margins.rst
	python3 scripts/pin_table.py --lef build/handoff/nfb_slice/nfb_slice.lef \
	  --sdc func=constraints/nfb_slice.sdc --sdc shift=constraints/nfb_slice_shift.sdc \
	  --out $(ACCEPTANCE)/nfb_slice_pins.txt
	{ echo "SHA-256 of the hand-off views in build/handoff, written by make handoff and copied by"; \
	  echo "make acceptance; do not edit."; \
	  for level in nfb_slice nfb_top nfb_top_nw; do echo; echo "$$level:"; cat build/handoff/$$level/sha256.txt; done; } \
	  > $(ACCEPTANCE)/handoff_sha256.txt
	$(call picture_command,build/nfb_slice/final.def,build/nfb_slice/acceptance.png) > build/nfb_slice/acceptance.picture.log 2>&1
	convert build/nfb_slice/acceptance.png -resize 600x -colors 96 doc/images/nfb_slice.png
	@echo "acceptance: records in $(ACCEPTANCE), pictures in doc/images"

# Hand-off views of a level, all from its final layout: GDS, LEF with the
# die's outline, Liberty, netlists and parasitics at each corner, the
# constraints of each mode, and the digest of the GDS's base layers
HANDOFF ?= build/handoff/$(BLOCK)
HANDOFF_MODES := func shift
mode_sdc = constraints/$(DESIGN)$(if $(filter func,$(1)),,_$(1)).sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(BLOCK).gds $(BLOCK).lef $(CORNERS:%=$(BLOCK)_%.lib) \
  $(BLOCK).v $(BLOCK).supplies.v $(CORNERS:%=$(BLOCK)_%.spef) $(HANDOFF_MODES:%=$(BLOCK)_%.sdc) \
  $(BLOCK).base.txt)
HANDOFF_LOGS := $(HANDOFF)/logs
.PHONY: handoff check-handoff

handoff: $(HANDOFF_VIEWS)
	@echo "hand-off of $(BLOCK) in $(HANDOFF):"
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) | tee sha256.txt

# The partitions' views inside a level, which their own make runs build
PARTITIONS := $(filter-out RM_IHPSG13_%,$(MACROS))
PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/final.gds \
  build/$(partition)/abstract/$(partition).lef $(CORNERS:%=build/$(partition)/abstract/$(partition)_%.lib))
LAYOUT_INPUTS := $(BUILD)/final.gds flow/lib/kit.tcl $(FLOW_SETUP) $(PARTITION_VIEWS)

# Merge the GDS again, so that a partition's new layout reaches it even where
# the level's own DEF has not changed
$(HANDOFF)/$(BLOCK).gds: $(LAYOUT_INPUTS) flow/lib/merge_gds.py
	@mkdir -p $(HANDOFF_LOGS)
	$(call gds_command,$(BUILD)/final.def,$@) > $(HANDOFF_LOGS)/gds.log 2>&1

# Digest of the GDS's base layers, every layer but Metal1 to TopMetal2 and
# their vias, which a metal-only change must leave as they are
$(HANDOFF)/$(BLOCK).base.txt: $(HANDOFF)/$(BLOCK).gds scripts/base_layers.py
	$(PYTHON_EXE) scripts/base_layers.py $< --top $(DESIGN) -o $@ > $(HANDOFF_LOGS)/base.log 2>&1
	@tail -n 1 $(HANDOFF_LOGS)/base.log

# Netlists and parasitics as sign-off extracts them, from the final DEF
$(HANDOFF)/$(BLOCK).v: $(LAYOUT_INPUTS) flow/lib/netlists.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_netlist_command,$@,$(HANDOFF)/$(BLOCK).supplies.v) > $(HANDOFF_LOGS)/netlists.log 2>&1

$(HANDOFF)/$(BLOCK).supplies.v: $(HANDOFF)/$(BLOCK).v

# Parasitics and timing models are those of the abstract, which the level
# above reads too
$(HANDOFF)/$(BLOCK)_%.spef: $(BUILD)/abstract/$(BLOCK)_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(BLOCK)_%.lib: $(BUILD)/abstract/$(BLOCK)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The LEF's overlap shapes must cover the die exactly, which for the top is
# the L without the neighbour's notch
$(HANDOFF)/$(BLOCK).lef: $(BUILD)/abstract/$(BLOCK).lef $(BUILD)/final.gds scripts/lef_outline.tcl scripts/check_lef_outline.py
	@mkdir -p $(HANDOFF_LOGS)
	$(call lef_outline_command,$<,$@) > $(HANDOFF_LOGS)/lef.log 2>&1
	python3 scripts/check_lef_outline.py $@ $(BUILD)/final.def | tee $(HANDOFF_LOGS)/lef_check.log

$(HANDOFF)/$(BLOCK)_%.sdc: $(CORNERS:%=$(HANDOFF)/$(BLOCK)_%.spef) $(LAYOUT_INPUTS) scripts/handoff_sdc.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_sdc_command,$(call mode_sdc,$*),$@) > $(HANDOFF_LOGS)/sdc_$*.log 2>&1

# Checks of the views against what each claims: the LEF against the DEF, the
# Liberty against flat timing of the netlist with its parasitics, both
# netlists against the RTL, and the constraints on the netlist. Every check
# runs, and any failure, or a missing view or count, fails the target.
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_RESULTS := $(HANDOFF_CHECKS)/results.txt
LIBERTY_TOLERANCE ?= 0.010
OUTPUT_TOLERANCE ?= 0.010

define handoff_check
	@echo "check-handoff: $(1), log in $(HANDOFF_CHECKS)/$(1).log"
	@if { $(2); } > $(HANDOFF_CHECKS)/$(1).log 2>&1; then status=PASS; else \
	  status=FAIL; tail -n 12 $(HANDOFF_CHECKS)/$(1).log | sed 's/^/    /'; fi; \
	  echo "$$status $(1): $$(tail -n 1 $(HANDOFF_CHECKS)/$(1).log)" | tee -a $(HANDOFF_RESULTS)
endef

handoff_views_present = for view in $(HANDOFF_VIEWS); do \
  if [ -s $$view ]; then echo "present $$view"; else echo "missing $$view"; missing=1; fi; done; \
  [ -z "$$missing" ] && echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; false; }

liberty_check = $(call handoff_flat_command,$(1),$(HANDOFF_CHECKS)/flat_$(1).tsv) > $(HANDOFF_CHECKS)/flat_$(1).log 2>&1 \
  || echo "flat timing at $(1) stopped, see flat_$(1).log"; \
  python3 scripts/check_handoff_liberty.py --lib $(HANDOFF)/$(BLOCK)_$(1).lib --flat $(HANDOFF_CHECKS)/flat_$(1).tsv \
  --sdc $(HANDOFF)/$(BLOCK)_func.sdc --tolerance $(LIBERTY_TOLERANCE) --output-tolerance $(OUTPUT_TOLERANCE)

check-handoff:
	@rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS) && touch $(HANDOFF_RESULTS)
	$(call handoff_check,views,$(handoff_views_present))
	$(call handoff_check,lef,python3 scripts/check_lef_outline.py $(HANDOFF)/$(BLOCK).lef $(BUILD)/final.def)
	$(call handoff_check,liberty_slow,$(call liberty_check,slow))
	$(call handoff_check,liberty_typ,$(call liberty_check,typ))
	$(call handoff_check,liberty_fast,$(call liberty_check,fast))
	$(call handoff_check,equivalence_plain,$(submake) equivalence EQUIV_NETLIST=$(HANDOFF)/$(BLOCK).v \
	  EQUIV_WORK=$(HANDOFF_CHECKS)/equiv_plain)
	$(call handoff_check,equivalence_supplies,$(submake) equivalence-supplies EQUIV_WORK=$(HANDOFF_CHECKS)/equiv_supplies \
	  SUPPLY_NETLIST=$(HANDOFF)/$(BLOCK).supplies.v)
	$(call handoff_check,sdc_func,$(call handoff_sdc_check_command,$(HANDOFF)/$(BLOCK)_func.sdc))
	$(call handoff_check,sdc_shift,$(call handoff_sdc_check_command,$(HANDOFF)/$(BLOCK)_shift.sdc))
	@echo "$$(grep -c '^PASS' $(HANDOFF_RESULTS)) passed, $$(grep -c '^FAIL' $(HANDOFF_RESULTS)) failed"
	@! grep -q '^FAIL' $(HANDOFF_RESULTS)

# The top's floorplan check on deliberate faults, each of which must fail the
# named item: the die as its whole bounding box, a partition mirrored about
# its x axis, which turns its pins away from the strip, and pins moved off
# their edges. Each fault is applied in memory to the stage's database.
FLOORPLAN_FAULTS := box:l_area box:notch orient+u_slice0+MX:orientation pin+ifft_valid+-400+0:pins \
  pin+bicm_l1_valid+0+700:pins pin+reg_rdata[0]+0+20:pins
.PHONY: floorplan-faults
floorplan-faults:
	@mkdir -p $(BUILD)/floorplan_faults; failed=0; \
	for item in $(FLOORPLAN_FAULTS); do fault="$${item%:*}"; expect="$${item##*:}"; \
	  log=$(BUILD)/floorplan_faults/$$(echo $$fault | tr -c 'a-zA-Z0-9\n' _).log; \
	  if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_FAULT="$${fault//+/ }" > $$log 2>&1; then \
	    echo "floorplan fault $${fault//+/ }: FAIL, the check passed"; failed=$$((failed + 1)); \
	  elif grep -q "^check: $$expect *FAIL" $$log; then \
	    echo "floorplan fault $${fault//+/ }: caught by $$expect"; \
	  else echo "floorplan fault $${fault//+/ }: FAIL, $$expect did not fail, see $$log"; failed=$$((failed + 1)); fi; \
	done; echo "floorplan faults of $(BLOCK) at $(STAGE): $$failed missed"; [ $$failed -eq 0 ]

# Spare cells of a stage's layout against the plan: every group complete,
# its inputs tied and outputs open, every logic cell within reach of one,
# and at the top the revision ties
SPARE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
spare_kinds = $(shell sed -n '/^set spare_cells {/,/}/p' flow/$(DESIGN)/setup.tcl | tr -d '{}' | sed 's/set spare_cells//' | xargs | tr ' ' ',')
spare_options_nfb_slice := --groups 46 --region lane_queue 'u_slice_mem\.u_lane_queue\.' 40 \
  --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
# The top's groups are as many as the reach needs on each layout (45 to 49
# in the builds of release 1.6), so the floor is 46, and the share and the
# reach hold the plan
spare_options_nfb_top := --groups 46 \
  --region merge 'u_merge\.' 40 --region scheduler 'u_scheduler\.' 40 \
  --region preamble 'u_preamble\.(?!g_buffer|captured)' 40 --region register_port 'u_reg_port\.' 40 \
  --revision u_regs.u_revision.g_bit 0x03 --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
spare_options_nfb_top_nw = $(spare_options_nfb_top)
.PHONY: check-spares
check-spares:
	python3 scripts/check_spares.py $(BUILD)/$(STAGE).def --lef $(SPARE_LEF) --kinds $(spare_kinds) \
	  --reach 150 --share 1.5 2.5 --captures 40 $(spare_options_$(BLOCK)) --report $(BUILD)/spares_$(STAGE).txt

# Area of a stage's layout by kind of cell, with the outline and, at the top,
# the strip, channels and arm
area_lefs_nfb_slice := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
area_lefs_nfb_top := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef build/nfb_slice/abstract/nfb_slice.lef
area_options_nfb_top = --strip-height $(shell sed -n 's/^set strip_height //p' flow/nfb_top/setup.tcl)
area_lefs_nfb_top_nw := $(area_lefs_nfb_top)
area_options_nfb_top_nw = --strip-height $(shell sed -n 's/^set strip_height //p' flow/nfb_top_nw/setup.tcl)
.PHONY: area-breakdown
area-breakdown:
	python3 scripts/area_breakdown.py --def $(BUILD)/$(STAGE).def --netlist $(BUILD)/synth/$(DESIGN).v \
	  --lef $(SPARE_LEF) $(area_lefs_$(BLOCK):%=--lef %) --floorplan-log $(BUILD)/floorplan.log \
	  $(area_options_$(BLOCK)) --json $(BUILD)/area_$(STAGE).json > $(BUILD)/area_$(STAGE).txt
	@cat $(BUILD)/area_$(STAGE).txt

# SRAM power of a level from its counted accesses, beside sign-off's power:
# LEVEL's sign-off run in SIGNOFF_OUT, the table of make sram-counts and the
# clock period PERIOD in ns. The top counts each partition by the partition's
# own run, as sign-off does. The memory test (LEVEL=nfb_slice_mbist,
# nfb_top_mbist or nfb_top_nw_mbist) is priced over its window from the
# table of make sram-counts SRAM_COUNT_RUN=reset_reg, given here as well.
LEVEL ?= $(BLOCK)
PERIOD ?=
SIGNOFF_OUT ?= build/signoff
SRAM_ENERGY := build/power
sram_energy_options_nfb_top = --partition nfb_slice=$(SIGNOFF_OUT)/nfb_slice
sram_energy_options_nfb_top_nw = $(sram_energy_options_nfb_top)
sram_energy_options_nfb_slice_mbist = --no-symbols
sram_energy_options_nfb_top_mbist = --no-symbols --partition nfb_slice=$(SIGNOFF_OUT)/nfb_slice_mbist
sram_energy_options_nfb_top_nw_mbist = $(sram_energy_options_nfb_top_mbist)
.PHONY: sram-energy
sram-energy:
	@[ -n "$(PERIOD)" ] || { echo "sram-energy: FAIL, no PERIOD given (ns)"; exit 1; }
	@mkdir -p $(SRAM_ENERGY)
	python3 scripts/sram_energy.py $(SIGNOFF_OUT)/$(LEVEL) --counts $(SRAM_COUNTS) --period $(PERIOD) \
	  $(sram_energy_options_$(LEVEL)) --json $(SRAM_ENERGY)/$(LEVEL)_$(PERIOD).json \
	  | tee $(SRAM_ENERGY)/$(LEVEL)_$(PERIOD).txt

# Sign-off from the sources: each level built to GDS and its hand-off views,
# then signed off, then the project's own checks at both levels. A failed
# build stops the run, while every check runs and is counted.
SIGNOFF_LOGS := build/signoff-run
SIGNOFF_RESULTS := $(SIGNOFF_LOGS)/results.txt
.PHONY: signoff

# Run check $(1) by command $(2) with its output in a log of its own, and
# record it with the log's last line. The command reaches make only through
# another variable, so that make -n lists it without running it.
submake = $(MAKE) --no-print-directory
define signoff_check
	@echo "signoff: $(1), log in $(SIGNOFF_LOGS)/$(1).log"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then status=PASS; else \
	  status=FAIL; tail -n 15 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; fi; \
	  echo "$$status $(1): $$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log)" | tee -a $(SIGNOFF_RESULTS)
endef

# Sign-off of the memory test on a level's layout, by its own configuration.
# Only its power, grid and static drop run, with the lock: the test's workload
# changes nothing else that the level's own sign-off has just judged on the
# same layout, and a run with --only cannot take --release.
MBIST_CHECKS := lock,power,grid,ir
mbist_signoff = $(call signoff_check,signoff_$(1)_mbist,{ $(if $(filter-out nfb_slice,$(1)),$(submake) mbist-partition-power && )signoff run signoff/$(1)_mbist.toml --only $(MBIST_CHECKS) --out build/signoff/$(1)_mbist; })

# The partition's power in the memory test, from its own run, for the tops'
# memory-test runs to count at each instance. Those runs count a hardened
# block only by power.macro_mw, a number, so their configurations include
# this file.
MBIST_PARTITION_RUN ?= build/signoff/nfb_slice_mbist
.PHONY: mbist-partition-power
mbist-partition-power:
	@rm -f $(MBIST_PARTITION_RUN).power.toml
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("# nfb_slice in the memory test, power_mw of " + sys.argv[1] + "\n[power]\nmacro_mw.nfb_slice = %.6g" % figures["power_mw"])' \
	  $(MBIST_PARTITION_RUN)/report.json > $(MBIST_PARTITION_RUN).power.new \
	  || { rm -f $(MBIST_PARTITION_RUN).power.new; echo "mbist-partition-power: FAIL, no power_mw in $(MBIST_PARTITION_RUN)/report.json"; exit 1; }
	@mv $(MBIST_PARTITION_RUN).power.new $(MBIST_PARTITION_RUN).power.toml
	@echo "mbist-partition-power: $$(sed -n 's/^macro_mw.nfb_slice = //p' $(MBIST_PARTITION_RUN).power.toml) mW at each partition, in $(MBIST_PARTITION_RUN).power.toml"

# Count the results, and stop at a failed build with it counted
signoff_count = echo "$$(grep -c '^PASS' $(SIGNOFF_RESULTS)) passed, $$(grep -c '^FAIL' $(SIGNOFF_RESULTS)) failed"
signoff_stop = { echo "FAIL build of $(1)" | tee -a $(SIGNOFF_RESULTS); $(signoff_count); exit 1; }

# Checks of a top's layout $(1) once built: its sign-off and the memory
# test's, flat timing with the partition, scan, floorplan, spares, hand-off
# and equivalence
define top_checks
	$(call signoff_check,signoff_$(1),signoff run signoff/$(1).toml$(if $(filter 1,$(RELEASE)), --release))
	$(call mbist_signoff,$(1))
	$(call signoff_check,flat_timing_$(1),$(submake) flat-timing FLAT_TOP=build/signoff/$(1) FLAT=build/flat/$(1))
	$(call signoff_check,scan_$(1),$(submake) scan-shift BLOCK=$(1) BUILD=build/$(1))
	$(call signoff_check,floorplan_$(1),$(submake) check-floorplan BLOCK=$(1) BUILD=build/$(1) STAGE=finish)
	$(call signoff_check,spares_$(1),$(submake) check-spares BLOCK=$(1) BUILD=build/$(1) STAGE=finish)
	$(call signoff_check,handoff_$(1),$(submake) check-handoff BLOCK=$(1) BUILD=build/$(1) HANDOFF=build/handoff/$(1))
	$(call signoff_check,equivalence_$(1),$(submake) equivalence BLOCK=$(1) BUILD=build/$(1))
	$(call signoff_check,directed_netlist_$(1),$(submake) directed-netlist BLOCK=$(1))
	$(call signoff_check,directed_mbist_netlist_$(1),$(submake) directed-mbist-netlist BLOCK=$(1))
endef

# Release 1.6.1: every mask built from the RTL, the partition and both tops
# to their hand-off views, each signed off and its memory test's power, then
# the project's own checks, then each level signed off again at the 130 MHz
# grade
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_RESULTS)
	@echo "signoff: build of nfb_slice to its hand-off views"
	@$(MAKE) --no-print-directory handoff BLOCK=nfb_slice BUILD=build/nfb_slice HANDOFF=build/handoff/nfb_slice || $(call signoff_stop,nfb_slice)
	$(call signoff_check,signoff_nfb_slice,signoff run signoff/nfb_slice.toml$(if $(filter 1,$(RELEASE)), --release))
	$(call mbist_signoff,nfb_slice)
	$(call signoff_check,scan_nfb_slice,$(submake) scan-shift BLOCK=nfb_slice BUILD=build/nfb_slice)
	$(call signoff_check,floorplan_nfb_slice,$(submake) check-floorplan BLOCK=nfb_slice BUILD=build/nfb_slice STAGE=finish)
	$(call signoff_check,spares_nfb_slice,$(submake) check-spares BLOCK=nfb_slice BUILD=build/nfb_slice STAGE=finish)
	$(call signoff_check,handoff_nfb_slice,$(submake) check-handoff BLOCK=nfb_slice BUILD=build/nfb_slice HANDOFF=build/handoff/nfb_slice)
	$(call signoff_check,equivalence_nfb_slice,$(submake) equivalence BLOCK=nfb_slice BUILD=build/nfb_slice)
	$(call signoff_check,xcheck,$(submake) xcheck)
	$(call signoff_check,directed,$(submake) directed)
	$(call signoff_check,port_compare,$(submake) port-compare)
	@echo "signoff: build of nfb_top to its hand-off views"
	@$(MAKE) --no-print-directory handoff BLOCK=nfb_top BUILD=build/nfb_top HANDOFF=build/handoff/nfb_top || $(call signoff_stop,nfb_top)
	$(call top_checks,nfb_top)
	@echo "signoff: build of nfb_top_nw to its hand-off views"
	@$(MAKE) --no-print-directory handoff BLOCK=nfb_top_nw BUILD=build/nfb_top_nw HANDOFF=build/handoff/nfb_top_nw || $(call signoff_stop,nfb_top_nw)
	$(call top_checks,nfb_top_nw)
	$(call signoff_check,crossings_nfb_top_nw,$(submake) check-crossings BLOCK=nfb_top_nw STAGE=finish)
	@echo "signoff: the same layouts at the 130 MHz grade"
	$(call signoff_check,signoff_nfb_slice_130,signoff run signoff/nfb_slice_130.toml$(if $(filter 1,$(RELEASE)), --release))
	$(call signoff_check,signoff_nfb_top_130,signoff run signoff/nfb_top_130.toml$(if $(filter 1,$(RELEASE)), --release))
	$(call signoff_check,signoff_nfb_top_nw_130,signoff run signoff/nfb_top_nw_130.toml$(if $(filter 1,$(RELEASE)), --release))
	@$(signoff_count); ! grep -q '^FAIL' $(SIGNOFF_RESULTS)

# The preamble builder's port count, rewritten for 150 MHz, against release
# 1.4's RTL in mission mode (memory test idle, scan off): the same registers
# with the same next states and the same SRAM array inputs, proved by the open
# equivalence passes. PREAMBLE_FAULT=1 holds the functional port in the
# proof, for the run on a bad input.
PREAMBLE_FAULT ?=
.PHONY: preamble-equivalence preamble-equivalence-fault
preamble-equivalence:
	@mkdir -p build/equiv
	@git show fe4fb81:rtl/top/nfb_preamble.sv | sed -e 's/^module nfb_preamble$$/module nfb_preamble_1_4/' \
	  -e 's/^    nfb_sram_512x64 u_sram ($$/    nfb_sram_512x64_1_4 u_sram (/' > build/equiv/preamble_1.4.sv
	@git show fe4fb81:rtl/common/nfb_sram_512x64.sv | sed 's/^module nfb_sram_512x64 ($$/module nfb_sram_512x64_1_4 (/' > build/equiv/sram_512x64_1.4.sv
	@grep -q '^module nfb_preamble_1_4$$' build/equiv/preamble_1.4.sv && grep -q 'nfb_sram_512x64_1_4 u_sram' build/equiv/preamble_1.4.sv \
	  && grep -q '^module nfb_sram_512x64_1_4 ($$' build/equiv/sram_512x64_1.4.sv || { echo "preamble-equivalence: FAIL, 1.4 modules not renamed"; exit 1; }
	@sed -e '$(if $(PREAMBLE_FAULT),/^connect -set bist_hold /s/b0$$/b1/)' tests/equiv/preamble_port_count.ys > build/equiv/preamble.ys
	@echo "preamble-equivalence: rtl/top/nfb_preamble.sv against fe4fb81, log in build/equiv/preamble.log"
	@if timeout 900 yosys -q -l build/equiv/preamble.log build/equiv/preamble.ys > /dev/null 2>&1 \
	  && grep -q 'Equivalence successfully proven' build/equiv/preamble.log; then \
	  echo "preamble-equivalence: PASS, $$(grep -o '[0-9]* are proven' build/equiv/preamble.log | tail -1)"; \
	else echo "preamble-equivalence: FAIL, see build/equiv/preamble.log"; exit 1; fi

# The same proof on a bad input: the memory test's hold of the functional port
# asserted in mission mode, which must fail the proof
preamble-equivalence-fault:
	@if $(MAKE) --no-print-directory preamble-equivalence PREAMBLE_FAULT=1; then \
	  echo "preamble-equivalence-fault: FAIL, the proof passed with the functional port held"; exit 1; \
	else grep -q "^connect -set bist_hold 1.b1$$" build/equiv/preamble.ys \
	  && echo "preamble-equivalence-fault: PASS, the proof fails with the functional port held" \
	  || { echo "preamble-equivalence-fault: FAIL, the edit did not apply"; exit 1; }; fi
