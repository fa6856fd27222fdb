# -----------------------------------------------------------------------------
# flow.mk: stock flow through placement with laypnr
# -----------------------------------------------------------------------------

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_OUT     ?= $(FLOW_ROOT)/build/tda/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow_work
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(FLOW_ROOT)/build/tda/synth/tda.v

FLOW_LAYPNR  := /usr/local/bin/laypnr
FLOW_OPEN    := openroad
FLOW_HASH    := $(FLOW_OUT)/hash
FLOW_REPORTS := $(FLOW_OUT)/reports
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/tda/$(FLOW_VARIANT)
FLOW_SRAMS   := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_SRAM_LEFS := $(foreach macro,$(FLOW_SRAMS),$(FLOW_OUT)/lef/$(macro).lef)

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  TDA_OUT=$(FLOW_OUT) \
  OPENROAD_EXE=$(FLOW_LAYPNR) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  NUM_CORES=$(FLOW_THREADS)

FLOW_ENV  = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_OUT=$(FLOW_OUT) FLOW_ROOT=$(FLOW_ROOT)
FLOW_TOOL = $(FLOW_ENV) $(FLOW_LAYPNR) -no_init -threads $(FLOW_THREADS) -exit

# Seconds of each stage, appended to the run-time table
FLOW_CLOCK = date +%s
FLOW_TIME  = echo "$(1) $$(( $$($(FLOW_CLOCK)) - $$start ))" >> $(FLOW_REPORTS)/times.txt

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------

# A stage runs again when the content of one of its inputs changed, never
# for a newer date alone: its hash file is rewritten only on a new hash
FLOW_SYNTH_INPUTS     = $(FLOW_NETLIST) $(FLOW_ROOT)/constraints/tda_func.sdc $(FLOW_ROOT)/flow/config.mk \
                        $(FLOW_SRAM_LEFS) $(foreach macro,$(FLOW_SRAMS),$(FLOW_ROOT)/build/tda/lib/$(macro).lib)
FLOW_FLOORPLAN_INPUTS = $(FLOW_HASH)/synth.hash $(FLOW_ROOT)/doc/interface.rst \
                        $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl notch.tcl scan_swap.tcl macros.tcl pins.tcl \
                          tap_check.tcl pdn.tcl grid_check.tcl write_def.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_HASH)/floorplan.hash $(FLOW_ROOT)/flow/channel_mouths.tcl
FLOW_REPORT_INPUTS    = $(FLOW_HASH)/place.hash $(FLOW_ROOT)/flow/placed_report.tcl
FLOW_IMAGE_INPUTS     = $(FLOW_HASH)/place.hash $(FLOW_ROOT)/flow/image.tcl

define flow_hash
	@mkdir -p $(@D)
	@{ $(FLOW_LAYPNR) -version; for input in $(1); do sha256sum < $$input || exit 1; done; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_HASH)/synth.hash: flow-force $(FLOW_SRAM_LEFS)
	$(call flow_hash,$(FLOW_SYNTH_INPUTS))

$(FLOW_HASH)/floorplan.hash: flow-force $(FLOW_OUT)/synth.done
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_HASH)/place.hash: flow-force $(FLOW_OUT)/floorplan.def
	$(call flow_hash,$(FLOW_PLACE_INPUTS))

$(FLOW_HASH)/report.hash: flow-force $(FLOW_OUT)/placed.def
	$(call flow_hash,$(FLOW_REPORT_INPUTS))

$(FLOW_HASH)/image.hash: flow-force $(FLOW_OUT)/placed.def
	$(call flow_hash,$(FLOW_IMAGE_INPUTS))

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------

# Run-time LEF copies give each input pin a gate area, which the kit's LEF
# lacks, so that antenna repair sees the SRAM inputs
$(FLOW_OUT)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(FLOW_OUT)/synth.done: $(FLOW_HASH)/synth.hash
	@mkdir -p $(FLOW_REPORTS)
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs/sky130hd/tda/$(FLOW_VARIANT)
	start=$$($(FLOW_CLOCK)); $(FLOW_ORFS) do-yosys do-1_synth && $(call FLOW_TIME,synth)
	touch $@

$(FLOW_OUT)/floorplan.def: $(FLOW_HASH)/floorplan.hash
	start=$$($(FLOW_CLOCK)); $(FLOW_ORFS) do-floorplan && $(call FLOW_TIME,floorplan)
	FLOW_STAGE=2_floorplan FLOW_DEF=$@ $(FLOW_TOOL) $(FLOW_ROOT)/flow/write_def.tcl

$(FLOW_OUT)/placed.def: $(FLOW_HASH)/place.hash
	start=$$($(FLOW_CLOCK)); $(FLOW_ORFS) do-place && $(call FLOW_TIME,place)
	FLOW_STAGE=3_place FLOW_DEF=$@ $(FLOW_TOOL) $(FLOW_ROOT)/flow/write_def.tcl

$(FLOW_REPORTS)/placed_timing.rpt: $(FLOW_HASH)/report.hash
	start=$$($(FLOW_CLOCK)); $(FLOW_TOOL) $(FLOW_ROOT)/flow/placed_report.tcl > $(FLOW_REPORTS)/placed_report.log 2>&1 \
	  || { tail -20 $(FLOW_REPORTS)/placed_report.log; exit 1; }; $(call FLOW_TIME,report)
	cat $@ $(FLOW_REPORTS)/placed_macro_reach.rpt

# The picture is drawn by the open tool, since laypnr draws none, and must
# stay under 300 kB
$(FLOW_ROOT)/doc/images/placed.png: $(FLOW_HASH)/image.hash
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_IMAGE=$@ \
	  $(FLOW_OPEN) -no_init -no_splash -exit $(FLOW_ROOT)/flow/image.tcl
	@size=$$(stat -c %s $@); if [ $$size -ge 307200 ]; then echo "$@ is $$size bytes"; rm $@; exit 1; fi

.PHONY: flow-synth flow-floorplan flow-place flow-report flow-image flow-check flow-check-test flow-clean
flow-synth:     $(FLOW_OUT)/synth.done
flow-floorplan: $(FLOW_OUT)/floorplan.def
flow-place:     $(FLOW_OUT)/placed.def $(FLOW_REPORTS)/placed_timing.rpt
flow-report:    $(FLOW_REPORTS)/placed_timing.rpt
flow-image:     $(FLOW_ROOT)/doc/images/placed.png

flow-check: $(FLOW_OUT)/placed.def
	$(FLOW_ENV) TDA_DEF=$(FLOW_OUT)/placed.def $(FLOW_OPEN) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

flow-check-test: $(FLOW_OUT)/placed.def
	$(FLOW_ENV) TDA_DEF=$(FLOW_OUT)/placed.def tclsh $(FLOW_ROOT)/scripts/test_check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_OUT) $(FLOW_WORK)
