# Tool command lines

# Synthesis
synth_command = TMPDIR=/tmp THREADS=$(THREADS) TOP=$(BLOCK) OUT_DIR=$(BUILD)/synth \
  RTL_FILES="$(RTL_FILES)" SDC=$(SDC) TECH_LEF=$(TECH_LEF) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  gatesyn tools/synth.tcl

# Layout stage $(1)
stage_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) STAGE=$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) FLOW_HOOKS=tools/hooks.tcl \
  laypnr -exit -no_splash -threads $(THREADS) flow/lib/stage.tcl

# Abstract of the block at corner $(1), timed on parasitics $(2)
abstract_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) CORNER=$(1) SOURCE=$(ABSTRACT_FROM) BUILD_DIR=$(BUILD) SPEF=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) flow/lib/abstract.tcl

# Mean clock arrival of partition $(1)'s registers at corner $(2), to $(3)
clock_mean_command = BLOCK=$(1) DESIGN=$(1) CORNER=$(2) SOURCE=finish BUILD_DIR=build/$(1) \
  SPEF=build/$(1)/abstract/$(1)_$(2).spef OUT=$(3) laypnr -exit -no_splash -threads $(THREADS) flow/lib/clock_mean.tcl

# Parasitics of the stage's DEF at corner $(1) to $(2), extracted by OpenROAD
# as sign-off extracts them; laypnr's extraction differed by up to a quarter
# on a net and stores the platform's via resistances, a tenth of the LEF's
abstract_spef_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) CORNER=$(1) DEF=$(BUILD)/$(ABSTRACT_FROM).def OUT=$(2) \
  openroad -exit -no_splash -no_init -threads 1 flow/lib/extract.tcl

# Picture of a stage's DEF
picture_command = QT_QPA_PLATFORM=offscreen BLOCK=$(BLOCK) DESIGN=$(DESIGN) DEF=$(1) IMAGE=$(2) \
  openroad -exit -no_splash -no_init flow/lib/picture.tcl

# GDS of a routed DEF with the cells' layouts
gds_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) DEF=$(1) GDS=$(2) \
  klayout -zz -r flow/lib/merge_gds.py

# Timing of stage $(1) in mode $(2)
mode_timing_command = BLOCK=$(BLOCK) DESIGN=$(DESIGN) STAGE=$(1) MODE=$(2) BUILD_DIR=$(BUILD) \
  laypnr -exit -no_splash -threads $(THREADS) flow/lib/mode_timing.tcl
