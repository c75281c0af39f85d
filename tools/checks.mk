# Layout checks: flat timing and floorplan targets

.PHONY: flat-timing check-floorplan antenna-edges

# Flat timing of the top with the partition's netlist, one laypnr session a
# mode and corner, then a summary over all of them. laypnr times the linked
# hierarchy in about 4 s a session, where sta took 38 s. Each level's final
# netlist and parasitics come from its sign-off run by default; a flow build
# folder may stand in for either, with its nominal SPEF scaled to the corner.
# BUDGET_INSIDE and BUDGET_OUTSIDE replace the
# late budgets of the partition's outputs and inputs.
FLAT ?= build/flat
FLAT_TOP ?= build/signoff/nfb_top
FLAT_PARTITION ?= build/signoff/nfb_slice
FLAT_MODES := func shift
FLAT_CORNERS := slow typ fast
flat_session_command = MODE=$(1) CORNER=$(2) FLAT_DIR=$(FLAT) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) \
  timeout 900 laypnr -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl
flat_summary_command = FLAT_DIR=$(FLAT) FLAT_TOP=$(FLAT_TOP) MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" \
  BUDGET_INSIDE=$(BUDGET_INSIDE) BUDGET_OUTSIDE=$(BUDGET_OUTSIDE) tclsh scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(FLAT)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$mode at $$corner, log in $(FLAT)/$${mode}_$${corner}.log"; \
	  rm -f $(FLAT)/$${mode}_$${corner}.txt $(FLAT)/$${mode}_$${corner}.rpt; \
	  $(call flat_session_command,$$mode,$$corner) > $(FLAT)/$${mode}_$${corner}.log 2>&1 \
	    || { echo "flat timing: $$mode at $$corner stopped, see its log"; rm -f $(FLAT)/$${mode}_$${corner}.txt; }; \
	done; done
	$(flat_summary_command)

# Floorplan targets of a stage: the top's in laypnr, which reads its database,
# the partition's from the stage's DEF. The check reads the stage as it is
# built and never runs the flow, so that it cannot leave a block half rebuilt.
check_floorplan_nfb_top = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) STAGE=$(STAGE) FAULT="$(FLOORPLAN_FAULT)" \
  laypnr -exit -no_splash -threads $(THREADS) scripts/check_floorplan_top.tcl
check_floorplan_nfb_top_nw = $(check_floorplan_nfb_top)
check_floorplan_nfb_slice = python3 scripts/check_slice_floorplan.py $(BUILD)/$(STAGE).def

# The top's final GDS against its L, at the finish stage only, since the
# database has no view of the cells', SRAMs' and partitions' own layouts.
# Both checks run, and either fails the target.
PYTHON_EXE ?= python3
check_outline_nfb_top = $(PYTHON_EXE) scripts/check_outline.py $(BUILD)/final.gds $(BUILD)/final.def
check_outline_nfb_top_nw = $(check_outline_nfb_top)
check_outline = $(if $(filter finish,$(STAGE)),$(check_outline_$(BLOCK)))

# The last line sums the parts' counts, and fails where a part gave none
floorplan_parts = $(if $(check_outline),2,1)
check-floorplan:
	$(if $(check_floorplan_$(BLOCK)),,$(error no floorplan check for $(BLOCK)))
	@{ status=0; $(check_floorplan_$(BLOCK)) || status=1; \
	  $(if $(check_outline),$(check_outline) || status=1;) exit $$status; } 2>&1 | tee $(BUILD)/check_floorplan_$(STAGE).log \
	  && status=0 || status=1; passed=0; failed=0; parts=(); \
	  while read -r count _ more _; do passed=$$((passed + count)); failed=$$((failed + more)); parts+=($$count); \
	  done < <(grep -oE '[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/check_floorplan_$(STAGE).log); \
	  if [ $${#parts[@]} -ne $(floorplan_parts) ]; then failed=$$((failed + 1)); status=1; fi; \
	  echo "check-floorplan of $(BLOCK) at $(STAGE): $$passed passed, $$failed failed" \
	    "($$(IFS=+; echo "$${parts[*]}") passed in $${#parts[@]} of $(floorplan_parts) parts)" \
	    | tee -a $(BUILD)/check_floorplan_$(STAGE).log; exit $$status

# Antenna ratios of a final GDS by a stricter copy of the kit's deck, which
# also sees the nets across the partitions' edges. Ratios up to ANTENNA_ALLOW
# times a rule's limit may stand; a run past ANTENNA_MINUTES fails.
ANTENNA_MINUTES ?= 60
ANTENNA_ALLOW ?= 1.0
ANTENNA_DIR = $(BUILD)/antenna_edges
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
sram_lef = $(firstword $(wildcard $(KIT_LEF)/$(1).lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(1).lef))
block_macros = $(shell sed -n 's/^set macros {\(.*\)}$$/\1/p' flow/$(1)/setup.tcl)
antenna_view = $(if $(filter RM_IHPSG13_%,$(1)),--lef $(call sram_lef,$(1)),--lef build/$(1)/abstract/$(1).lef \
  --block $(1)=build/$(1)/final.def $(foreach inner,$(call block_macros,$(1)),--lef $(call sram_lef,$(inner))))
antenna_views = --lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(call antenna_view,$(macro)))

