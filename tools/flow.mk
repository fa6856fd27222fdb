# -----------------------------------------------------------------------------
# flow.mk: stock flow from netlist to GDS with laypnr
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
  LAYER_PARASITICS_FILE=$(FLOW_PARASITICS) \
  NUM_CORES=$(FLOW_THREADS)

# Wire values for every estimate of the flow and its reports
FLOW_PARASITICS = $(FLOW_ROOT)/tools/parasitics.tcl

FLOW_ENV  = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_OUT=$(FLOW_OUT) FLOW_ROOT=$(FLOW_ROOT) \
            FLOW_PARASITICS=$(FLOW_PARASITICS)
FLOW_TOOL = $(FLOW_ENV) $(FLOW_LAYPNR) -no_init -threads $(FLOW_THREADS) -exit

# Seconds of each stage, appended to the run-time table
FLOW_CLOCK = date +%s
FLOW_TIME  = echo "$(1) $$(( $$($(FLOW_CLOCK)) - $$start ))" >> $(FLOW_REPORTS)/times.txt

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------

# A stage runs again when the content of one of its inputs changed, never
# for a newer date alone: its hash file is rewritten only on a new hash
FLOW_SYNTH_INPUTS     = $(FLOW_NETLIST) $(FLOW_ROOT)/constraints/tda_func.sdc $(FLOW_ROOT)/flow/config.mk $(FLOW_PARASITICS) \
                        $(FLOW_SRAM_LEFS) $(foreach macro,$(FLOW_SRAMS),$(FLOW_ROOT)/build/tda/lib/$(macro).lib)
FLOW_FLOORPLAN_INPUTS = $(FLOW_HASH)/synth.hash $(FLOW_HASH)/pin_order.rst \
                        $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl notch.tcl scan_swap.tcl macros.tcl pins.tcl \
                          tap_check.tcl pdn.tcl grid_check.tcl write_def.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_HASH)/floorplan.hash \
                        $(addprefix $(FLOW_ROOT)/flow/,channel_mouths.tcl scan_stitch.tcl padding.tcl spares.tcl spares_fix.tcl)
FLOW_REPORT_INPUTS    = $(FLOW_HASH)/place.hash $(FLOW_ROOT)/flow/placed_report.tcl
FLOW_IMAGE_INPUTS     = $(FLOW_HASH)/place.hash $(FLOW_ROOT)/flow/image.tcl
FLOW_CTS_INPUTS       = $(FLOW_HASH)/place.hash $(FLOW_ROOT)/constraints/tda_shift.sdc \
                        $(addprefix $(FLOW_ROOT)/flow/,cts_repair.tcl stage_report.tcl)
FLOW_GRT_INPUTS       = $(FLOW_HASH)/cts.hash $(addprefix $(FLOW_ROOT)/flow/,route_layers.tcl grt_repair.tcl)
FLOW_ROUTE_INPUTS     = $(FLOW_HASH)/grt.hash
FLOW_FINAL_INPUTS     = $(FLOW_HASH)/route.hash \
                        $(addprefix $(FLOW_ROOT)/flow/,finish.tcl gds_final.py clock_report.tcl scan_trace.tcl)
FLOW_PICTURE_INPUTS   = $(FLOW_HASH)/final.hash $(FLOW_ROOT)/flow/pictures.tcl

# The hash also takes the tool's version
define flow_hash
	@mkdir -p $(@D)
	@{ $(FLOW_LAYPNR) -version; for input in $(1); do sha256sum < $$input || exit 1; done; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: flow-force
flow-force:

# The netlist and the SRAM views come from the synthesis include
$(FLOW_HASH)/synth.hash: flow-force $(FLOW_SRAM_LEFS) $(FLOW_NETLIST) \
  $(foreach macro,$(FLOW_SRAMS),$(FLOW_ROOT)/build/tda/lib/$(macro).lib)
	$(call flow_hash,$(FLOW_SYNTH_INPUTS))

# The pins follow the interface's pin order section alone, so edits to the
# rest of that document start no new floorplan
$(FLOW_HASH)/pin_order.rst: flow-force
	@mkdir -p $(@D)
	@sed -n '/^7\. Pin order/,$$p' $(FLOW_ROOT)/doc/interface.rst > $@.new
	@test -s $@.new || { echo "doc/interface.rst has no pin order section"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_HASH)/floorplan.hash: flow-force $(FLOW_OUT)/synth.done $(FLOW_HASH)/pin_order.rst
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_HASH)/place.hash: flow-force $(FLOW_OUT)/floorplan.def
	$(call flow_hash,$(FLOW_PLACE_INPUTS))

