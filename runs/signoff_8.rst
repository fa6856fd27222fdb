=====================================================
Sign-off run 8: chains stitched by clock branch
=====================================================

Run 8 judged the base rebuilt with the chains stitched by clock branch
(layout of commit d4fbbee, configuration of commit c51bb86 with the outline
goal of the limits). It ran from a clean clone of c51bb86 whose build folder
held only that layout, so that work in progress in the checkout could not
reach it.

1. First pass: out of memory
============================

The layout's checks all passed, but the bench and mutant builds were killed
for lack of memory, since other simulations ran on the machine, and the
goals then had no bench figures.

.. code-block:: text

   ERROR bench        0 of 1 items passed, 181 s
           error run: make exited with 2: c++: fatal error: Killed signal
           terminated program cc1plus
   ERROR mutants      0 of 1 items passed, 208 s
   PASS  slack        45 of 45 items passed, 302 s
   PASS  ir           2 of 2 items passed, 736 s
   PASS  lvs          11 of 11 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1571 s
   figures: synth_cells=30688 die_area_um2=8.2185e+06 cell_area_um2=4.887e+05
     power_mw=125.88 setup_slack_ns=1.9842 hold_slack_ns=0.098337
   SIGNOFF FAIL tda (not signed off): 26 passed; failed: bench, mutants, goals

A second run, ``--only bench,mutants,goals`` with 4 cores, on the same clone
then passed the bench (13 of 13 items, line_event_cycles 1,757, close latency
145) and the mutants (27 of 30, 19 of 20 in control logic, survivors 12, 14
and 17 as in run 7, and 100 in control logic). Its goals check failed only
because such a run measures no die area. The base is therefore not signed off
by one run at this layout. The next whole run is that of the release.

2. Figures
==========

The table below compares the routed figures with run 7.

=============================== ===================== =====================
Figure                          Run 7                 Run 8
=============================== ===================== =====================
Setup slack, func, ss / tt / ff 1.651 / 3.544 / 4.227 1.984 / 3.588 / 4.251
Hold slack, func, ss / tt / ff  0.413 / 0.198 / 0.098 0.369 / 0.178 / 0.098
Setup slack, shift, ss          8.557                 8.537
Hold slack, shift, ss / tt / ff 0.487 / 0.205 / 0.098 0.421 / 0.186 / 0.107
Clock skew (sign-off), ns       0.188                 0.163
Port register skew, clk, ns     0.052                 0.064
Static drop, VSS                0.44%                 0.44%
Power, typical, workload        125.81 mW             125.88 mW
Cell area                       485,314 um2           488,704 um2
Routed cells                    43,817                44,774
Die area                        8,218,542 um2         8,218,542 um2
=============================== ===================== =====================

Slacks are in ns. The hold figures include the removal checks of the reset
trees. DRC, LVS, antennas and routing are clean, and the die area meets the
outline goal of at most 8,218,543 um2.
