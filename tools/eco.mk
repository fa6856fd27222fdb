# -----------------------------------------------------------------------------
# eco.mk: ECO layouts with laypnr, their checks and equivalence
# -----------------------------------------------------------------------------

include $(FLOW_ROOT)/flow/eco_config.mk

ECO_LAYOUT_BUILD     := $(FLOW_ROOT)/build/eco
ECO_LAYOUT_REVISIONS := tda_eco1 tda_eco2 tda_rdc tda_eco1_rdc tda_eco2_rdc
ECO_LAYOUT_THREADS   ?= 4

# Each revision starts from the routed database of the one before it
ECO_START_ODB_tda_eco1    = $(FLOW_RESULTS)/5_route.odb
ECO_START_DEF_tda_eco1    = $(FLOW_OUT)/final.def
ECO_START_CHAINS_tda_eco1 = $(FLOW_OUT)/scan_chains.txt
ECO_START_ODB_tda_eco2    = $(ECO_LAYOUT_BUILD)/tda_eco1/flow/final.odb
ECO_START_DEF_tda_eco2    = $(ECO_LAYOUT_BUILD)/tda_eco1/flow/final.def
ECO_START_CHAINS_tda_eco2 = $(ECO_LAYOUT_BUILD)/tda_eco1/flow/scan_chains.txt

# The mend of the reset-domain crossings edits each delivered revision last
ECO_START_ODB_tda_rdc         = $(FLOW_RESULTS)/5_route.odb
ECO_START_DEF_tda_rdc         = $(FLOW_OUT)/final.def
ECO_START_CHAINS_tda_rdc      = $(FLOW_OUT)/scan_chains.txt
ECO_START_ODB_tda_eco1_rdc    = $(ECO_LAYOUT_BUILD)/tda_eco1/flow/final.odb
ECO_START_DEF_tda_eco1_rdc    = $(ECO_LAYOUT_BUILD)/tda_eco1/flow/final.def
ECO_START_CHAINS_tda_eco1_rdc = $(ECO_LAYOUT_BUILD)/tda_eco1/flow/scan_chains.txt
ECO_START_ODB_tda_eco2_rdc    = $(ECO_LAYOUT_BUILD)/tda_eco2/flow/final.odb
ECO_START_DEF_tda_eco2_rdc    = $(ECO_LAYOUT_BUILD)/tda_eco2/flow/final.def
ECO_START_CHAINS_tda_eco2_rdc = $(ECO_LAYOUT_BUILD)/tda_eco2/flow/scan_chains.txt

# Sign-off's parasitics of each start, used only for the timing before the
# edit and only when they belong to the start's DEF
ECO_SPEF_tda_eco1 ?= $(FLOW_ROOT)/build/signoff/tda/parasitics
ECO_SPEF_tda_eco2 ?= $(FLOW_ROOT)/build/signoff/tda_eco1/parasitics
ECO_SPEF_tda_rdc      ?= $(FLOW_ROOT)/build/signoff/tda/parasitics
ECO_SPEF_tda_eco1_rdc ?= $(FLOW_ROOT)/build/signoff/tda_eco1/parasitics
ECO_SPEF_tda_eco2_rdc ?= $(FLOW_ROOT)/build/signoff/tda_eco2/parasitics

# Settings of the flow that the ECO runs keep: routing layers, tie cell,
# antenna diode, and the platform's filler cells
ECO_FLOW_SETTINGS = $(shell sed -n 's/^export \(M[A-Z_]*ROUTING_LAYER\|TDA_LAYER_ADJUSTMENTS\|TDA_TIE_CELL\|TDA_ANTENNA_DIODE\) *= *\(.*\)/\1="\2"/p' \
                      $(FLOW_ROOT)/flow/config.mk) \
                    FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS *?= *//p' $(FLOW_HOME)/platforms/sky130hd/config.mk)"

ECO_LAYOUT_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_patch.tcl route_layers.tcl padding.tcl eco_config.mk config.mk)

# -----------------------------------------------------------------------------
# One revision
# -----------------------------------------------------------------------------

# $(1) is the revision. The layout is redone when the hash of its inputs or
# the tool's version changes; the parasitics only feed a report and stay out.
define eco_revision
ECO_NETLIST_$(1) = $(ECO_LAYOUT_BUILD)/$(1)/src/build/tda/synth/tda.v
ECO_INPUTS_$(1)  = $$(ECO_START_ODB_$(1)) $$(ECO_START_DEF_$(1)) $$(ECO_START_CHAINS_$(1)) $$(ECO_NETLIST_$(1)) \
                   $$(ECO_LAYOUT_SCRIPTS) $$(FLOW_PARASITICS) $$(FLOW_ROOT)/constraints/tda_func.sdc \
                   $$(foreach macro,$$(FLOW_SRAMS),$$(FLOW_ROOT)/build/tda/lib/$$(macro).lib)