$(FLOW_HASH)/report.hash: flow-force $(FLOW_OUT)/placed.def
	$(call flow_hash,$(FLOW_REPORT_INPUTS))

$(FLOW_HASH)/image.hash: flow-force $(FLOW_OUT)/placed.def
	$(call flow_hash,$(FLOW_IMAGE_INPUTS))

$(FLOW_HASH)/cts.hash: flow-force $(FLOW_OUT)/placed.def
	$(call flow_hash,$(FLOW_CTS_INPUTS))

$(FLOW_HASH)/grt.hash: flow-force $(FLOW_OUT)/cts.def
	$(call flow_hash,$(FLOW_GRT_INPUTS))

$(FLOW_HASH)/route.hash: flow-force $(FLOW_OUT)/grt.def
	$(call flow_hash,$(FLOW_ROUTE_INPUTS))

$(FLOW_HASH)/final.hash: flow-force $(FLOW_OUT)/routed.def
	$(call flow_hash,$(FLOW_FINAL_INPUTS))

$(FLOW_HASH)/pictures.hash: flow-force $(FLOW_OUT)/final.def
	$(call flow_hash,$(FLOW_PICTURE_INPUTS))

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

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------

FLOW_CORNERS    = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Setup and hold of a saved stage at every corner, in both modes
FLOW_STAGE_REPORT = for corner in $(FLOW_CORNERS); do \
	  FLOW_STAGE=$(1) FLOW_CORNER=$$corner $(FLOW_TOOL) $(FLOW_ROOT)/flow/stage_report.tcl \
	    > $(FLOW_REPORTS)/$(1)_$$corner.log 2>&1 || { tail -20 $(FLOW_REPORTS)/$(1)_$$corner.log; exit 1; }; \
	done; cat $(foreach corner,$(FLOW_CORNERS),$(FLOW_REPORTS)/$(1)_$(corner).rpt)

$(FLOW_OUT)/cts.def: $(FLOW_HASH)/cts.hash
	start=$$($(FLOW_CLOCK)); $(FLOW_ORFS) do-cts && $(call FLOW_TIME,cts)
	FLOW_STAGE=4_cts FLOW_DEF=$@ $(FLOW_TOOL) $(FLOW_ROOT)/flow/write_def.tcl
	$(call FLOW_STAGE_REPORT,4_cts)

# Detailed routing starts only from global routes without overflow, even
# where tracks are left, and with setup nearly met
FLOW_ROUTE_FROM_WNS ?= -0.3

$(FLOW_OUT)/grt.def: $(FLOW_HASH)/grt.hash
	start=$$($(FLOW_CLOCK)); $(FLOW_ORFS) do-5_1_grt && $(call FLOW_TIME,grt)
	FLOW_STAGE=5_1_grt FLOW_DEF=$@ $(FLOW_TOOL) $(FLOW_ROOT)/flow/write_def.tcl
	$(call FLOW_STAGE_REPORT,5_1_grt)
	grep -A12 'Final congestion report' $(FLOW_WORK)/logs/sky130hd/tda/$(FLOW_VARIANT)/5_1_grt.log \
	  > $(FLOW_REPORTS)/grt_congestion.rpt

