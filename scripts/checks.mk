# -----------------------------------------------------------------------------
# checks.mk: scan shift, reset simulation, ECO room and mask checks
# -----------------------------------------------------------------------------

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_OUT       ?= $(CHECKS_ROOT)/build/checks
CHECKS_FLOW      ?= $(CHECKS_ROOT)/build/tda/flow
CHECKS_NETLIST   ?= $(CHECKS_FLOW)/final.v
CHECKS_CHAINS    ?= $(CHECKS_FLOW)/scan_chains.txt
CHECKS_SYNTH     ?= $(CHECKS_ROOT)/build/tda/synth/tda.v
CHECKS_DEF       ?= $(CHECKS_FLOW)/final.def
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_HASH      := $(CHECKS_OUT)/hash

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

CHECKS_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_SRAMS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
CHECKS_RTL     := $(CHECKS_ROOT)/design.json $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c \
                    "import json; print(' '.join(json.load(open('$(CHECKS_ROOT)/design.json'))['files']))"))
CHECKS_MODELS  := $(wildcard $(CHECKS_ROOT)/tb/models/*.v)
CHECKS_MAKE    := $(CHECKS_ROOT)/scripts/checks.mk $(CHECKS_ROOT)/tools/checks.mk
CHECKS_CELLS   := $(CHECKS_KIT)/primitives.v $(CHECKS_KIT)/sky130_fd_sc_hd.v $(CHECKS_MODELS)
CHECKS_LEFS    := $(CHECKS_FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                  $(CHECKS_FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                  $(wildcard $(CHECKS_SRAMS)/sky130_sram_*8x1024_8.lef $(CHECKS_SRAMS)/sky130_sram_*32x512_8.lef)

CHECKS_SCAN_INPUTS   = $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_CELLS) $(CHECKS_MAKE) \
                       $(addprefix $(CHECKS_ROOT)/scripts/,scan_shift.sv scan_shift.tcl)
CHECKS_XCHECK_INPUTS = $(CHECKS_RTL) $(CHECKS_SYNTH) $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_CELLS) $(CHECKS_MAKE) \
                       $(addprefix $(CHECKS_ROOT)/scripts/,xcheck.sv xcheck.tcl)
CHECKS_XTEST_INPUTS  = $(CHECKS_RTL) $(CHECKS_MODELS) $(CHECKS_MAKE) \
                       $(addprefix $(CHECKS_ROOT)/scripts/,xcheck.sv xcheck.tcl test_xcheck.tcl)
CHECKS_ECO_INPUTS    = $(CHECKS_DEF) $(CHECKS_LEFS) $(CHECKS_MAKE) $(CHECKS_ROOT)/scripts/eco_room.tcl

CHECKS_ENV  = TDA_SIM_RTL='$(CHECKS_SIM_RTL)' TDA_SIM_GATES='$(CHECKS_SIM_GATES)'
CHECKS_LAYOUT = FLOW_HOME=$(CHECKS_FLOW_HOME) $(TDA_LAYOUT_TOOL)

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------

# A check runs again when the content of an input or the tool's version
# changed, never for a newer date alone. A failed check leaves no report, so
# it runs again on the next call.
define checks_hash
	@mkdir -p $(@D)
	@{ $(2) && for input in $(1); do sha256sum < $$input || exit 1; done; } > $@.inputs
	@sha256sum < $@.inputs > $@.new && rm $@.inputs
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Runs one check from the project's root, appends its seconds to times.txt
# and keeps the report only when the check passed
define checks_run
	@mkdir -p $(@D)
	@rm -f $@
	@cd $(CHECKS_ROOT) && start=$$(date +%s); $(1) > $@.log 2>&1; status=$$?; \
	  echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s exit $$status" >> $(CHECKS_OUT)/times.txt; \
	  grep -v '^\[INFO' $@.log; test $$status -eq 0 && mv $@.log $@
endef

.PHONY: checks-force
checks-force:

$(CHECKS_HASH)/scan_shift.hash: checks-force
	$(call checks_hash,$(CHECKS_SCAN_INPUTS),$(CHECKS_SIM_VERSION))

$(CHECKS_HASH)/scan_shift_test.hash: checks-force
	$(call checks_hash,$(CHECKS_SCAN_INPUTS) $(CHECKS_ROOT)/scripts/test_scan_shift.tcl,$(CHECKS_SIM_VERSION))

$(CHECKS_HASH)/xcheck.hash: checks-force
	$(call checks_hash,$(CHECKS_XCHECK_INPUTS),$(CHECKS_SIM_VERSION))

$(CHECKS_HASH)/xcheck_test.hash: checks-force
	$(call checks_hash,$(CHECKS_XTEST_INPUTS),$(CHECKS_SIM_VERSION))

$(CHECKS_HASH)/eco_room.hash: checks-force
	$(call checks_hash,$(CHECKS_ECO_INPUTS),$(CHECKS_LAYOUT_VERSION))

$(CHECKS_HASH)/eco_room_test.hash: checks-force
	$(call checks_hash,$(CHECKS_ECO_INPUTS) $(CHECKS_ROOT)/scripts/test_eco_room.tcl,$(CHECKS_LAYOUT_VERSION))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

$(CHECKS_OUT)/scan_shift.rpt: $(CHECKS_HASH)/scan_shift.hash
	$(call checks_run,$(CHECKS_ENV) tclsh scripts/scan_shift.tcl $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_OUT)/scan_shift)

$(CHECKS_OUT)/scan_shift_test.rpt: $(CHECKS_HASH)/scan_shift_test.hash
	$(call checks_run,$(CHECKS_ENV) tclsh scripts/test_scan_shift.tcl $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_OUT)/scan_shift_test)

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

$(CHECKS_OUT)/xcheck.rpt: $(CHECKS_HASH)/xcheck.hash
	$(call checks_run,$(CHECKS_ENV) tclsh scripts/xcheck.tcl $(CHECKS_OUT)/xcheck --chains $(CHECKS_CHAINS) \
	  rtl synth:$(CHECKS_SYNTH) routed:$(CHECKS_NETLIST))

$(CHECKS_OUT)/xcheck_test.rpt: $(CHECKS_HASH)/xcheck_test.hash
	$(call checks_run,$(CHECKS_ENV) tclsh scripts/test_xcheck.tcl $(CHECKS_OUT)/xcheck_test)

# -----------------------------------------------------------------------------
# ECO room
# -----------------------------------------------------------------------------

$(CHECKS_OUT)/eco_room.rpt: $(CHECKS_HASH)/eco_room.hash
	$(call checks_run,TDA_DEF=$(CHECKS_DEF) $(CHECKS_LAYOUT) scripts/eco_room.tcl)

$(CHECKS_OUT)/eco_room_test.rpt: $(CHECKS_HASH)/eco_room_test.hash
	$(call checks_run,FLOW_HOME=$(CHECKS_FLOW_HOME) tclsh scripts/test_eco_room.tcl $(CHECKS_DEF) $(CHECKS_OUT)/eco_room_test)

# -----------------------------------------------------------------------------
# Mask compare of a metal-only ECO
# -----------------------------------------------------------------------------

MASK_START_GDS ?= $(CHECKS_ROOT)/build/eco/tda_100/src/build/tda/flow/final.gds
MASK_START_DEF ?= $(CHECKS_ROOT)/build/eco/tda_100/src/build/tda/flow/final.def
MASK_ECO_GDS   ?= $(CHECKS_ROOT)/build/eco/tda_100_eco3/flow/final.gds
MASK_ECO_DEF   ?= $(CHECKS_ROOT)/build/eco/tda_100_eco3/flow/final.def
MASK_TOP       ?= tda
MASK_PYTHON    ?= $(or $(PYTHON_EXE),python3)
MASK_VERSION    = $(MASK_PYTHON) -c "import klayout; print(klayout.__version__)"
MASK_SCRIPTS    = $(CHECKS_MAKE) $(CHECKS_ROOT)/scripts/mask_compare.py
MASK_CELLS      = $(CHECKS_FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds

$(CHECKS_HASH)/mask_compare.hash: checks-force
	$(call checks_hash,$(MASK_START_GDS) $(MASK_START_DEF) $(MASK_ECO_GDS) $(MASK_ECO_DEF) $(MASK_SCRIPTS),$(MASK_VERSION))

$(CHECKS_HASH)/mask_compare_test.hash: checks-force
	$(call checks_hash,$(MASK_CELLS) $(MASK_SCRIPTS) $(CHECKS_ROOT)/scripts/test_mask_compare.sh,$(MASK_VERSION))

$(CHECKS_OUT)/mask_compare.rpt: $(CHECKS_HASH)/mask_compare.hash
	$(call checks_run,$(MASK_PYTHON) scripts/mask_compare.py $(MASK_START_GDS) $(MASK_START_DEF) \
	  $(MASK_ECO_GDS) $(MASK_ECO_DEF) $(MASK_TOP))

$(CHECKS_OUT)/mask_compare_test.rpt: $(CHECKS_HASH)/mask_compare_test.hash
	$(call checks_run,PYTHON_EXE=$(MASK_PYTHON) FLOW_HOME=$(CHECKS_FLOW_HOME) bash scripts/test_mask_compare.sh)

# Each target ends on its report's verdict, also when nothing had to run
.PHONY: scan-shift scan-shift-test xcheck xcheck-test eco-room eco-room-test mask-compare mask-compare-test checks
scan-shift: $(CHECKS_OUT)/scan_shift.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
scan-shift-test: $(CHECKS_OUT)/scan_shift_test.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
xcheck: $(CHECKS_OUT)/xcheck.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
xcheck-test: $(CHECKS_OUT)/xcheck_test.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
eco-room: $(CHECKS_OUT)/eco_room.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
eco-room-test: $(CHECKS_OUT)/eco_room_test.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
mask-compare: $(CHECKS_OUT)/mask_compare.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
mask-compare-test: $(CHECKS_OUT)/mask_compare_test.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
checks: scan-shift scan-shift-test xcheck xcheck-test eco-room eco-room-test

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The layout against its config's spare plan. A config without a plan passes
# only a layout without spare cells.
SPARES_DEF    ?= $(FLOW_OUT)/placed.def
SPARES_CONFIG ?= $(CHECKS_ROOT)/flow/config.mk
SPARES_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SPARES_LEF    := $(CHECKS_FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SPARES_INPUTS  = $(SPARES_DEF) $(SPARES_CONFIG) $(SPARES_CHAINS) $(SPARES_LEF) $(CHECKS_MAKE) \
                 $(CHECKS_ROOT)/scripts/check_spares.py

$(CHECKS_HASH)/check_spares.hash: checks-force
	$(call checks_hash,$(SPARES_INPUTS),python3 --version)

$(CHECKS_HASH)/check_spares_test.hash: checks-force
	$(call checks_hash,$(SPARES_INPUTS) $(CHECKS_ROOT)/scripts/test_check_spares.sh,python3 --version)

$(CHECKS_OUT)/check_spares.rpt: $(CHECKS_HASH)/check_spares.hash
	$(call checks_run,python3 scripts/check_spares.py $(SPARES_DEF) $(SPARES_CONFIG) \
	  --chains $(SPARES_CHAINS) --lef $(SPARES_LEF))

$(CHECKS_OUT)/check_spares_test.rpt: $(CHECKS_HASH)/check_spares_test.hash
	$(call checks_run,FLOW_HOME=$(CHECKS_FLOW_HOME) bash scripts/test_check_spares.sh \
	  $(SPARES_DEF) $(SPARES_CONFIG) $(SPARES_CHAINS))

.PHONY: check-spares check-spares-test
check-spares: $(CHECKS_OUT)/check_spares.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"
check-spares-test: $(CHECKS_OUT)/check_spares_test.rpt
	@echo "$(notdir $<): $$(tail -n 1 $<)"

# The routed layout against the same plan, with a report of its own
.PHONY: check-spares-final
check-spares-final:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-spares SPARES_DEF=$(FLOW_OUT)/final.def CHECKS_OUT=$(CHECKS_OUT)/final
