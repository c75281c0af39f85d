# Hand-off views: constraints of each mode and the LEF's outline

# Constraints $(1) as read on the final layout, written out whole to $(2)
handoff_sdc_command = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) SDC=$(1) OUT=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) scripts/handoff_sdc.tcl

# LEF $(1) with the die's outline as overlap shapes, written to $(2)
lef_outline_command = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) LEF=$(1) OUT=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) scripts/lef_outline.tcl
