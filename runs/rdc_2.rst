=====================================================
Mend of ECO 3 in metal, second attempt
=====================================================

The first metal-only edit of the mend on ECO 3 (``runs/rdc_1.rst``,
section 3) broke the 0.5 ns slew limit at ss on 22 pins, 0.81 ns at most,
and ``tda_100_eco3`` was not signed off. This record covers the second
attempt, a changed binding of the spares, and the sign-off that followed.
The RTL patch of the mend is unchanged.

1. Diagnosis
============

The mend needs four flops beside the ring and status registers (the third
clk stage of the control request, the third stage of the ring's snapshot
acknowledge, and the two stages of the armed flag's synchronizer). The
clusters with a flop on an ungated clock leaf near them are 00 (50 um from
the ring's registers) and 01 (140 um); the next, 31, lies 220 um east.
ECO 3 had bound both flops of cluster 00 to the rear view's saturated flag
and its snapshot copy, and had carried the copy's scan path to a chain link
300 um south with the ``buf_8`` of clusters 00 and 03. The first attempt
therefore put the control request and the acknowledge stage in cluster 31,
and each of their four data nets and two scan hops crossed 220 um from a
size-1 driver. No spare ``buf_8`` was free near either end. The figures of
that run and of this one (the edit's own extraction, and sign-off's) put a
size-1 driver over 100 to 150 um with a few loads near 0.5 ns at ss, so no
split of the four flops over clusters 01 and 31 could meet the limit.

The rear view's flags read only signals that spare ``buf_8`` already carry
east (the status snapshot strobe and the header flag), the described flag
of ``u_status.event_seen[9]`` and their own outputs, and the ring reads
only the copy. Built again in a cluster with an ungated clk leaf within a
buf_8's span of all of them, they free cluster 00's flops and the two
``buf_8`` of their old scan detour.

2. Script changes
=================

``flow/eco_spares.tcl`` and ``flow/eco_metal.tcl``:

- ``eco::release`` names bound spares of the start that the table frees.
  They join the free list at once; before the edit each released flop
  leaves its chain, a released buffer hands the cells it still drives to
  its input net, every input returns to the cluster's tie net, nets left
  without a pin are removed, and the loads of released outputs that remain
  are listed. The edit fails if one of them is undriven after the table's
  moves. It stops on a cell that is no spare (FLW-0960) and on a free one
  (FLW-0959).
- ``eco::net NAME named NET`` takes a database net by its name.
- ``eco::hold_high`` takes a table cell's name as well as register
  patterns, so that a spare gate's input can be held at 1.
- ``eco::chains_by_link`` lets new flops take the cheapest link on any
  chain of their clock. ``eco::transfer_flops`` then brings the chains
  within one flop of each other, moving a flop from a longest chain to a
  shortest, directly or through a third chain, by the move whose new hops
  are the shortest at their longest.
- ``flow/eco_metal_test.tcl`` gained eight cases: the two stops of the
  release, a bound spare released with its load returned and undriven, the
  spare free again, the load driven, and two moves that unbalance two
  chains and the transfer that balances them again.

With these changes ECO 3 (``make eco-layout-tda_100_eco3``) still gives
the final DEF 4be81969a534551d, and the mend on revision B
(``make eco-layout-tda_100_rdc``) f79375f7c05c3b41, bit for bit.

3. Runs of the table
====================

``flow/rdc_eco3_table.tcl`` was run 15 times with ``make
eco-layout-tda_100_eco3_rdc`` at 4 threads, about 100 s each. The edit's
own checks judge slew with its own extraction after routing.

==== ======================================================= =======================================
Run  Change                                                  Result
==== ======================================================= =======================================
1-2  release of cluster 00's rear-view cells                 stopped: do-not-touch marks on the tie
                                                             net and the re-bound flops (script
                                                             fixed)
3    rear flags to cluster 03                                bound to cluster 00 instead: cluster
                                                             03's flops lie 216 um from an ungated
                                                             clk leaf; the mend took cluster 31
4    rear flags to cluster 23 (80 um from a leaf)            bound; the three new clk flops had to
                                                             join the three shortest chains, with
                                                             hops of 573 to 929 um; 44 failures
5-7  new flops on their cheapest links, chains balanced by   hops of 20 to 45 um for the new flops;
     moving flops                                            runs 5 and 6 moved flops to the wrong
                                                             link (index fault, fixed); run 7 left
                                                             one move with a 353 um hop; 22
                                                             failures
8    moves through a third chain; twice the usual spacing    5 moves, hops of 18 um at most; the
     on the armed flag's net                                 spacing did not lower its slew (0.64
                                                             to 0.65 ns); 12 failures
9    the flag to cluster 00 into one inverter, NOR as an     the o21ai_0's 58 um output, 0.63 ns;
     o21ai_0 with B1 held high                               4 failures
10   AND as a mux2, NAND from the flag again (xor2)          the flag's net 0.50 ns (limit 0.50);
                                                             10 failures
11   second synchronizer stage joined to its chain first     the flag's net passes; the o21ai_0 at
                                                             cluster 01, fed by nets from the ring
                                                             150 um away, 0.50 ns; 4 failures
12   NAND with joined inputs after the o21ai_0               0.52 ns; 6 failures
13   fa_1 as OR and NAND in place of the o21ai_0             the flag's net 0.54 ns; 18 failures
14   the flag to cluster 00 through cluster 01's delay cell  the o21ai_0 0.50 ns; 4 failures
15   the NAND beside the o21ai_0, B held high, as the first  no failure
     inverter of its output
==== ======================================================= =======================================

Run 15 is the layout of this level:

=============================== =================================
Figure                          tda_100_eco3_rdc, run 15
=============================== =================================
Start                           ECO 3 (4be81969a534551d)
Spares released, used           8 released; 22 used, of which 6
                                rebuild the rear view's flags;
                                196 pins held on 5 ties
Cells added, removed, moved     0, 0, 0
Nets rerouted                   116
Chains                          1,022 x 7 and 87, 5 flops moved,
                                new hops of 18 um at most
Setup, func, ss (ns)            0.249 (edit's extraction)
Setup, shift, ss (ns)           5.641 (edit's extraction)
Hold, ff (ns)                   0.096 (edit's extraction)
Slew misses (edit's check)      0
Final DEF, 16 hex               253dd7fae945ec7a
=============================== =================================

Cluster 00 now holds the control request, the acknowledge stage and the
two terms on the pending flag; cluster 01 the armed flag's synchronizer and
the other terms; cluster 23 the rear view's flags, 80 um from an ungated
clk leaf. The ``buf_8`` of cluster 00 carries ``event_seen[9]`` 419 um to
them, and that of cluster 23 the rear copy 512 um back to the ring's read
logic.

4. Checks of the layout
=======================

On run 15, at commit fef96f2:

- ``make eco-checks-tda_100_eco3_rdc``: chain trace (7 chains of 1,022 and
  one of 87), SRAMs and grid unchanged, the frozen check's own test, the
  metal-only edit's 30 stop cases, scan shift through 8 chains and 7,241
  flops, and the four-state reset simulation: all pass. The same target
  passes on ``tda_100_eco3`` and ``tda_100_rdc``.
- ``make eco-equivalence-tda_100_eco3_rdc``: the routed netlist is
  equivalent to the mended RTL of ECO 3 (exit 0).
- ``make mask-compare-levels``: the base layers, met5 and via4 of both
  mended grade levels equal revision B's (PASS).
- ``signoff run signoff/tda_100_eco3.toml --only slack,electrical``: slack
  passed (setup +0.316 ns, hold +0.084 ns) and electrical passed every
  slew, capacitance and fanout item, the worst slew being 0.395 ns on an
  SRAM address pin. The electrical check failed only on the pending row
  ``tda_100_eco3:electrical``, under which nothing failed any more; the row
  was removed.

The edit's own check reads the mend's nets slower than sign-off does: its
worst figure was 0.50 ns, while sign-off reads no new net above the
0.395 ns of that SRAM pin.

5. Sign-off
===========

``signoff run signoff/tda_100_eco3.toml --record -j 6`` ran twice on the
run-15 layout.

At commit fef96f2 (40 minutes) 26 checks passed, the layout's among them
(frozen, crossings, equivalence, electrical, slack, DRC with the density
deck, LVS), and four failed on one bench run, ``test=saturated``: bench,
coverage and mutants on the RTL, gatesim on both netlists. At its clk
reset step the bench read SATURATED with byte 2 175 ns after ``rst_n``
fell and expected 0000, because before the mend ``rst_n`` cleared the
copies; the design gave 0002, the last copy. The interface specification
(section 6.1, in ECO 3's text) allows the last copy or 0 for a read whose
byte 2 comes within four ring_clk cycles of ``rst_n`` falling, and 0
later. ``eco/rdc_eco3/20-bench.patch`` (commit 1d12742) brings the mended
copy's bench to that rule, in its reply model and in the test's own check;
the read at the release must still give 0000. With the model's allowed
copy set to a wrong value the run fails ("ring read gave 0002, expected
0000 or 0001"), and the copy's twelve runs pass.

At commit 1d12742 (35 minutes): ``SIGNOFF PASS tda_100_eco3: 30 passed; not
applicable: rebuilt, levels, faults, record`` (``runs/rdc_2_signoff.txt``).

=============================== =================================
Figure                          rdc_signoff_tda_100_eco3
=============================== =================================
Setup, func, ss (ns)            +0.316
Setup, shift, ss (ns)           +5.750
Hold, ff (ns)                   +0.084
Port register skew, clk (ns)    0.039
Worst slew (ns)                 0.395 (SRAM address pin)
Static IR drop                  0.47% VDD, 0.49% VSS
Power, workload at tt           143.7 mW
Frozen base layers, met5, via4  0 changes
Mutants                         29 of 30, control 19 of 20
                                (survivors 12 and 100)
Coverage                        99.69% lines, 98.28% branches
=============================== =================================

``--record`` renewed this level's figures in ``runs/signoff.csv``: the
mended RTL gives 32,177 synthesized cells (32,304 before) and 7,170
excepted endpoints (7,550), since the copies lost the reset pins that
sign-off had excepted.

6. Hand-off views
=================

``make handoff REV=tda_eco2`` and ``make handoff REV=tda_100_eco3``, each
followed by ``make handoff-check``, rebuilt both views from the mended
layouts with the parasitics of their mended sign-offs (``tda_eco2`` at
ec1b2b3, ``tda_100_eco3`` at 1d12742). Each corner's timing model agreed
with the routed block within 5.3 ps at both levels, and the port slack of
the delivered views alone was within 4.5 ps (``tda_eco2``) and 5.2 ps
(``tda_100_eco3``) of sign-off's at every mode and corner. Both checks'
own tests failed as they must (the slow model at ff, an edited input
delay).