$$(ECO_FLOW_$(1))/hash/eco.hash: flow-force eco-synth-$(1) $$(ECO_START_DEF_$(1))
	$$(call flow_hash,$$(ECO_INPUTS_$(1)))

$$(ECO_FLOW_$(1))/final.def: $$(ECO_FLOW_$(1))/hash/eco.hash
	@mkdir -p $$(ECO_FLOW_$(1))/reports
	start=$$$$(date +%s); \
	FLOW_ROOT=$$(FLOW_ROOT) FLOW_HOME=$$(FLOW_HOME) FLOW_PARASITICS=$$(FLOW_PARASITICS) $$(ECO_FLOW_SETTINGS) \
	ECO_START=$$(ECO_START_ODB_$(1)) ECO_START_DEF=$$(ECO_START_DEF_$(1)) ECO_CHAINS=$$(ECO_START_CHAINS_$(1)) \
	ECO_NETLIST=$$(ECO_NETLIST_$(1)) ECO_SPEF_DIR=$$(ECO_SPEF_$(1)) ECO_OUT=$$(ECO_FLOW_$(1)) ECO_PREFIX=$$(ECO_PREFIX_$(1)) \
	ECO_REPAIR_MARGIN=$$(ECO_REPAIR_MARGIN_$(1)) \
	  $$(FLOW_LAYPNR) -no_init -threads $$(ECO_LAYOUT_THREADS) -exit $$(FLOW_ROOT)/flow/eco.tcl \
	  > $$(ECO_FLOW_$(1))/reports/eco.log 2>&1 || { tail -20 $$(ECO_FLOW_$(1))/reports/eco.log; exit 1; }; \
	echo "eco $$$$(( $$$$(date +%s) - start ))" >> $$(ECO_FLOW_$(1))/reports/times.txt
	grep -E '^(Endpoints|Registers|Cells|Nets|Parasitics|  (ss|tt|ff)_)' $$(ECO_FLOW_$(1))/reports/eco.rpt
endef

# Outputs, checks and equivalence of every revision, whichever script made
# its layout
define eco_outputs
ECO_FLOW_$(1) = $(ECO_LAYOUT_BUILD)/$(1)/flow
ECO_SRC_$(1)  = $(ECO_LAYOUT_BUILD)/$(1)/src

# GDS merge as for the base, with the layer table's LEF paths counted from
# this revision's folder
$$(ECO_FLOW_$(1))/final.gds: $$(ECO_FLOW_$(1))/final.def
	@mkdir -p $$(ECO_FLOW_$(1))/gds
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(FLOW_PLATFORM)/sky130hd.lyt \
	  --output $$(ECO_FLOW_$(1))/gds/tda.lyt.new \
	  --lef-files $$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $$(FLOW_SRAM_LEFS) \
	  --reference-dir $$(ECO_FLOW_$(1))
	sed "s|<layer-map>layer_map('|<layer-map>layer_map($$(FLOW_FILL_MAP)'|" $$(ECO_FLOW_$(1))/gds/tda.lyt.new \
	  > $$(ECO_FLOW_$(1))/gds/tda.lyt
	klayout -zz -rd design_name=tda -rd in_def=$$< -rd out_file=$$(ECO_FLOW_$(1))/gds/merged.gds \
	  -rd in_files="$$(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $$(foreach macro,$$(FLOW_SRAMS),$$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$$(macro).gds)" \
	  -rd seal_file="" -rd tech_file=$$(ECO_FLOW_$(1))/gds/tda.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $$(ECO_FLOW_$(1))/reports/gds.log 2>&1 \
	  && klayout -zz -rd source=$$(ECO_FLOW_$(1))/gds/merged.gds -rd target=$$@ -r $$(FLOW_ROOT)/flow/gds_final.py \
	    >> $$(ECO_FLOW_$(1))/reports/gds.log 2>&1 \
	  || { tail -20 $$(ECO_FLOW_$(1))/reports/gds.log; exit 1; }
	grep -E 'ERROR|pin shapes' $$(ECO_FLOW_$(1))/reports/gds.log

# Chains of the patched layout, traced from each scan_in, against its list
$$(ECO_FLOW_$(1))/reports/scan_trace.rpt: $$(ECO_FLOW_$(1))/final.def
	FLOW_RESULTS=$$(ECO_FLOW_$(1)) FLOW_STAGE=final TDA_SCAN_CHAINS=$$(ECO_FLOW_$(1))/scan_chains.txt \
	  $$(FLOW_LAYPNR) -no_init -threads $$(ECO_LAYOUT_THREADS) -exit $$(FLOW_ROOT)/flow/scan_trace.tcl > $$@.log 2>&1 \
	  || { grep -E 'FAIL|Chain' $$@.log; exit 1; }
	grep -E '^(Chain|Scan chains)' $$@.log | tee $$@

