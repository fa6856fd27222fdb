=====================================================
ECO 3: SATURATED on revision B's spare cells
=====================================================

ECO 3 (``tda_100_eco3``) adds the read-only ring register SATURATED at 0x04
and makes VERSION read 0x0101. Its RTL, bench and interface are patches in
``eco/tda_100_eco3/``, and its layout is a metal-only edit of revision B's
routed database (grade run 4, final DEF ``2e182e62006f8fb5``) by
``flow/eco_metal.tcl`` (``make eco-layout-tda_100_eco3``). This record gives
the third and kept run of the edit at commit 75b9596 (final DEF
``4be81969a534551d``). The two runs before it are ECO 3 runs 1 and 2
(``runs/eco3_1.rst``, ``runs/eco3_2.rst``). It was the project's first run
of the path that joins new flops to a clock leaf, the core reset and the
scan chains.

1. Spares used
==============

The change takes 20 gates, 4 flops and 7 buffers from 7 of the 32
clusters, 31 of the 480 spares. Cluster 00 lies beside the ring's
registers, 01 beside the status snapshot registers, 02 beside the
descriptor unit's header flags, and 07 230 um east of the status logic,
beside chains 2 and 3. Two ``o22ai_1`` with A2 and B2 left on the tie serve
as NAND gates and one ``fa_1`` with its carry input on the tie as an AND,
because clusters 00 and 01 hold too few NAND and NOR cells.

======== ============================== =================================================
Cluster  Place (um)                     Spares used
======== ============================== =================================================
00       1223 to 1254, 1168 to 1179     rear flag and copy (2 sdfrtp_1), 2 nand2_1,
                                        o21ai_0, o22ai_1, a21oi_1, nor2_1, mux2_1,
                                        2 inv_1, fa_1, buf_8
01       1229 to 1253, 1263 to 1272     nand2_1, a21oi_1, o22ai_1, buf_8
02       1436 to 1456, 796              header flag OR (nor2_1, inv_1), buf_8
03       1163, 975                      buf_8 on a scan link's far load
07       1785 to 1808, 1345 to 1356     front flag and copy (2 sdfrtp_1), nand2_1,
                                        o21ai_0, mux2_1, inv_1, buf_8
21, 31   1636, 1032 and 1459, 1163      buf_8 on long functional nets
======== ============================== =================================================

Each new flop joined the nearest clk leaf without a clock gate on its path
(clknet_leaf_79, 81 and 38, branches of 3.6 to 19.6 um, 10 or 11 buffers
and inverters to ``clk``). Their resets come from the core reset tree, and
the chains went from 1,022/1,022/1,021 x5 to 1,022 x6 and 1,021.

.. code-block:: text

   Register u_status.saturated[0] on spare_07_01
     clock   clknet_leaf_79_clk, branch 3.6 um, path to clk: 11 cells, no gate
     chain   3 at position 1010 after u_rear_window.stage1_same_above$_DFF_PP0_, hops of 118.9 um in all
   Register u_status.snapshot_data[193] on spare_00_00
     clock   clknet_leaf_38_clk, branch 5.4 um, path to clk: 10 cells, no gate
     chain   4 at position 858 after u_descriptor.latch_energy\[24\]$_DFFE_PP_, hops of 653.1 um in all

2. New nets
===========

Of the 66 nets routed again, 27 are new. Their routed lengths run from
1.5 um to 765 um. Every net over 500 um is driven by a spare ``buf_8``, and
a net driven by a buffer may reach 600 um before a second one.

.. code-block:: text

   new      eco3_header_drive                            765.5 um    3 pins
   new      eco3__01914__far                             649.1 um    3 pins
   new      eco3_front_copy_far                          624.9 um    2 pins
   new      eco3_u_status.event_seen_3__far              537.2 um    2 pins
   new      eco3_header_drive_far                        484.0 um    2 pins
   new      eco3_rear_copy_far                           341.8 um    2 pins
   rewired  clknet_leaf_38_clk                           197.0 um   21 pins

3. Timing
=========

The table gives the worst slack of the whole block before and after the
edit, from the script's own extraction at each corner.

====== ============== =============== =============== ============== ==============
Mode   Corner         Setup before    Setup after     Hold before    Hold after
====== ============== =============== =============== ============== ==============
func   ss_100C_1v60   0.302           0.302           0.453          0.451
func   tt_025C_1v80   1.519           1.517           0.187          0.189
func   ff_n40C_1v95   1.985           1.986           0.097          0.095
shift  ss_100C_1v60   5.927           5.689           0.453          0.451
shift  tt_025C_1v80   7.956           7.817           0.187          0.189
shift  ff_n40C_1v95   8.949           8.836           0.097          0.095
====== ============== =============== =============== ============== ==============

