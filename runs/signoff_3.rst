=====================================================
Sign-off runs 3 to 6: scan outputs, first pass
=====================================================

Runs 3 to 5 followed the reset simulation's finding that some scan outputs
were unknown after reset on the routed netlist of run 2. The netlist and the
RTL were those of run 2 (commit 7139cdd, 30,688 cells in the synthesized
netlist). Only the stitching of the chain ends changed, and the layout was
rebuilt from placement each time. Run 5 gave ``SIGNOFF PASS``, and run 6
repeated it with the grid fed only at the met5 strap ends.

1. Runs
=======

The table below lists what each run judged and how it ended.

===== =============================================== ============================ =======
Run   Layout                                          Verdict                      Minutes
===== =============================================== ============================ =======
3     Each chain ends on a flop with a reset or set   FAIL, stale pending row      27
4     As run 3, without the pending row               Stopped after one minute     1
5     Each scan_out behind an AND gate with scan_en   PASS, 30 checks passed       24
6     As run 5, fed at the 85 strap ends of each net  PASS, 30 checks passed       25
===== =============================================== ============================ =======

In run 3 the mutant check caught at least 85% of the mutants against the
testbench of that day, so the pending row ``tda:mutants`` covered nothing and
failed as a stale row. The row was removed and ``signoff/pending`` is empty.

A reset on the last flop did not make ``scan_out`` known. The four-state
reset simulation of the run 3 layout still read ``scan_out[0]``,
``scan_out[5]`` and ``scan_out[6]`` unknown from cycle 4 after the release,
because the last flops load bank write data, which is unknown until the banks
are written. Run 4 was stopped for that reason. Each chain now reaches its
``scan_out`` through an AND gate with ``scan_en``, so the port stays low in
functional operation, as the RTL drives it, and follows the chain in shift.
The scan shift simulation and the four-state reset simulation both passed on
the routed netlist of run 5.

2. Results of run 5
===================

The sign-off report ended with the lines below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 511 s
   PASS  slack        45 of 45 items passed, 512 s
   PASS  clocks       16 of 16 items passed, 674 s
   PASS  lvs          11 of 11 items passed, 804 s
   PASS  routing      6 of 6 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 962 s
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tda: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's slack at each mode and corner is given below, in ns.

========= ============== ========= ========
Mode      Corner         Setup     Hold
========= ============== ========= ========
func      ss_100C_1v60   1.651     0.413
func      tt_025C_1v80   3.544     0.198
func      ff_n40C_1v95   4.227     0.098
shift     ss_100C_1v60   8.557     0.487
shift     tt_025C_1v80   10.489    0.205
shift     ff_n40C_1v95   11.388    0.098
========= ============== ========= ========

The worst register path at the slow corner runs from
``u_lane.pair_count[1]`` to ``u_lane.pair_count[19]`` in lane 0, the carry of
the pair counter, with 1.651 ns to spare.

The mean clock arrival at the registers is given below, in ns. The skew over
all clocks and corners was 0.188 ns and the skew at port registers 0.052 ns.

========== ============ ============ ============
Clock      ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
========== ============ ============ ============
clk        3.162        1.785        1.215
ring_clk   0.935        0.538        0.371
========== ============ ============ ============

The flow's own clock report (``build/tda/flow/reports/clock.rpt``), which
extracts each corner with the kit's rules and counts the 20 SRAM clock pins,
gave the insertion delays below, in ns.

========== ============ ============== ============== ============
Clock      Corner       Late, min      Late, max      Skew
========== ============ ============== ============== ============
clk        ss_100C_1v60 3.227          3.479          0.252
clk        tt_025C_1v80 1.770          1.935          0.164
clk        ff_n40C_1v95 1.189          1.315          0.126
ring_clk   ss_100C_1v60 0.962          0.974          0.012
ring_clk   tt_025C_1v80 0.535          0.548          0.013
ring_clk   ff_n40C_1v95 0.364          0.379          0.016
========== ============ ============== ============== ============

Without the SRAM pins the skew of clk was 0.141, 0.104 and 0.086 ns. The
SRAM clock pins arrive up to 0.11 ns later than the latest register.

The eight chains hold the flops below.

====== ========= ======= ==============
Chain  Clock     Flops   Wire (um)
====== ========= ======= ==============
0      clk       1,022   16,263
1      clk       1,022   15,788
2      clk       1,021   17,773
3      clk       1,021   19,821
4      clk       1,021   19,589
5      clk       1,021   16,385
6      clk       1,021   17,799
7      ring_clk  84      2,622
====== ========= ======= ==============

The layout had 43,817 placed cells with 485,314 um2 of cell area, no global
routing overflow, no router violation and no DRC marker. The static drop at
126 mW was 0.09% with the grid fed over all its top straps (run 5) and 0.44%
(7.9 mV) with the feed points at the strap ends (run 6), against 2%. The
frozen outline and the supply connection of the scan output gates, which the
stitching script gained before run 6, left the final DEF unchanged.

3. Not checked
==============

The SRAM inputs were outside the antenna check, because the configuration
lists the macros without the flow's copies of their LEF. Density rules were
not run. The SRAM paths rest on a typical view and are estimates. The chain
wire lengths are Manhattan distances between the placed flops, not routed
lengths.