# SRAM placement and the grid's straps against the start
$$(ECO_FLOW_$(1))/reports/frozen.rpt: $$(ECO_FLOW_$(1))/final.def $$(ECO_START_DEF_$(1)) $$(FLOW_ROOT)/scripts/eco_frozen.py
	python3 $$(FLOW_ROOT)/scripts/eco_frozen.py $$(ECO_START_DEF_$(1)) $$< > $$@.log 2>&1; \
	  status=$$$$?; cat $$@.log; test $$$$status -eq 0 && mv $$@.log $$@

$$(ECO_FLOW_$(1))/reports/frozen_test.rpt: $$(ECO_FLOW_$(1))/final.def $$(FLOW_ROOT)/scripts/eco_frozen.py \
  $$(FLOW_ROOT)/scripts/test_eco_frozen.sh
	bash $$(FLOW_ROOT)/scripts/test_eco_frozen.sh $$(ECO_START_DEF_$(1)) $$< $$(ECO_FLOW_$(1))/frozen_test > $$@.log 2>&1; \
	  status=$$$$?; cat $$@.log; test $$$$status -eq 0 && mv $$@.log $$@

.PHONY: eco-layout-$(1) eco-checks-$(1) eco-equivalence-$(1)
eco-layout-$(1): $$(ECO_FLOW_$(1))/final.def $$(ECO_FLOW_$(1))/final.gds

# Scan shift and four-state reset simulations of the patched netlist, run in
# the patched copy so that they take its RTL and synthesized netlist
eco-checks-$(1): $$(ECO_FLOW_$(1))/reports/scan_trace.rpt $$(ECO_FLOW_$(1))/reports/frozen.rpt \
  $$(ECO_FLOW_$(1))/reports/frozen_test.rpt
	$$(MAKE) -C $$(ECO_SRC_$(1)) -f scripts/checks.mk scan-shift xcheck CHECKS_FLOW=$$(ECO_FLOW_$(1)) CHECKS_OUT=$$(ECO_FLOW_$(1))/checks

# The patched netlist against the patched RTL, by the copy's own job
eco-equivalence-$(1): $$(ECO_FLOW_$(1))/final.def
	$$(MAKE) -C $$(ECO_SRC_$(1)) -f tools/synth.mk equivalence EQ_NETLIST=$$(ECO_FLOW_$(1))/final.v
endef

$(foreach revision,$(ECO_LAYOUT_REVISIONS),$(eval $(call eco_outputs,$(revision))))
$(foreach revision,$(ECO_LAYOUT_REVISIONS),$(eval $(call eco_revision,$(revision))))

.PHONY: eco-layout eco-checks eco-equivalence
eco-layout:      $(ECO_LAYOUT_REVISIONS:%=eco-layout-%)
eco-checks:      $(ECO_LAYOUT_REVISIONS:%=eco-checks-%)
eco-equivalence: $(ECO_LAYOUT_REVISIONS:%=eco-equivalence-%)

# -----------------------------------------------------------------------------
# Metal-only revisions
# -----------------------------------------------------------------------------

include $(FLOW_ROOT)/flow/eco_metal_config.mk

ECO_METAL_REVISIONS := tda_100_eco3 tda_100_rdc tda_100_eco3_rdc

# The third ECO starts from the grade's revision B, laid out in its copy
ECO_GRADE_SRC                 = $(ECO_LAYOUT_BUILD)/tda_100/src
ECO_START_ODB_tda_100_eco3    = $(ECO_GRADE_SRC)/build/flow_work/results/sky130hd/tda/base/5_route.odb
ECO_START_DEF_tda_100_eco3    = $(ECO_GRADE_SRC)/build/tda/flow/final.def
ECO_START_CHAINS_tda_100_eco3 = $(ECO_GRADE_SRC)/build/tda/flow/scan_chains.txt

# The mend of the reset-domain crossings on revision B and on ECO 3, in metal
ECO_START_ODB_tda_100_rdc         = $(ECO_START_ODB_tda_100_eco3)
ECO_START_DEF_tda_100_rdc         = $(ECO_START_DEF_tda_100_eco3)
ECO_START_CHAINS_tda_100_rdc      = $(ECO_START_CHAINS_tda_100_eco3)
ECO_START_ODB_tda_100_eco3_rdc    = $(ECO_LAYOUT_BUILD)/tda_100_eco3/flow/final.odb
ECO_START_DEF_tda_100_eco3_rdc    = $(ECO_LAYOUT_BUILD)/tda_100_eco3/flow/final.def
ECO_START_CHAINS_tda_100_eco3_rdc = $(ECO_LAYOUT_BUILD)/tda_100_eco3/flow/scan_chains.txt

