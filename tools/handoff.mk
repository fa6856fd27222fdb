# -----------------------------------------------------------------------------
# handoff.mk: hand-off views of a revision with laypnr
# -----------------------------------------------------------------------------

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Revision and its inputs
# -----------------------------------------------------------------------------

# The SRAMs and their views are the same in every revision, so the base
# flow's LEF copies and the SRAM Liberty copies serve all of them

REV ?= base
ifeq ($(REV),base)
HANDOFF_FROM ?= $(HANDOFF_ROOT)/build/tda/flow
else
HANDOFF_FROM ?= $(HANDOFF_ROOT)/build/eco/$(REV)/flow
endif
HANDOFF_OUT       ?= $(HANDOFF_ROOT)/build/handoff/$(REV)
HANDOFF_WORK       = $(HANDOFF_OUT)/work
HANDOFF_THREADS   ?= 4
HANDOFF_CORNERS    = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SRAMS      = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
HANDOFF_SRAM_LEFS ?= $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_ROOT)/build/tda/flow/lef/$(macro).lef)
HANDOFF_SRAM_LIBS ?= $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_ROOT)/build/tda/lib/$(macro).lib)
HANDOFF_FLOW_HOME ?= /opt/orfs/flow

# A sign-off run's folder, whose parasitics then replace the router's
# extraction. Its report must name the same final DEF.
HANDOFF_SIGNOFF ?=

HANDOFF_ENV  = FLOW_HOME=$(HANDOFF_FLOW_HOME) FLOW_PARASITICS=$(HANDOFF_ROOT)/tools/parasitics.tcl \
               HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_OUT=$(HANDOFF_OUT) \
               HANDOFF_SRAM_LEFS="$(HANDOFF_SRAM_LEFS)" HANDOFF_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" \
               HANDOFF_SDC=$(HANDOFF_WORK)/tda_func_model.sdc HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
HANDOFF_TOOL = $(HANDOFF_ENV) laypnr -no_init -threads $(HANDOFF_THREADS) -exit

HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/tda_$(corner).lib)
HANDOFF_VIEWS = $(HANDOFF_OUT)/tda.gds $(HANDOFF_OUT)/tda.lef $(HANDOFF_LIBS) \
                $(HANDOFF_OUT)/tda_func.sdc $(HANDOFF_OUT)/tda_shift.sdc $(HANDOFF_OUT)/manifest.txt

.PHONY: handoff handoff-check
handoff: $(HANDOFF_VIEWS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

$(HANDOFF_OUT)/tda.gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/tda_%.sdc: $(HANDOFF_ROOT)/constraints/tda_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing model's SDC leaves out the input drivers
$(HANDOFF_WORK)/tda_func_model.sdc: $(HANDOFF_ROOT)/constraints/tda_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

# Abstract, both netlists and the pin table come from one session
$(HANDOFF_OUT)/tda.lef: $(HANDOFF_FROM)/final.def $(HANDOFF_SRAM_LEFS) $(HANDOFF_ROOT)/flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_TOOL) $(HANDOFF_ROOT)/flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	grep -E '^(Notch|Abstract)' $(HANDOFF_WORK)/views.log

# Each corner's model is written in a session of its own, because with
# several corners loaded the fast model takes the slow corner's delays
$(HANDOFF_OUT)/tda_%.lib: $(HANDOFF_FROM)/final.def $(HANDOFF_WORK)/tda_func_model.sdc $(HANDOFF_SRAM_LEFS) \
  $(HANDOFF_SRAM_LIBS) $(HANDOFF_ROOT)/flow/handoff_timing.tcl $(HANDOFF_ROOT)/tools/parasitics.tcl
	@mkdir -p $(@D)
	$(if $(HANDOFF_SIGNOFF),hash=$$(sha256sum < $(HANDOFF_FROM)/final.def | cut -c1-64); \
	  python3 -c 'import json; import sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["inputs"].values())' \
	    $(HANDOFF_SIGNOFF)/report.json $$hash || { echo "$(HANDOFF_SIGNOFF) was not run on $(HANDOFF_FROM)/final.def"; exit 1; })
	HANDOFF_CORNER=$* $(HANDOFF_TOOL) $(HANDOFF_ROOT)/flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	grep -E '^$*:' $(HANDOFF_WORK)/timing_$*.log

# Inputs and views with their hashes, so that a view names the layout it came from
$(HANDOFF_OUT)/manifest.txt: $(filter-out $(HANDOFF_OUT)/manifest.txt,$(HANDOFF_VIEWS))
	{ echo "Hand-off views of revision $(REV), written by make handoff (tools/handoff.mk)"; \
	  echo "Tool: $$(laypnr -version)"; \
	  echo "Parasitics: $(if $(HANDOFF_SIGNOFF),those of the sign-off run in $(HANDOFF_SIGNOFF),the router's extraction with the kit's rules of each corner)"; \
	  cd $(HANDOFF_ROOT) && git log -1 --format='Checkout: %h %s' 2>/dev/null; \
	  git diff --quiet HEAD 2>/dev/null || echo "The checkout has changes that are not committed"; \
	  echo; echo "Inputs"; \
	  for input in $(HANDOFF_FROM)/final.def $(HANDOFF_FROM)/final.gds $(HANDOFF_SRAM_LEFS) $(HANDOFF_SRAM_LIBS); do \
	    printf '%s  %s\n' "$$(sha256sum < $$input | cut -c1-64)" "$${input#$(HANDOFF_ROOT)/}"; done; \
	  echo; echo "Views"; \
	  cd $(HANDOFF_OUT) && for view in $$(ls | grep -v -e '^work$$' -e '^check$$' -e '^manifest.txt$$'); do \
	    printf '%s  %12d  %s\n' "$$(sha256sum < $$view | cut -c1-64)" "$$(stat -c %s $$view)" "$$view"; done; \
	} > $@
	cat $@

# -----------------------------------------------------------------------------
# Model against the block
# -----------------------------------------------------------------------------

HANDOFF_CHECK_CORNER ?= ss_100C_1v60
HANDOFF_CHECK        ?= $(HANDOFF_OUT)/check
HANDOFF_CHECK_ENV    = $(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) \
                       HANDOFF_SPEF=$(HANDOFF_OUT)/tda_$(HANDOFF_CHECK_CORNER).spef \
                       HANDOFF_CHECK_TOOL="laypnr -no_init -threads $(HANDOFF_THREADS) -exit"

# The check on the model as built, then its own test on an edited copy
handoff-check: $(HANDOFF_OUT)/tda_$(HANDOFF_CHECK_CORNER).lib
	@mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_CHECK_ENV) HANDOFF_MODEL=$< HANDOFF_REPORT=$(HANDOFF_CHECK)/model_check.rpt \
	  laypnr -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/handoff_check.tcl \
	  > $(HANDOFF_CHECK)/model_check.log 2>&1 \
	  || { grep -s 'FAIL' $(HANDOFF_CHECK)/model_check.rpt; tail -5 $(HANDOFF_CHECK)/model_check.log; exit 1; }
	tail -4 $(HANDOFF_CHECK)/model_check.rpt
	$(HANDOFF_CHECK_ENV) HANDOFF_MODEL=$< HANDOFF_TEST=$(HANDOFF_CHECK)/test \
	  bash $(HANDOFF_ROOT)/scripts/test_handoff_check.sh
