# Tool command lines

# Synthesis
synth_command = TMPDIR=/tmp THREADS=$(THREADS) TOP=$(BLOCK) OUT_DIR=$(BUILD)/synth \
  RTL_FILES="$(RTL_FILES)" SDC=$(SDC) TECH_LEF=$(TECH_LEF) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  gatesyn tools/synth.tcl

# Layout stage $(1)
stage_command = BLOCK=$(BLOCK) STAGE=$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) FLOW_HOOKS=tools/hooks.tcl \
  laypnr -exit -no_splash -threads $(THREADS) flow/lib/stage.tcl

# Abstract of the block at corner $(1)
abstract_command = BLOCK=$(BLOCK) CORNER=$(1) SOURCE=$(ABSTRACT_FROM) BUILD_DIR=$(BUILD) \
  laypnr -exit -no_splash -threads $(THREADS) flow/lib/abstract.tcl

# Picture of a stage's DEF
picture_command = QT_QPA_PLATFORM=offscreen BLOCK=$(BLOCK) DEF=$(1) IMAGE=$(2) \
  openroad -exit -no_splash -no_init flow/lib/picture.tcl

# GDS of a routed DEF with the cells' layouts
gds_command = BLOCK=$(BLOCK) DEF=$(1) GDS=$(2) \
  klayout -zz -r flow/lib/merge_gds.py

# Timing of stage $(1) in mode $(2)
mode_timing_command = BLOCK=$(BLOCK) STAGE=$(1) MODE=$(2) BUILD_DIR=$(BUILD) \
  laypnr -exit -no_splash -threads $(THREADS) flow/lib/mode_timing.tcl