$(FLOW_OUT)/routed.def: $(FLOW_HASH)/route.hash
	@awk '$$1 == "Total" { overflow = $$NF } END { if (overflow != "0") { print "Global routing overflows by " overflow " tracks: not routed"; exit 1 } }' \
	  $(FLOW_REPORTS)/grt_congestion.rpt
	@awk -v least=$(FLOW_ROUTE_FROM_WNS) '$$1 == "5_1_grt" && $$3 == "func" && $$4 < least { print; bad = 1 } \
	  END { exit bad }' $(FLOW_REPORTS)/5_1_grt_ss_100C_1v60.rpt \
	  || { echo "Setup at global routing misses by more than $(FLOW_ROUTE_FROM_WNS) ns: not routed"; exit 1; }
	start=$$($(FLOW_CLOCK)); $(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && $(call FLOW_TIME,route)
	FLOW_STAGE=5_route FLOW_DEF=$@ $(FLOW_TOOL) $(FLOW_ROOT)/flow/write_def.tcl
	$(call FLOW_STAGE_REPORT,5_route)

# Final DEF and netlist with metal fill, then the GDS. The layer table is a
# run-time copy of the platform's, with its LEF paths counted from the DEF's
# folder and the fill mapped to the metals' fill datatype (28).
FLOW_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
FLOW_GDS_DIR  = $(FLOW_OUT)/gds
FLOW_LYT      = $(FLOW_GDS_DIR)/tda.lyt
FLOW_FILL_MAP = 'met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28';

$(FLOW_OUT)/final.def: $(FLOW_HASH)/final.hash
	start=$$($(FLOW_CLOCK)); $(FLOW_TOOL) $(FLOW_ROOT)/flow/finish.tcl > $(FLOW_REPORTS)/finish.log 2>&1 \
	  || { tail -20 $(FLOW_REPORTS)/finish.log; exit 1; }; $(call FLOW_TIME,finish)
	grep -E '^Fill' $(FLOW_REPORTS)/finish.log

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def
	@mkdir -p $(FLOW_GDS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sky130hd.lyt --output $(FLOW_LYT).new \
	  --lef-files $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_SRAM_LEFS) \
	  --reference-dir $(FLOW_OUT)
	sed "s|<layer-map>layer_map('|<layer-map>layer_map($(FLOW_FILL_MAP)'|" $(FLOW_LYT).new > $(FLOW_LYT)
	start=$$($(FLOW_CLOCK)); klayout -zz -rd design_name=tda -rd in_def=$< -rd out_file=$(FLOW_GDS_DIR)/merged.gds \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(FLOW_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  -rd seal_file="" -rd tech_file=$(FLOW_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_REPORTS)/gds.log 2>&1 \
	  && klayout -zz -rd source=$(FLOW_GDS_DIR)/merged.gds -rd target=$@ -r $(FLOW_ROOT)/flow/gds_final.py >> $(FLOW_REPORTS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_REPORTS)/gds.log; exit 1; }; $(call FLOW_TIME,gds)
	grep -E 'ERROR|pin shapes' $(FLOW_REPORTS)/gds.log

# Insertion delay and skew at every corner, SRAM clock pins included
$(FLOW_REPORTS)/clock.rpt: $(FLOW_OUT)/final.def
	for corner in $(FLOW_CORNERS); do \
	  FLOW_STAGE=5_route FLOW_CORNER=$$corner $(FLOW_TOOL) $(FLOW_ROOT)/flow/clock_report.tcl \
	    > $(FLOW_REPORTS)/clock_$$corner.log 2>&1 || { tail -20 $(FLOW_REPORTS)/clock_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(FLOW_CORNERS),$(FLOW_REPORTS)/clock_5_route_$(corner).rpt) > $@
	cat $@

# The clk tree level by level at ss, after the tree and after routing
$(FLOW_REPORTS)/clock_levels.rpt: $(FLOW_OUT)/final.def $(FLOW_ROOT)/flow/clock_levels.tcl
	for stage in 4_cts 5_route; do \
	  FLOW_STAGE=$$stage FLOW_CORNER=ss_100C_1v60 $(FLOW_TOOL) $(FLOW_ROOT)/flow/clock_levels.tcl \
	    > $(FLOW_REPORTS)/clock_levels_$$stage.log 2>&1 || { tail -20 $(FLOW_REPORTS)/clock_levels_$$stage.log; exit 1; }; \
	done
	cat $(FLOW_REPORTS)/clock_levels_4_cts_ss_100C_1v60.rpt $(FLOW_REPORTS)/clock_levels_5_route_ss_100C_1v60.rpt > $@

# Chains of the routed design, traced from each scan_in, against the list
$(FLOW_REPORTS)/scan_trace.rpt: $(FLOW_OUT)/final.def
	FLOW_STAGE=5_route TDA_SCAN_CHAINS=$(FLOW_OUT)/scan_chains.txt $(FLOW_TOOL) $(FLOW_ROOT)/flow/scan_trace.tcl > $@.log 2>&1 \
	  || { grep -E 'FAIL|Chain' $@.log; exit 1; }
	grep -E '^(Chain|Scan chains)' $@.log | tee $@

# Pictures of the routed block and its congestion, by the open tool, with
# the routing layers of the flow's settings
FLOW_LAYERS = $(shell sed -n 's/^export \(M[A-Z_]*ROUTING_LAYER\|TDA_LAYER_ADJUSTMENTS\) *= *\(.*\)/\1="\2"/p' $(FLOW_ROOT)/flow/config.mk)

$(FLOW_ROOT)/doc/images/routed.png: $(FLOW_HASH)/pictures.hash
	@mkdir -p $(@D)
	for picture in routed congestion; do \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_IMAGES=$(@D) FLOW_PICTURE=$$picture $(FLOW_LAYERS) \
	    $(FLOW_OPEN) -no_init -no_splash -exit $(FLOW_ROOT)/flow/pictures.tcl > $(FLOW_REPORTS)/$$picture.log 2>&1 \
	    || { tail -20 $(FLOW_REPORTS)/$$picture.log; exit 1; }; \
	done
	@for image in $@ $(@D)/congestion.png; do size=$$(stat -c %s $$image); \
	  if [ $$size -ge 307200 ]; then echo "$$image is $$size bytes"; rm $$image; exit 1; fi; done

# The picture is drawn by the open tool, since laypnr draws none, and must
# stay under 300 kB
$(FLOW_ROOT)/doc/images/placed.png: $(FLOW_HASH)/image.hash
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_IMAGE=$@ \
	  $(FLOW_OPEN) -no_init -no_splash -exit $(FLOW_ROOT)/flow/image.tcl
	@size=$$(stat -c %s $@); if [ $$size -ge 307200 ]; then echo "$@ is $$size bytes"; rm $@; exit 1; fi

.PHONY: flow-synth flow-floorplan flow-place flow-report flow-image flow-check flow-check-test flow-clean
.PHONY: flow-cts flow-grt flow-route flow-final flow-pictures
flow-synth:     $(FLOW_OUT)/synth.done
flow-floorplan: $(FLOW_OUT)/floorplan.def
flow-place:     $(FLOW_OUT)/placed.def $(FLOW_REPORTS)/placed_timing.rpt
flow-report:    $(FLOW_REPORTS)/placed_timing.rpt
flow-image:     $(FLOW_ROOT)/doc/images/placed.png
flow-cts:       $(FLOW_OUT)/cts.def
flow-grt:       $(FLOW_OUT)/grt.def
flow-route:     $(FLOW_OUT)/routed.def
flow-final:     $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds $(FLOW_REPORTS)/clock.rpt $(FLOW_REPORTS)/clock_levels.rpt \
                $(FLOW_REPORTS)/scan_trace.rpt
flow-pictures:  $(FLOW_ROOT)/doc/images/routed.png

flow-check: $(FLOW_OUT)/placed.def
	$(FLOW_ENV) TDA_DEF=$(FLOW_OUT)/placed.def $(TDA_LAYOUT_TOOL) $(FLOW_ROOT)/scripts/check_floorplan.tcl

flow-check-test: $(FLOW_OUT)/placed.def
	$(FLOW_ENV) TDA_DEF=$(FLOW_OUT)/placed.def tclsh $(FLOW_ROOT)/scripts/test_check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_OUT) $(FLOW_WORK)
