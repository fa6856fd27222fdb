=====================================================
Rebuild 1: make signoff from a clean checkout
=====================================================

``make signoff`` ran for the first time end to end on a fresh clone of commit
cd33fad, with an empty build folder and the flow pinned at 8 threads. It took
1,950 s in all, of which the sign-off's DRC check, the longest, took
1,819 s alongside the other checks.

The first attempt stopped at once. The flow's first stage read the netlist and
the SRAM views without depending on them, so a clean checkout had neither, and
only CI, which runs ``make synth`` first, had worked. The stage now depends on
both (commit cd33fad).

1. Reproducibility
==================

The rebuilt layout is identical to the one signed off in run 7, and the
generated feed points equal the committed ``signoff/tda_power.toml``.

=============================== ==================== ====================
File                            Run 7 (main build)   Rebuild 1
=============================== ==================== ====================
Synthesized netlist (sha256)    0d5304a761daeff8     0d5304a761daeff8
Placed DEF                      19711bf876e9ca52     19711bf876e9ca52
Routed DEF                      7c79d746548fa057     7c79d746548fa057
Final DEF                       92b6aa03e6db4fe6     92b6aa03e6db4fe6
=============================== ==================== ====================

The layout of commit d4fbbee (chains stitched by clock branch) was then built
twice, once in its own folder and once in the main build, and both final
DEFs hash to ee4daa43cc1e406f. The ECO scripts can therefore find their cells
in a rebuilt base.

2. Sign-off
===========

Every figure equals run 7's, and 29 checks passed. The coverage check failed:
its C++ compile was killed for lack of memory, since other simulations were
running on the same machine at the time.

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 280 s
           error run: make exited with 2: c++: fatal error: Killed signal
           terminated program cc1plus
   PASS  drc          3 of 3 items passed, 1819 s
   figures: bench_line_event_cycles=1757 bench_close_latency_cycles=145
     synth_cells=30688 die_area_um2=8.2185e+06 cell_area_um2=4.8531e+05
     power_mw=125.81 setup_slack_ns=1.6507 hold_slack_ns=0.097716
   SIGNOFF FAIL tda (not signed off): 29 passed; failed: coverage

``make signoff`` stops at the sign-off's failure, so the own checks did not
run in this rebuild. The verdict is FAIL, and the run is not counted as a
sign-off. A whole sign-off needs about 30 GB and must run alone.