antenna-edges:
	@mkdir -p $(ANTENNA_DIR)
	THREADS=$(THREADS) ANTENNA_MINUTES=$(ANTENNA_MINUTES) PYTHON_EXE=$(PYTHON_EXE) \
	  bash scripts/antenna_edges.sh $(BUILD)/final.gds $(BUILD)/final.def $(ANTENNA_DIR) \
	  $(antenna_views) --allow $(ANTENNA_ALLOW) 2>&1 | tee $(ANTENNA_DIR)/antenna_edges.log

# Nets across each partition on TopMetal1 at a stage, from its global routes
# or its wires, against the wires that fit between the partition's straps
.PHONY: check-crossings
check-crossings:
	@DATABASE=$(BUILD)/$(STAGE).odb timeout 900 laypnr -exit -no_splash -threads $(THREADS) scripts/check_crossings.tcl \
	  2>&1 | tee $(BUILD)/check_crossings_$(STAGE).log | grep '^crossings:'; \
	  grep -q '^crossings: [0-9]* passed, 0 failed$$' $(BUILD)/check_crossings_$(STAGE).log

# Routing trial of a stage's placement in a folder of its own, with
# TRIAL_DIRECT naming a partition whose waypoints are taken out, then the
# crossing check on the trial's global routes and, with TRIAL_DETAILED=1,
# its detailed routes
TRIAL_DIRECT ?=
TRIAL_DETAILED ?= 1
TRIAL_DIR = $(BUILD)/route_trial$(if $(TRIAL_DIRECT),_$(TRIAL_DIRECT))
.PHONY: route-trial
route-trial:
	@mkdir -p $(TRIAL_DIR)
	BLOCK=$(BLOCK) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) THREADS=$(THREADS) TRIAL_DIR=$(TRIAL_DIR) \
	  TRIAL_DIRECT=$(TRIAL_DIRECT) TRIAL_DETAILED=$(TRIAL_DETAILED) \
	  timeout 3600 laypnr -exit -no_splash -threads $(THREADS) scripts/route_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1
	@grep '^trial:\|GRT-9012\|GRT-1285' $(TRIAL_DIR)/trial.log | cut -c1-300
	@status=0; for stage in grt $(if $(filter 1,$(TRIAL_DETAILED)),drt); do \
	  DATABASE=$(TRIAL_DIR)/$$stage.odb timeout 900 laypnr -exit -no_splash -threads $(THREADS) scripts/check_crossings.tcl \
	    > $(TRIAL_DIR)/crossings_$$stage.log 2>&1 || status=1; grep '^crossings:' $(TRIAL_DIR)/crossings_$$stage.log; done; exit $$status

# Interfaces of each partition instance, and the stage-by-stage trace of the
# worst setup path to the pins PINS, at slow on the flow's extraction of
# STAGE; BUDGET_VIEWS=1 times them against the partition's budget views
PINS ?=
BUDGET_VIEWS ?=
trace_views = $(if $(BUDGET_VIEWS),BUDGET_VIEWS=$(BUILD)/budget)
.PHONY: interface-paths trace-path
interface-paths:
	@$(trace_views) BLOCK=$(BLOCK) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) STAGE=$(STAGE) \
	  timeout 900 laypnr -exit -no_splash -threads $(THREADS) scripts/interface_paths.tcl 2>&1 | \
	  sed -n '/^Partition interfaces/,$$p'
trace-path:
	@[ -n "$(PINS)" ] || { echo "trace-path: name the pins in PINS"; exit 1; }
	@$(trace_views) PINS="$(PINS)" BLOCK=$(BLOCK) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) STAGE=$(STAGE) \
	  timeout 900 laypnr -exit -no_splash -threads $(THREADS) scripts/trace_path.tcl 2>&1 | \
	  sed -n '/^Worst setup path/,$$p'
