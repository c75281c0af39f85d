# Slack by path class

.PHONY: slack-classes

# Slack by path class of routed layouts, one session a level, mode and
# corner at one grade, then a summary over the sessions found. Each level's
# netlist and parasitics come from its sign-off run, and the top's view of the
# partition from the partition's abstract.
#
# The partition and the top are timed in openroad, which sign-off times with.
# laypnr times an output delay that has a reference pin from the early clock
# arrival at that pin and credits CRPR, where sign-off takes the late arrival:
# on release 1.4 at 130 MHz it read the partition's worst setup at slow 0.090 ns
# under sign-off's +0.476 ns, and the top's paths to its outputs up to 0.2 ns
# under. The flat level is timed in laypnr, since openroad leaves the nets
# across the partitions' edges without parasitics.
CLASSES_DIR ?= build/classes
CLASSES_TOP ?= build/signoff/nfb_top
CLASSES_PARTITION ?= build/signoff/nfb_slice
CLASSES_ABSTRACT ?= build/nfb_slice/abstract
CLASSES_LEVELS ?= nfb_slice nfb_top flat
CLASSES_MODES ?= func shift
CLASSES_CORNERS ?= slow fast
CLASSES_GRADE = $(or $(GRADE),150)
classes_shell_nfb_slice = openroad -exit -no_splash -threads $(THREADS)
classes_shell_nfb_top = openroad -exit -no_splash -threads $(THREADS)
classes_shell_flat = laypnr -exit -no_splash -threads $(THREADS)
classes_inputs = GRADE=$(CLASSES_GRADE) CLASSES_DIR=$(CLASSES_DIR) CLASSES_TOP=$(CLASSES_TOP) \
  CLASSES_PARTITION=$(CLASSES_PARTITION) CLASSES_ABSTRACT=$(CLASSES_ABSTRACT)

# Session of level $(1) in mode $(2) at corner $(3)
define classes_session
	@echo "slack classes: $(1), $(2) at $(3), grade $(CLASSES_GRADE), log in $(CLASSES_DIR)/$(1)_$(2)_$(3)_$(CLASSES_GRADE).log"
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) $(classes_inputs) timeout 1800 $(classes_shell_$(1)) scripts/slack_classes.tcl \
	  > $(CLASSES_DIR)/$(1)_$(2)_$(3)_$(CLASSES_GRADE).log 2>&1 \
	  && tail -n 1 $(CLASSES_DIR)/$(1)_$(2)_$(3)_$(CLASSES_GRADE).log \
	  || echo "slack classes: $(1), $(2) at $(3) stopped, see its log"

endef

slack-classes:
	@mkdir -p $(CLASSES_DIR)
	$(foreach level,$(CLASSES_LEVELS),$(foreach mode,$(CLASSES_MODES),$(foreach corner,$(CLASSES_CORNERS),\
	  $(call classes_session,$(level),$(mode),$(corner)))))
	@$(classes_inputs) LEVELS="$(CLASSES_LEVELS)" MODES="$(CLASSES_MODES)" CORNERS="$(CLASSES_CORNERS)" \
	  tclsh scripts/slack_classes.tcl