The 198 data and scan inputs of the registers on the joined leaves had
0.177 ns of hold at ff before the edit and 0.173 ns after, in both modes.
No spare delay cell was needed. The worst slew of a new or rewired net at
ss is 0.436 ns in both modes, within the 0.5 ns limit.

4. Checks
=========

.. code-block:: text

   Cells added 0, removed 0, resized 0, moved 0
   Nets rerouted: 66
   Antenna violations: 0
   Router violations: 0
   Scan chains: 7237 flops on 8 chains, as listed
   SCAN SHIFT PASS: 8 chains, 7237 flops
   XCHECK PASS: rtl PASS, synth PASS, routed PASS, outputs known from cycle 4 after the release
   (equivalence of the routed netlist with the patched RTL: exit 0)
   Mask compare: PASS in 147 s

The routed netlist was proved equal to the patched RTL in the patched
copy. The mask compare found every layer below mcon, met5 and via4, and
the grid's special wiring of both DEFs, unchanged, while mcon, met1 to met4,
via1 to via3 and the met4 fill differ. The ECO's bench, with the run for
SATURATED and VERSION, passed 12 of 12 runs on its RTL
(``make eco-test-tda_100_eco3``).

5. What failed on the way
=========================

1. Run 1 placed the front flags in cluster 01, beside the status logic.
   Three of the four flops then needed far scan hops into chains 2 to 6,
   and two scan nets broke the slew limit at ss (0.80 and 0.63 ns,
   sign-off's electrical check). Run 2 moved the front flags and their
   gates to cluster 07, beside chains 2 and 3, and buffered the long
   functional nets with spare ``buf_8``.
2. A review of that move found two faults. The copies keep their spare
   names, so the snapshot data's qualified crossing did not name them, and
   a whole sign-off of run 2 failed its crossings check on two unlisted
   crossings into ``u_ring.ring_out_data`` (R32). The configuration now
   lists them. The rear copy's chain link started at a lane register
   (R33), and no link now starts in the lanes or the bank ports.
3. The first whole sign-off was stopped at that failure and started again
   on this run's layout (section 6).

6. Sign-off
===========

``signoff run signoff/tda_100_eco3.toml -j 6 --record`` ran on this layout at
commit 3a2920e and took about 4,600 s. A first whole run at -j 8 was stopped
when the machine ran out of memory in the coverage build (a compiler process
of 18 GB was killed).

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 2373 s
   PASS  bench        16 of 16 items passed, 2383 s
   PASS  frozen       9 of 9 items passed, 646 s
         note: clock_tree: frozen.except allows 4 changes
   PASS  electrical   19 of 19 items passed, 2606 s
   PASS  slack        45 of 45 items passed, 2609 s
   FAIL  gatesim      22 of 24 items passed, 3232 s
         fail final/test=ring: fails from seed2: %Warning: build/eco/tda_100_eco3/src/tests/cases/lbp_codes.hex:0: $readmem file not found
         fail final/test=saturated,segmenter_latency=0: fails from seed2, seed3: ... feature_vectors.hex:0: $readmem file not found
   PASS  mutants      2 of 2 items passed, 3614 s
   PASS  drc          3 of 3 items passed, 4566 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL tda_100_eco3 (not signed off): 29 passed; failed: gatesim; not applicable: rebuilt, levels, faults, record

The two gate simulation runs failed because their case files were missing
for a moment. A ``make handoff REV=tda_100_eco3`` started during the run
depends on the ECO's layout, whose stamp depends on the patched copy, and
the copy was made again (its inputs' hash had changed with a commit of run
records), which regenerates the case files. The layout itself was not
redone (final DEF ``4be81969a534551d`` before and after). A run of the gate
simulation check alone afterwards (``--only gatesim -j 3``, 1,712 s) passed 24 of 24 items. The level
is therefore not signed off by a whole run. A hand-off build must not run
beside a sign-off of the same level, and ``make signoff`` builds the views
after every sign-off, so it does not meet this.

=================================== ================ ================
Figure                              Revision B       tda_100_eco3
=================================== ================ ================
Setup, func, ss (ns)                +0.317           +0.316
Setup, shift, ss (ns)               +5.981           +5.766
Hold, ff (ns)                       +0.084           +0.084
Clock mean arrival at ss (ns)       2.789            2.791
Port register skew at ss (ns)       0.039            0.040
Power, test=workload, tt (mW)       143.8            143.8
Static drop, worst rail             0.494%           0.494%
Mutants, all and control            29 of 30,        29 of 30,
                                    19 of 20         19 of 20
Coverage, lines and branches        99.68%, 98.24%   99.69%, 98.26%
=================================== ================ ================

The survivors are mutants 12 and 100, as at revision B.
