# -----------------------------------------------------------------------------
# handoff.mk: hand-off views of a revision with laypnr
# -----------------------------------------------------------------------------

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Revision and its inputs
# -----------------------------------------------------------------------------

# The SRAMs and their views are the same in every revision, so the base
# flow's LEF copies and the SRAM Liberty copies serve all of them. The speed
# grade is a layout of its own in its patched copy, whose constraints carry
# its period, and its metal-only ECO takes the constraints of its own copy.

# Each delivered revision is the mend of the reset-domain crossings on the
# layout of that revision.
REV ?= base
ifeq ($(REV),base)
HANDOFF_FROM        ?= $(HANDOFF_ROOT)/build/eco/tda_rdc/flow
HANDOFF_LEVEL       ?= tda
else ifneq ($(filter tda_100 tda_100_eco3,$(REV)),)
HANDOFF_FROM        ?= $(HANDOFF_ROOT)/build/eco/$(REV)_rdc/flow
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/build/eco/$(REV)_rdc/src/constraints
else
HANDOFF_FROM        ?= $(HANDOFF_ROOT)/build/eco/$(REV)_rdc/flow
endif
HANDOFF_LEVEL       ?= $(REV)
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/constraints
HANDOFF_OUT         ?= $(HANDOFF_ROOT)/build/handoff/$(REV)
HANDOFF_WORK         = $(HANDOFF_OUT)/work
HANDOFF_THREADS     ?= 4
HANDOFF_MODES        = func shift
HANDOFF_CORNERS      = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SRAMS        = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
HANDOFF_SRAM_LEFS   ?= $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_ROOT)/build/tda/flow/lef/$(macro).lef)
HANDOFF_SRAM_LIBS   ?= $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_ROOT)/build/tda/lib/$(macro).lib)
HANDOFF_FLOW_HOME   ?= /opt/orfs/flow

# The level's sign-off run, whose parasitics replace the router's extraction
# and whose port slack the delivered views must reproduce. Its report must
# name the same final DEF. HANDOFF_SIGNOFF= builds trial views from the
# router's extraction, which then miss sign-off's slack by up to 0.35 ns.
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/$(HANDOFF_LEVEL)

HANDOFF_ENV  = FLOW_HOME=$(HANDOFF_FLOW_HOME) FLOW_PARASITICS=$(HANDOFF_ROOT)/tools/parasitics.tcl \
               HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
               HANDOFF_SRAM_LEFS="$(HANDOFF_SRAM_LEFS)" HANDOFF_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" \
               HANDOFF_SDC=$(HANDOFF_WORK)/tda_func_model.sdc HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
HANDOFF_TOOL = $(HANDOFF_ENV) laypnr -no_init -threads $(HANDOFF_THREADS) -exit

HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/tda_$(corner).lib)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/tda_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF_OUT)/tda.gds $(HANDOFF_OUT)/tda.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_OUT)/manifest.txt

# Files of the hand-off, written beside the views by the same recipes
HANDOFF_FILES = tda.gds tda.lef tda.v tda_pg.v tda_pins.csv \
                $(foreach corner,$(HANDOFF_CORNERS),tda_$(corner).lib tda_$(corner).spef) $(notdir $(HANDOFF_SDCS))

