=====================================================
Sign-off run 1: first routed layout
=====================================================

The first routed layout of ``tda`` was taken through the whole sign-off
(``signoff run signoff/tda.toml``) to learn every class of violation at once.
The netlist was synthesized from the RTL of commit 5a55c97 (30,678 cells,
7,233 registers) and taken to GDS by the flow in ``flow/`` with the clock
tree, scan chains, routing and fill scripts that first appear in this run. The
run took 24 minutes on 8 cores.

1. Layout
=========

The flow stages took the times below, in seconds, on 8 threads.

========== ======= ===============================================================
Stage      Seconds Result
========== ======= ===============================================================
Floorplan  5       L outline, macros, pins, grid
Placement  15      Eight scan chains stitched after global placement
Clock tree 18      clk and ring_clk trees, repair in both modes
Global     7       No overflow, after soft blockages at the channel mouths
Detailed   5       No router violation
Fill, GDS  24      Metal fill on datatype 28, pins copied to datatype 20
========== ======= ===============================================================

Global routing was judged before any detailed route. The first try held back
0.40, 0.30, 0.20 and 0.15 of the tracks on met1 to met4 and overflowed by
63 tracks, all at the west mouth of the channel between ``rear_bank_p0`` and
``rear_bank_lbp`` and southwest of the notch. Lower shares on the horizontal
layers left 2 tracks at that mouth, because the placer filled it with the
banks' update logic. Soft blockages over the channel mouths, which the
floorplan keeps for this case, removed the overflow.

2. Results
==========

The sign-off report ended with the lines below.

.. code-block:: text

   FAIL  bench        11 of 12 items passed, 404 s
           fail run/test=resets: %Error: tda_tb.sv:111: Assertion failed in tda_tb.fail:
           [resets] cycle 46: ring_out valid 0 data 00, expected valid 1 data 2a (mask ff)
   FAIL  electrical   15 of 19 items passed, 535 s
           fail slew/func/ss_100C_1v60: 809 pins over; worst
           u_sequencer.g_view[0].add_select$_DFFE_PP0P_/SCE 0.9102 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 80 pins over
   PASS  slack        45 of 45 items passed, 537 s
   PASS  clocks       16 of 16 items passed, 606 s
   PASS  routing      6 of 6 items passed, 648 s
   PASS  lvs          11 of 11 items passed, 896 s
   PASS  drc          3 of 3 items passed, 1452 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tda (not signed off): 24 passed; failed: bench, coverage, mutants,
   gatesim, electrical, record

The failing items fall into three classes.

============ ======================================= ==================================
Class        Items                                   Cause
============ ======================================= ==================================
Function     bench, coverage, mutants, gatesim:      The testbench's reset test
             ``test=resets`` on RTL and netlists     expects the ring's first byte
                                                     at cycle 46, the RTL gives none
Electrical   slew at ss and tt, both modes           Scan enable tree, see below
Record       ``runs/signoff.csv`` has no row         No run with ``--record`` yet
============ ======================================= ==================================

The reset test fails alike on the RTL, the synthesized netlist and the final
netlist, so it is a matter of the RTL or the testbench, not of the layout.

3. Diagnosis and fixes
======================

Both modes hold ``scan_en`` constant by case analysis, so the timer gives the
scan enable tree no slew and every repair step of the flow passed it by. The
809 pins over the 0.5 ns limit are all on that tree: the scan inputs of the
flops, and the inputs and outputs of its inverters. The tree was built once,
at placement, from estimated wires. The next run lifts the case on
``scan_en`` in the clock tree and global routing hooks, repairs the design
with a 20% slew margin, and then reads the constraints again.

The flow's wire estimates were those of the platform, while sign-off extracts
with the kit's max rules at the slow corner. The clock tree builder balanced
to 76 ps on the estimate, and sign-off measured 305 ps of skew. The next run
estimates with the kit's max rules, so that the tree is balanced on wires as
sign-off sees them.

The table below compares this run with run 2, where both fixes first apply.
The figures are sign-off's.

=============================== ========== ==========
Figure                          Run 1      Run 2
=============================== ========== ==========
Setup slack, func, ss (ns)      1.280      1.761
Hold slack, ff (ns)             0.085      0.105
Clock skew (ns)                 0.305      0.145
Clock latency, ss (ns)          3.495      3.577
Slew violations, ss             809        0
Router violations               0          0
DRC markers                     0          0
Cell area (um2)                 488,119    489,647
=============================== ========== ==========

4. Not checked
==============

The antenna check did not see the SRAM inputs, because the configuration
lists the macros without the flow's copies of their LEF, which carry the gate
area. Density rules were not run. Paths to and from the SRAMs rest on their
typical view and are estimates.
