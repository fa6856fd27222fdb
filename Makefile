# -----------------------------------------------------------------------------
# Makefile: build, test and sign-off of the tda block
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
ROOT    := $(abspath .)
PYTHON  ?= python3
CONFIG  := signoff/tda.toml
THREADS ?= 8

.PHONY: all test saturation clear-end reset-crossing lint cases model ci ci-rest place early check-floorplan check-placed check-placed-test equivalence-final power-sources signoff-quick signoff signoff-resume-test clean
.DEFAULT_GOAL := test

include tools/sim.mk
include tools/synth.mk
include tools/flow.mk
include tools/handoff.mk
include scripts/checks.mk
include eco/eco.mk
include tools/eco.mk

# -----------------------------------------------------------------------------
# RTL and bench
# -----------------------------------------------------------------------------

# Project test command: every bench run in the RTL simulation
test:
	$(PYTHON) scripts/run_bench.py

# Count saturation over 1,030 lines, too long for the bench's time budget
saturation:
	$(PYTHON) scripts/run_bench.py +test=saturation

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module tda \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/models/*.v

# The reset run at the end of a bank clear, in the base, tda_eco2 and the
# grade, with a probe in each event queue, and on a queue that takes the
# event there (interface specification, section 3.3)
clear-end: eco-src
	$(PYTHON) scripts/clear_end.py
	bash scripts/test_clear_end.sh

# Resets of one domain alone against the control and snapshot crossings.
# Each case must fail its checks on every revision without the mend and pass
# on every revision with it (interface specification, sections 5.2 and 6).
reset-crossing: eco-src
	$(PYTHON) scripts/reset_crossing.py
	bash scripts/test_reset_crossing.sh

# Test inputs and expected values from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Protocol and pipeline models, outside CI
model:
	bash model/murphi/run.sh

# -----------------------------------------------------------------------------
# Layout through placement and its checks
# -----------------------------------------------------------------------------

place: flow-place flow-image

early: flow-place
	signoff run $(CONFIG) --early build/tda/flow/placed.def

check-floorplan: flow-check

# Constraints, macros and supplies of the placed layout, and the check's own test
check-placed: flow-place
	$(TDA_LAYOUT_TOOL) scripts/check_placed.tcl

check-placed-test: flow-place
	bash scripts/test_check_placed.sh

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

# Sign-off's bench, mutant and coverage checks build the bench in Verilator,
# which takes most of CI's time, so they run beside the rest, each sign-off
# run in a folder of its own. CI fails if either side fails.
CI_OUT := build/ci

ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) eco-src-tda_rdc
	signoff run $(CONFIG) -j 12 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bench \
	  > $(CI_OUT)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) ci-rest; rest=$$?; \
	wait $$bench; status=$$?; \
	cat $(CI_OUT)/bench.log; \
	test $$status -eq 0 || echo "ci: sign-off's bench, mutant and coverage checks failed"; \
	test $$rest -eq 0 || echo "ci: a layout, check or bench step failed"; \
	test $$status -eq 0 && test $$rest -eq 0

ci-rest:
	$(MAKE) synth
	$(MAKE) flow-place
	$(MAKE) flow-check
	$(MAKE) flow-check-test
	$(MAKE) check-placed
	$(MAKE) check-placed-test
	$(MAKE) equivalence EQ_NETLIST=build/tda/flow/placed.v
	signoff run $(CONFIG) --early build/tda/flow/placed.def --out $(CI_OUT)/early
	$(MAKE) test
	$(MAKE) eco-test
	$(MAKE) clear-end
	$(MAKE) reset-crossing
	$(MAKE) grade-early GRADE_EARLY_OUT=$(abspath $(CI_OUT))/grade_early
	$(MAKE) grade-spares
	$(MAKE) mask-compare-test
	$(MAKE) signoff-resume-test

# The routed netlist proved equal to the RTL. Sign-off's own RTL check leaves
# some compare points of the lanes' multipliers to random cycles.
equivalence-final: flow-final
	$(MAKE) equivalence EQ_NETLIST=$(ROOT)/build/tda/flow/final.v

# Grid feed points of the sign-off, generated from the routed layout
power-sources: flow-final
	$(PYTHON) scripts/power_sources.py build/tda/flow/final.def build/tda/power_sources.toml
	cmp build/tda/power_sources.toml signoff/tda_power.toml || \
	  { echo "the feed points moved: copy build/tda/power_sources.toml to signoff/tda_power.toml"; exit 1; }

# From a clean checkout: the base to GDS, each ECO as an edit of the routed
# database before it, the speed grade's revision B from its own synthesis
# and the metal-only ECO 3 on it. Each level is the mend of the reset-domain
# crossings on one of these layouts, made and signed off one level at a
# time. Then every own check, the mask compare among them, and the hand-off
# views of the base, the second revision, the grade and ECO 3. Every step runs, and
# the target fails at the end if one of them failed. SIGNOFF_FLAGS adds
# options to each sign-off run (--release applies the release bars).
# With SIGNOFF_RESUME=1 a level that passed in an earlier run of this target
# at the same commit, flags and sign-off version, with its report and inputs
# unchanged (scripts/signoff_resume.py), is taken from that run; every other
# level, check and hand-off runs. A whole release run is longer than one
# working session on this machine, so it can go on from a fresh clone of the
# same commit with the build folder kept.
SIGNOFF_FLAGS  ?=
SIGNOFF_RESUME ?=
SIGNOFF_CHECKS  = checks saturation clear-end reset-crossing equivalence-final flow-check check-placed eco-test eco-checks eco-equivalence grade-checks \
                  eco-checks-tda_100_eco3 eco-equivalence-tda_100_eco3 eco-checks-tda_100_rdc eco-equivalence-tda_100_rdc \
                  eco-checks-tda_100_eco3_rdc eco-equivalence-tda_100_eco3_rdc mask-compare mask-compare-levels mask-compare-test \
                  signoff-resume-test

signoff: flow-final power-sources
	@mkdir -p build/signoff; failed=""; \
	stamp=$$($(PYTHON) scripts/signoff_resume.py stamp $(SIGNOFF_FLAGS)) || failed="$$failed stamp"; \
	echo "make signoff: stamp $$stamp"; \
	for level in tda tda_eco1 tda_eco2 $(GRADE) tda_100_eco3; do \
	  if [ -n "$(SIGNOFF_RESUME)" ] && $(PYTHON) scripts/signoff_resume.py check $$level "$$stamp"; then \
	    continue; \
	  fi; \
	  rm -f build/signoff/$$level.mark; \
	  case $$level in \
	    $(GRADE))     $(MAKE) grade-layout || failed="$$failed grade-layout";; \
	    tda_100_eco3) $(MAKE) eco-layout-$$level || failed="$$failed eco-layout-$$level";; \
	  esac; \
	  $(MAKE) eco-layout-$${level}_rdc || failed="$$failed eco-layout-$${level}_rdc"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$$level.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then \
	    $(PYTHON) scripts/signoff_resume.py mark $$level "$$stamp" || failed="$$failed mark-$$level"; \
	  else \
	    failed="$$failed $$level"; \
	  fi; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for revision in base tda_eco2 $(GRADE) tda_100_eco3; do \
	  $(MAKE) handoff handoff-check REV=$$revision || failed="$$failed handoff-$$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# Revision B against the two delivered grade levels, whose mend is metal-only
# as ECO 3 is
.PHONY: mask-compare-levels
mask-compare-levels:
	for level in tda_100_rdc tda_100_eco3_rdc; do \
	  $(MAKE) mask-compare CHECKS_OUT=$(ROOT)/build/checks/mask_$$level \
	    MASK_ECO_GDS=$(ROOT)/build/eco/$$level/flow/final.gds MASK_ECO_DEF=$(ROOT)/build/eco/$$level/flow/final.def || exit 1; \
	done

# The resume marks refuse a changed input, report, commit, flag or verdict
signoff-resume-test:
	bash scripts/test_signoff_resume.sh

signoff-quick:
	signoff run $(CONFIG) --only slack,electrical

clean:
	rm -rf build/tda build/flow_work build/synth_work build/bench