.PHONY: handoff handoff-check handoff-check-model handoff-check-slack
handoff: $(HANDOFF_VIEWS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

$(HANDOFF_OUT)/tda.gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The timing model's SDC leaves out the input drivers
$(HANDOFF_WORK)/tda_func_model.sdc: $(HANDOFF_CONSTRAINTS)/tda_func.sdc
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

# The SDC of each mode and corner stands alone: every port delay is the
# budget with the mean clock arrival at the registers resolved for this layout
# and corner. Each is written in a session of its own, as the models are.
define handoff_sdc
$$(HANDOFF_OUT)/tda_$(1)_%.sdc: $$(HANDOFF_OUT)/tda_%.lib $$(HANDOFF_FROM)/final.def $$(HANDOFF_CONSTRAINTS)/tda_$(1).sdc \
  $$(HANDOFF_ROOT)/flow/handoff_sdc.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* $$(HANDOFF_TOOL) $$(HANDOFF_ROOT)/flow/handoff_sdc.tcl > $$(HANDOFF_WORK)/sdc_$(1)_$$*.log 2>&1 \
	  || { tail -20 $$(HANDOFF_WORK)/sdc_$(1)_$$*.log; exit 1; }
	grep -E '^$$* $(1):' $$(HANDOFF_WORK)/sdc_$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# Inputs and views with their hashes, so that a view names the layout it came from
$(HANDOFF_OUT)/manifest.txt: $(filter-out $(HANDOFF_OUT)/manifest.txt,$(HANDOFF_VIEWS))
	{ echo "Hand-off views of revision $(REV), written by make handoff (tools/handoff.mk)"; \
	  echo "Tool: $$(laypnr -version)"; \
	  echo "Parasitics: $(if $(HANDOFF_SIGNOFF),those of the sign-off run in $(HANDOFF_SIGNOFF:$(HANDOFF_ROOT)/%=%),the router's extraction with the kit's rules of each corner)"; \
	  cd $(HANDOFF_ROOT) && git log -1 --format='Checkout: %h %s' 2>/dev/null; \
	  git diff --quiet HEAD 2>/dev/null || echo "The checkout has changes that are not committed"; \
	  echo; echo "Inputs"; \
	  for input in $(HANDOFF_FROM)/final.def $(HANDOFF_FROM)/final.gds $(HANDOFF_SRAM_LEFS) $(HANDOFF_SRAM_LIBS) \
	               $(HANDOFF_CONSTRAINTS)/tda_func.sdc $(HANDOFF_CONSTRAINTS)/tda_shift.sdc; do \
	    printf '%s  %s\n' "$$(sha256sum < $$input | cut -c1-64)" "$${input#$(HANDOFF_ROOT)/}"; done; \
	  echo; echo "Views"; \
	  cd $(HANDOFF_OUT) && for view in $(HANDOFF_FILES); do \
	    printf '%s  %12d  %s\n' "$$(sha256sum < $$view | cut -c1-64)" "$$(stat -c %s $$view)" "$$view"; done; \
	} > $@
	cat $@

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------

handoff-check: handoff-check-model handoff-check-slack

HANDOFF_CHECK_CORNER ?= ss_100C_1v60
HANDOFF_CHECK        ?= $(HANDOFF_OUT)/check
HANDOFF_CHECK_ENV    = $(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) \
                       HANDOFF_SPEF=$(HANDOFF_OUT)/tda_$(HANDOFF_CHECK_CORNER).spef \
                       HANDOFF_CHECK_TOOL="laypnr -no_init -threads $(HANDOFF_THREADS) -exit"

# Each corner's model against the routed block at that corner, since a model
# written with another corner loaded would give the fast view the slow delays;
# then the check's own tests: an edited arc, and the slow model read as the
# fast corner's
HANDOFF_MODEL_ENV = $(HANDOFF_ENV) HANDOFF_CHECK_TOOL="laypnr -no_init -threads $(HANDOFF_THREADS) -exit"

handoff-check-model: $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_CHECK)
	failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_MODEL_ENV) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_OUT)/tda_$$corner.spef \
	    HANDOFF_MODEL=$(HANDOFF_OUT)/tda_$$corner.lib HANDOFF_REPORT=$(HANDOFF_CHECK)/model_check_$$corner.rpt \
	    laypnr -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/handoff_check.tcl \
	    > $(HANDOFF_CHECK)/model_check_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  echo "$$corner: $$(tail -2 $(HANDOFF_CHECK)/model_check_$$corner.rpt | head -1)"; \
	done; \
	if [ -n "$$failed" ]; then grep -sh 'FAIL$$' $(HANDOFF_CHECK)/model_check_*.rpt; echo "model check failed:$$failed"; exit 1; fi
	$(HANDOFF_CHECK_ENV) HANDOFF_MODEL=$(HANDOFF_OUT)/tda_$(HANDOFF_CHECK_CORNER).lib HANDOFF_TEST=$(HANDOFF_CHECK)/test \
	  bash $(HANDOFF_ROOT)/scripts/test_handoff_check.sh model
	$(HANDOFF_MODEL_ENV) HANDOFF_CORNER=ff_n40C_1v95 HANDOFF_SPEF=$(HANDOFF_OUT)/tda_ff_n40C_1v95.spef \
	  HANDOFF_MODEL=$(HANDOFF_OUT)/tda_ss_100C_1v60.lib HANDOFF_TEST=$(HANDOFF_CHECK)/test \
	  bash $(HANDOFF_ROOT)/scripts/test_handoff_check.sh model_corner

