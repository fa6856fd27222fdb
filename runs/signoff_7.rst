=====================================================
Sign-off run 7: SRAM inputs in the antenna check
=====================================================

Run 7 repeated the whole sign-off on the layout of run 6 (RTL frozen at
commit 495a295, configuration of commit 8365b98) after one change to the
configuration. The macros were listed by name alone, so sign-off read the
kit's LEF of each SRAM, which gives no gate area on the input pins, and the
antenna check could not see the nets that end on them. The configuration now
names the flow's run-time copies of the two LEFs, which carry
``ANTENNAGATEAREA`` on every input pin and are the views that the layout was
routed and repaired with. The list of open items also gained two rows of the
project's own, which no check reads.

A run of ``--only macros,antenna,grid`` on its own folder passed first
(antenna 1 of 1, macros 11 of 11, grid 7 of 7), and the whole run followed.
It took about 27 minutes on 8 cores and ended as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 943 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_line_event_cycles=1757 bench_close_latency_cycles=145
     bench_lanes=2 synth_cells=30688 die_area_um2=8.2185e+06
     cell_area_um2=4.8531e+05 power_mw=125.81 setup_slack_ns=1.6507
     hold_slack_ns=0.097716
   SIGNOFF PASS tda: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run 6, since the layout did not change. Metal
density rules were not run, and the SRAM paths are estimates on the kit's
typical view with a 10% derate.
