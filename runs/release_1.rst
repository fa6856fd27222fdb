=====================================================
Release run 1: make signoff from a clean checkout
=====================================================

Release 1.0 is commit 937d127. It was judged by one
``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a fresh clone of commit
b53132a, with an empty build folder and the flow at 8 threads. The target
rebuilt the base to GDS and signed it off, then edited the routed base into
``tda_eco1`` and that into ``tda_eco2``, signing off each, and then ran the
own checks and built both revisions' hand-off views. Every sign-off ran with
the release bars, under which no item may be open, and ``signoff/pending``
was empty.

1. Verdicts
===========

The base was rebuilt bit for bit (final DEF ee4daa43cc1e406f, as in run 8)
and passed. Both ECO levels passed every check of the design and failed the
record check alone, because ``runs/signoff.csv`` had no row for two goal
figures of theirs (``close_latency`` and ``line_event_cycles``), which the
earlier recording run had not measured.

.. code-block:: text

   SIGNOFF PASS tda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record
           writes them): close_latency, line_event_cycles
   SIGNOFF FAIL tda_eco1 (not signed off): 30 passed; failed: record
   SIGNOFF FAIL tda_eco2 (not signed off): 30 passed; failed: record

The two rows of each ECO level were then written by ``signoff --record``
(commit 937d127), with the values that the release run measured (145 and
1,757 cycles).

=============================== ============= ============= =============
Figure                          tda           tda_eco1      tda_eco2
=============================== ============= ============= =============
Setup slack, func, ss (ns)      1.984         1.759         0.705
Setup slack, shift, ss (ns)     8.537         8.537         8.537
Hold slack, worst (ns)          0.098         0.098         0.098
Port register skew, clk (ns)    0.064         0.064         0.064
Static drop, VSS                0.436%        0.436%        0.436%
Power, typical (mW)             125.88        125.89        125.91
Routed cells                    44,774        44,848        44,904
Cells added, moved              \-            142, 0        56, 0
Mutants, all                    29 of 30      29 of 30      29 of 30
Mutants, control                19 of 20      20 of 20      20 of 20
Coverage, lines / branches      99.68 / 98.23 99.68 / 98.23 99.68 / 98.23
Line events, close latency      1,757, 145    1,757, 145    1,757, 145
=============================== ============= ============= =============

The release bars were then applied again at both ECO levels, by ``signoff
run --release`` on a clone of commit 937d127 that read the release clone's
layouts (the two commits differ only in ``runs/``). ``tda_eco2`` passed.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tda_eco2: 31 passed; not applicable: rebuilt, levels, faults

The same run of ``tda_eco1`` was killed by the machine for lack of memory
(exit 137) while it ran beside ``tda_eco2``'s, after 12 checks had passed. A
second run alone passed.

.. code-block:: text

   SIGNOFF PASS tda_eco1: 31 passed; not applicable: rebuilt, levels, faults

2. Own checks and hand-off
==========================

Every own check passed in the same run, as below.

=============================================== ==========================================
Check                                           Result
=============================================== ==========================================
Scan shift simulation, base and both ECOs       8 chains, 7,233 flops shift (and its test:
                                                four broken chains each fail)
Four-state reset simulation, base and both ECOs rtl, synthesized and routed netlists pass,
                                                outputs known from cycle 4 after release
ECO room on the base                            150 cells fit at every site
Count saturation (``make saturation``)          passes against the model, 28 s
Floorplan check on the placed base              8 of 8
Placed check (constraints, macros, supplies)    6 of 6
Patched benches on RTL                          10 of 10 in each revision
ECO chain trace                                 7,233 flops on 8 chains, as listed
SRAM and grid straps unchanged                  10 SRAMs, 2,446 met4 and met5 shapes, and
                                                the check fails on a moved SRAM
Equivalence of each ECO netlist with its RTL    equivalent (exit 0), both revisions
Hand-off views, base and ``tda_eco2``           built
Timing model check, ss, both revisions          724 values, worst 4.7 ps of 50 ps, and the
                                                check fails on an edited arc
=============================================== ==========================================

3. Run time
===========

The whole target took 5,790 s on 15 cores: the base's flow about 4 minutes,
each sign-off about 30 minutes one after the other (DRC the longest check in
each), the ECO edits about a minute each, and the own checks and views the
last 12 minutes. The folder ``build/`` of the clean clone held 17 GB at the
end.
