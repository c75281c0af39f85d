# Nitratine-FB build

BLOCK ?= nfb_slice
THREADS ?= 8
BUILD := build/$(BLOCK)
STAGE ?= place

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place cts grt drt finish abstract timing picture clean

include tools/tools.mk $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# Kit views for synthesis: the slow corner, macros last
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACROS := $(shell sed -n 's/^set macros {\(.*\)}$$/\1/p' flow/$(BLOCK)/setup.tcl)
macro_slow_lib = $(if $(filter RM_IHPSG13_%,$(1)),$(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib,build/$(1)/abstract/$(1)_slow.lib)
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(call macro_slow_lib,$(macro)))

# Synthesis leaves scan flops to layout, delay cells to hold repair, and
# physical cells, latches and the clock gate cells to the RTL's own instances
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# Sources and constraints of each block; the top takes the partition as a
# hardened block from its abstract views
RTL_COMMON := rtl/common/nfb_pkg.sv $(filter-out rtl/common/nfb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_nfb_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
# The top takes the partition from its abstract, and shares its mapper
RTL_nfb_top := $(RTL_COMMON) rtl/slice/nfb_mapper_lane.sv rtl/slice/nfb_mapper.sv $(sort $(wildcard rtl/top/*.sv))
RTL_FILES ?= $(RTL_$(BLOCK))
SDC ?= constraints/$(BLOCK).sdc
SDC_FILES := $(SDC) $(wildcard constraints/$(BLOCK)_*.sdc)
FLOW_LIB := $(addprefix flow/lib/,stage.tcl kit.tcl constraints.tcl reports.tcl scan.tcl layout.tcl) tools/hooks.tcl

FORCE:

# A stamp is rewritten only when the command or the sums of its inputs change,
# so each step reruns on a change of content and not of file dates
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/synth.sum: FORCE
	$(call stamp,$(synth_command),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_LIBS))

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth.sum
	@mkdir -p $(@D)
	@echo "synthesis of $(BLOCK), log in $(@D)/synth.log"
	$(synth_command) > $(@D)/synth.log 2>&1
	@cat $(@D)/results.rpt

synth: $(BUILD)/synth/$(BLOCK).v

# Layout stages, each from the database of the one before
STAGES := floorplan place cts grt drt finish
input_floorplan := $(BUILD)/synth/$(BLOCK).v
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

define stage_rules
$(BUILD)/$(1).sum: $(input_$(1)) FORCE
	$$(call stamp,$$(call stage_command,$(1)),$(input_$(1)) $(FLOW_LIB) $(SDC_FILES) flow/$(BLOCK)/setup.tcl $(scripts_$(1):%=flow/$(BLOCK)/%.tcl))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@echo "$(1) of $(BLOCK), log in $(BUILD)/$(1).log"
	$$(call stage_command,$(1)) > $(BUILD)/$(1).log 2>&1
	@cat $(BUILD)/$(1).summary

$(1): $(BUILD)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# GDS from the final DEF, and the final layout under the names that sign-off reads
$(BUILD)/gds.sum: $(BUILD)/finish.odb FORCE
	$(call stamp,$(call gds_command,$(BUILD)/finish.def,$(BUILD)/final.gds),$(BUILD)/finish.def flow/lib/merge_gds.py flow/$(BLOCK)/setup.tcl)

$(BUILD)/final.gds: $(BUILD)/gds.sum
	ln -sf finish.def $(BUILD)/final.def
	ln -sf finish.odb $(BUILD)/final.odb
	$(call gds_command,$(BUILD)/finish.def,$@) > $(BUILD)/gds.log 2>&1

finish: $(BUILD)/final.gds

# Abstract views: LEF and Liberty, each corner in a session of its own
ABSTRACT_FROM ?= finish
CORNERS := slow typ fast

$(BUILD)/abstract.sum: $(BUILD)/$(ABSTRACT_FROM).odb FORCE
	$(call stamp,$(call abstract_command,CORNER),$(BUILD)/$(ABSTRACT_FROM).odb flow/lib/abstract.tcl flow/lib/kit.tcl flow/lib/layout.tcl flow/$(BLOCK)/setup.tcl $(SDC_FILES))

$(BUILD)/abstract/$(BLOCK)_%.lib: $(BUILD)/abstract.sum
	@mkdir -p $(@D)
	$(call abstract_command,$*) > $(@D)/$*.log 2>&1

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
.PHONY: readme-picture
readme-picture: BLOCK := nfb_top
readme-picture:
	PICTURE_SUPPLIES=hidden $(call picture_command,build/nfb_top/finish.def,build/nfb_top/readme.png) > build/nfb_top/readme.picture.log 2>&1
	convert build/nfb_top/readme.png -resize 900x doc/images/nfb_top.png
