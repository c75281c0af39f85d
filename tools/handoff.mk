# Hand-off views and their checks

# Constraints $(1) as read on the final layout, written out whole to $(2)
handoff_sdc_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) SDC=$(1) OUT=$(2) \
  SPEF_PATTERN=$(HANDOFF)/$(BLOCK)_CORNER.spef \
  laypnr -exit -no_splash -threads $(THREADS) scripts/handoff_sdc.tcl

# LEF $(1) with the die's outline as overlap shapes, written to $(2)
lef_outline_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) LEF=$(1) OUT=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) scripts/lef_outline.tcl

# Netlists $(1), plain, and $(2), with supplies, of the final DEF. OpenROAD
# writes them, in the same reading of the DEF as the parasitics.
handoff_netlist_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) DEF=$(BUILD)/final.def NETLIST=$(1) SUPPLY_NETLIST=$(2) \
  openroad -exit -no_splash -no_init -threads 1 flow/lib/netlists.tcl

# Flat timing of the hand-off netlist at corner $(1), port values to $(2)
handoff_flat_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) CORNER=$(1) OUT=$(2) NETLIST=$(HANDOFF)/$(BLOCK).v \
  SPEF=$(HANDOFF)/$(BLOCK)_$(1).spef SDC=$(HANDOFF)/$(BLOCK)_func.sdc \
  laypnr -exit -no_splash -threads $(THREADS) scripts/check_handoff_liberty.tcl

# Constraints $(1) read on the hand-off netlist
handoff_sdc_check_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) NETLIST=$(HANDOFF)/$(BLOCK).v SDC=$(1) \
  laypnr -exit -no_splash -threads $(THREADS) scripts/check_handoff_sdc.tcl