# Port slack of a session that reads the delivered views alone, against the
# sign-off run's figures, at every mode and corner that the run judged. The
# session runs in OpenSTA, the timer that sign-off runs, because laypnr's
# timer takes another path at some inputs' hold checks (77 ps at
# front_evt_close in the base revision).
HANDOFF_STA       ?= sta -no_init -no_splash -exit
HANDOFF_SLACK_ENV  = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SRAMS="$(HANDOFF_SRAMS)" HANDOFF_SLACK_TOOL="$(HANDOFF_STA)"

handoff-check-slack: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK)
	@test -n "$(HANDOFF_SIGNOFF)" || { echo "the port slack check needs a sign-off run (HANDOFF_SIGNOFF)"; exit 1; }
	runs=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    sys.argv[2] in report["inputs"].values() or sys.exit(sys.argv[1] + " was not run on " + sys.argv[3]); \
	    runs = sorted({"/".join(item["name"].split("/")[1:]) for item in report["checks"].get("slack", {}).get("items", []) \
	                   if item["name"].count("/") == 2}); \
	    runs or sys.exit(sys.argv[1] + " holds no slack figures"); print(" ".join(runs))' \
	    $(HANDOFF_SIGNOFF)/report.json "$$(sha256sum < $(HANDOFF_FROM)/final.def | cut -c1-64)" $(HANDOFF_FROM)/final.def) \
	  || exit 1; \
	failed=""; \
	for run in $$runs; do \
	  mode=$${run%/*}; corner=$${run#*/}; \
	  $(HANDOFF_SLACK_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_VIEW_SDC=$(HANDOFF_OUT)/tda_$${mode}_$$corner.sdc \
	    HANDOFF_FACTS=$(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/sta.tsv HANDOFF_REPORT=$(HANDOFF_CHECK)/slack_$${mode}_$$corner.rpt \
	    $(HANDOFF_STA) $(HANDOFF_ROOT)/scripts/handoff_slack.tcl > $(HANDOFF_CHECK)/slack_$${mode}_$$corner.log 2>&1 \
	    || failed="$$failed $$run"; \
	  tail -1 $(HANDOFF_CHECK)/slack_$${mode}_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then grep -h 'FAIL$$' $(HANDOFF_CHECK)/slack_*.rpt; echo "port slack check failed:$$failed"; exit 1; fi
	$(HANDOFF_SLACK_ENV) HANDOFF_MODE=func HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_OUT)/tda_func_$(HANDOFF_CHECK_CORNER).sdc \
	  HANDOFF_FACTS=$(HANDOFF_SIGNOFF)/timing/func/$(HANDOFF_CHECK_CORNER)/sta.tsv HANDOFF_TEST=$(HANDOFF_CHECK)/test \
	  bash $(HANDOFF_ROOT)/scripts/test_handoff_check.sh slack