# laypnr's router cures antennas with metal bridges alone, so it adds no cell
ECO_METAL_ROUTE_OPTIONS = -bridge_antennas

ECO_METAL_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,eco_metal.tcl eco_spares.tcl eco_patch.tcl route_layers.tcl padding.tcl \
                      eco_metal_config.mk config.mk)

# $(1) is the revision. Its constraints and SRAM views are the patched copy's.
# A run that fails leaves its outputs for inspection and drops its stamp, so
# that the next make runs it again.
define eco_metal_revision
ECO_LIB_$(1)    = $(ECO_LAYOUT_BUILD)/$(1)/src/build/tda/lib
ECO_INPUTS_$(1) = $$(ECO_START_ODB_$(1)) $$(ECO_START_DEF_$(1)) $$(ECO_START_CHAINS_$(1)) $$(ECO_TABLE_$(1)) \
                  $$(ECO_METAL_SCRIPTS) $$(FLOW_PARASITICS) $$(FLOW_ROOT)/tools/eco.mk \
                  $$(ECO_SRC_$(1))/constraints/tda_func.sdc $$(ECO_SRC_$(1))/constraints/tda_shift.sdc \
                  $$(foreach macro,$$(FLOW_SRAMS),$$(ECO_LIB_$(1))/$$(macro).lib)

$$(ECO_FLOW_$(1))/hash/eco.hash: flow-force eco-synth-$(1) $$(ECO_START_DEF_$(1))
	$$(call flow_hash,$$(ECO_INPUTS_$(1)))

$$(ECO_FLOW_$(1))/final.def: $$(ECO_FLOW_$(1))/hash/eco.hash
	@mkdir -p $$(ECO_FLOW_$(1))/reports
	start=$$$$(date +%s); \
	FLOW_ROOT=$$(FLOW_ROOT) FLOW_HOME=$$(FLOW_HOME) FLOW_PARASITICS=$$(FLOW_PARASITICS) $$(ECO_FLOW_SETTINGS) \
	ECO_START=$$(ECO_START_ODB_$(1)) ECO_START_DEF=$$(ECO_START_DEF_$(1)) ECO_CHAINS=$$(ECO_START_CHAINS_$(1)) \
	ECO_TABLE=$$(ECO_TABLE_$(1)) ECO_OUT=$$(ECO_FLOW_$(1)) ECO_PREFIX=$$(ECO_PREFIX_$(1)) \
	ECO_SDC_DIR=$$(ECO_SRC_$(1))/constraints ECO_LIB_DIR=$$(ECO_LIB_$(1)) ECO_ROUTE_OPTIONS="$$(ECO_METAL_ROUTE_OPTIONS)" \
	  $$(FLOW_LAYPNR) -no_init -threads $$(ECO_LAYOUT_THREADS) -exit $$(FLOW_ROOT)/flow/eco_metal.tcl \
	  > $$(ECO_FLOW_$(1))/reports/eco.log 2>&1 || { tail -30 $$(ECO_FLOW_$(1))/reports/eco.log; rm -f $$<; exit 1; }; \
	echo "eco $$$$(( $$$$(date +%s) - start ))" >> $$(ECO_FLOW_$(1))/reports/times.txt
	grep -E '^(Cells|Nets|Parasitics|Spares used by|Result|  (func|shift) )' $$(ECO_FLOW_$(1))/reports/eco.rpt

# The stops of the script on bad edits: a flop on a gated leaf, and a moved,
# resized, removed or added cell
$$(ECO_FLOW_$(1))/reports/metal_test.rpt: $$(ECO_START_ODB_$(1)) $$(ECO_START_CHAINS_$(1)) \
  $$(addprefix $$(FLOW_ROOT)/flow/,eco_metal_test.tcl eco_spares.tcl eco_patch.tcl)
	@mkdir -p $$(@D)
	ECO_START=$$(ECO_START_ODB_$(1)) ECO_CHAINS=$$(ECO_START_CHAINS_$(1)) \
	  $$(FLOW_LAYPNR) -no_init -threads $$(ECO_LAYOUT_THREADS) -exit $$(FLOW_ROOT)/flow/eco_metal_test.tcl \
	  > $$@.log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL|Metal)' $$@.log; test $$$$status -eq 0 && mv $$@.log $$@

eco-checks-$(1): $$(ECO_FLOW_$(1))/reports/metal_test.rpt
endef

$(foreach revision,$(ECO_METAL_REVISIONS),$(eval $(call eco_outputs,$(revision))))
$(foreach revision,$(ECO_METAL_REVISIONS),$(eval $(call eco_metal_revision,$(revision))))
