# -----------------------------------------------------------------------------
# synth.mk: synthesis, cell counts and equivalence with gatesyn and eqcheck
# -----------------------------------------------------------------------------

SYNTH_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SYNTH_DIR   ?= $(SYNTH_ROOT)/build/tda/synth
SYNTH_WORK  ?= $(SYNTH_ROOT)/build/synth_work
SRAM_LIB    ?= $(SYNTH_ROOT)/build/tda/lib
SYNTH_SDC   ?= $(SYNTH_ROOT)/constraints/tda_func.sdc
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS   := $(SRAM_MACROS:%=$(SRAM_LIB)/%.lib)
KIT_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES   := $(addprefix $(SYNTH_ROOT)/,$(shell python3 -c \
                 "import json; print(' '.join(json.load(open('$(SYNTH_ROOT)/design.json'))['files']))"))

.PHONY: synth synth-count equivalence sram-libs synth-excerpts
.FORCE:

# -----------------------------------------------------------------------------
# SRAM views for the flow
# -----------------------------------------------------------------------------

# The kit's view limits addr0, addr1 and wmask0 to 0.04 ns, which stops repair
# at the slow corner. The copy drops that limit, and the SDC sets a reachable
# one.
sram-libs: $(SRAM_LIBS)

$(SRAM_LIB)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# -----------------------------------------------------------------------------
# Input stamp
# -----------------------------------------------------------------------------

# The stamp is rewritten only when the hash of the inputs changes, so a checkout
# or a touch that leaves their content alone starts no new synthesis
SYNTH_INPUTS := $(SYNTH_ROOT)/design.json $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_ROOT)/tools/synth.tcl
SYNTH_STAMP  := $(SYNTH_WORK)/inputs.sha256

$(SYNTH_STAMP): .FORCE
	@mkdir -p $(@D)
	@for input in $(SYNTH_INPUTS); do sha256sum < $$input || exit 1; done | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

# -----------------------------------------------------------------------------
# Flat netlist for the flow
# -----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/tda.v

$(SYNTH_DIR)/tda.v: $(SYNTH_STAMP) $(SRAM_LIBS)
	@mkdir -p $(@D) $(SYNTH_WORK)/logs
	rm -rf $(SYNTH_DIR)/stages
	cd $(SYNTH_ROOT) && gatesyn tools/synth.tcl flat $(SYNTH_DIR) $(SRAM_LIB) $(SYNTH_SDC) > $(SYNTH_WORK)/logs/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_WORK)/logs/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/tda.sdc
	grep -E 'FLOW-04[0-2]|^cells|^registers|^area' $(SYNTH_WORK)/logs/synth.log

# -----------------------------------------------------------------------------
# Cell counts by unit, from a run that keeps every module
# -----------------------------------------------------------------------------

synth-count: $(SYNTH_WORK)/count/cells_by_unit.txt

$(SYNTH_WORK)/count/cells_by_unit.txt: $(SYNTH_STAMP) $(SRAM_LIBS)
	@mkdir -p $(@D) $(SYNTH_WORK)/logs
	cd $(SYNTH_ROOT) && gatesyn tools/synth.tcl count $(@D) $(SRAM_LIB) $(SYNTH_SDC) > $(SYNTH_WORK)/logs/count.log 2>&1 \
	  || { tail -20 $(SYNTH_WORK)/logs/count.log; exit 1; }
	python3 $(SYNTH_ROOT)/scripts/cell_count.py $(@D)/tda.v > $@
	cat $@

# -----------------------------------------------------------------------------
# Equivalence of the flat netlist with the RTL
# -----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below
EQ_DIR     = $(shell mkdir -p $(SYNTH_WORK) && realpath $(SYNTH_WORK))/eqcheck
EQ_NETLIST ?= $(SYNTH_DIR)/tda.v
EQ_WALL    ?= 3600

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(KIT_LIB) $(SRAM_LIBS) $(EQ_DIR)/in/
	gatesyn ref --top tda --hierarchical $(addprefix --lib ,$(KIT_LIB) $(SRAM_LIBS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	sed -e 's/@WALL@/$(EQ_WALL)/' $(SYNTH_ROOT)/tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; exit $$status

# -----------------------------------------------------------------------------
# Log excerpts for the run records
# -----------------------------------------------------------------------------

EXCERPTS     = $(SYNTH_ROOT)/tools/logs
EXCERPT_HEAD = echo "\# Lines of $(1), written by 'make synth-excerpts' from tools/synth.mk"; \
               echo "\# Input hash $$(cut -c1-16 $(SYNTH_STAMP))"

synth-excerpts:
	@mkdir -p $(EXCERPTS)
	{ $(call EXCERPT_HEAD,the flat synthesis); \
	  grep -E 'PROOF-001|FLOW-04[0-6]|^(cells|registers|area|worst slack|cpu|peak)' $(SYNTH_WORK)/logs/synth.log; } > $(EXCERPTS)/synth.log
	{ $(call EXCERPT_HEAD,the counting run); \
	  grep -E 'FLOW-040' $(SYNTH_WORK)/logs/count.log; cat $(SYNTH_WORK)/count/cells_by_unit.txt; } > $(EXCERPTS)/cells_by_unit.log
	{ $(call EXCERPT_HEAD,the equivalence run); \
	  grep -E 'Verdict|difference|generated-by' $(EQ_DIR)/eqcheck.log | sed 's/^\[[^]]*\] //'; } > $(EXCERPTS)/eqcheck.log
