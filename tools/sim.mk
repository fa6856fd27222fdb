# -----------------------------------------------------------------------------
# sim.mk: the simulator of the testbench runs
# -----------------------------------------------------------------------------

# scripts/run_bench.py runs the bench through this hook, in Poppy. The bench
# also runs in Verilator, as sign-off's bench check runs it:
# make test BENCH_SIM=verilator.
SIM_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_SIM ?= $(SIM_ROOT)/tools/bench_sim.sh
export BENCH_SIM
