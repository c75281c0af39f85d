# Layout checks: flat timing and floorplan targets

.PHONY: flat-timing check-floorplan

# Flat timing of the top with the partition's netlist, one laypnr session a
# mode and corner, then a summary over all of them. laypnr times the linked
# hierarchy in about 4 s a session, where sta took 38 s. BUDGET_INSIDE and
# BUDGET_OUTSIDE replace the budgets that the partition's constraints give.
FLAT := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow typ fast
flat_session_command = MODE=$(1) CORNER=$(2) FLAT_DIR=$(FLAT) \
  laypnr -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl
flat_summary_command = FLAT_DIR=$(FLAT) MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" \
  BUDGET_INSIDE=$(BUDGET_INSIDE) BUDGET_OUTSIDE=$(BUDGET_OUTSIDE) tclsh scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(FLAT)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$mode at $$corner, log in $(FLAT)/$${mode}_$${corner}.log"; \
	  rm -f $(FLAT)/$${mode}_$${corner}.txt $(FLAT)/$${mode}_$${corner}.rpt; \
	  $(call flat_session_command,$$mode,$$corner) > $(FLAT)/$${mode}_$${corner}.log 2>&1 \
	    || echo "flat timing: $$mode at $$corner stopped, see its log"; \
	done; done
	$(flat_summary_command)

# Floorplan targets of a stage: the top's in laypnr, which reads its database,
# the partition's from the stage's DEF. The check reads the stage as it is
# built and never runs the flow, so that it cannot leave a block half rebuilt.
check_floorplan_nfb_top = BUILD_DIR=$(BUILD) STAGE=$(STAGE) \
  laypnr -exit -no_splash -threads $(THREADS) scripts/check_floorplan_top.tcl
check_floorplan_nfb_slice = python3 scripts/check_slice_floorplan.py $(BUILD)/$(STAGE).def

check-floorplan:
	$(if $(check_floorplan_$(BLOCK)),,$(error no floorplan check for $(BLOCK)))
	$(check_floorplan_$(BLOCK)) 2>&1 | tee $(BUILD)/check_floorplan_$(STAGE).log
