#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_sim.sh: the testbench in Poppy, for scripts/run_bench.py
# -----------------------------------------------------------------------------
#
#   bench_sim.sh build LIST LOG           elaborates the bench of LIST once
#   bench_sim.sh run LIST SEED CACHE ...  compiles and runs one bench run with
#                                         the plusargs that follow
#
# LIST is an option file of the bench (top, timescale, include folders and
# sources). Runs are four-state: every register starts at X. One simulation
# thread and four build threads, so that a run repeats exactly. Reports are
# worded as Verilator words them, which run_bench.py reads. Exit 0 only
# when the simulator saw no error and no failed assertion.

set -euo pipefail
command=$1
shift
case $command in
  version)
    poppy --version 2>&1 | head -1
    ;;
  build)
    list=$1 log=$2
    poppy elab -f "$list" --build-threads 4 > "$log" 2>&1
    ;;
  run)
    list=$1 seed=$2 cache=$3
    shift 3
    mkdir -p "$cache"
    exec poppy sim -f "$list" --seed "$seed" --threads 1 --build-threads 4 --cache "$cache" \
      --messages verilator "$@"
    ;;
  *)
    echo "bench_sim.sh: unknown command $command" >&2
    exit 2
    ;;
esac
