=====================================================
Release run 2: make signoff from a clean checkout
=====================================================

Release 1.1 is commit 7134115. It holds release 1.0's three revisions, the
100 MHz grade ``tda_100``, stand-alone SDCs in the hand-off views, and the
second ECO's late segmenter bench run.

The release was judged by one ``make signoff SIGNOFF_FLAGS="--release -j 6"``
on a fresh clone of commit 7134115, with an empty build folder, an empty
``HOME`` and the flow at its pinned thread counts, on 15 cores with nothing
else running. The target rebuilt the base to GDS and signed it off, edited the
routed base into ``tda_eco1`` and that into ``tda_eco2``, synthesized and laid
out the speed grade ``tda_100`` from its patched copy, signed off each level,
and then ran the own checks and built the hand-off views of the base,
``tda_eco2`` and ``tda_100``. Every sign-off ran with the release bars, under
which no item may be open, and ``signoff/pending`` was empty. The target
ended with ``make signoff: every level and check passed`` and exit 0.

An earlier start of the same target on commit 037504b passed the base
(``SIGNOFF PASS``, final DEF ee4daa43cc1e406f) and was then cut off with the
machine, before the other levels had finished; it decided nothing beyond the
base and is not counted.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS tda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tda_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tda_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tda_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

The three revisions of release 1.0 rebuilt bit for bit from this checkout,
which also holds the grade's patches and the second revision's new bench
patch. The grade's layout equals that of grade runs 2 and 3.

=========== ===================================== =====================
Level       Final DEF, first 16 hex of SHA-256    Before this run
=========== ===================================== =====================
tda         ee4daa43cc1e406f                      ee4daa43cc1e406f
                                                  (release run 1, run 8)
tda_eco1    4a11176683e2d699                      not recorded
tda_eco2    0084eefdda476568                      not recorded
tda_100     df72ad3d60775788                      df72ad3d60775788
                                                  (grade runs 2 and 3)
=========== ===================================== =====================

The figures below are those of this run's ``report.json`` at each level.

=============================== ============= ============= ============= =============
Figure                          tda           tda_eco1      tda_eco2      tda_100
=============================== ============= ============= ============= =============
``clk`` period (ns)             12.5          12.5          12.5          10.0
Setup slack, func, ss (ns)      1.984         1.759         0.705         0.274
Setup slack, shift, ss (ns)     8.537         8.537         8.537         5.955
Hold slack, worst (ns)          0.098         0.098         0.098         0.089
Port register skew, clk (ns)    0.064         0.064         0.064         0.111
Static drop                     0.436%        0.436%        0.436%        0.496%
Power, workload (mW)            125.88        125.89        125.91        144.88
Synthesized cells               30,688        30,592        30,481        32,228
Routed cells                    44,774        44,848        44,904        46,828
Mutants, all                    29 of 30      29 of 30      29 of 30      29 of 30
Mutants, control                19 of 20      19 of 20      20 of 20      20 of 20
Coverage, lines / branches      99.68 / 98.23 99.68 / 98.23 99.68 / 98.23 99.68 / 98.24
Line events, close latency      1,757, 145    1,757, 145    1,757, 145    1,757, 145
DRC, router violations          0, 0          0, 0          0, 0          0, 0
=============================== ============= ============= ============= =============

The survivor in all modules is mutant 12 at every level (the descriptor
clock gate's test enable held on). In control logic mutant 100 (the
divider's ``estimate >= limit_one`` stuck at 0) survived at ``tda`` and
``tda_eco1`` in this run; the README gives 19 or 20 of 20 there, as
``runs/mutants_1.rst`` explains. The bench of ``tda_eco2`` and ``tda_100``
now has eleven runs, ``test=late_segmenter`` among them; their coverage
figures are unchanged by it.

2. Own checks and hand-off
==========================

Every own check passed in the same run, as below.

=============================================== ==========================================
Check                                           Result
=============================================== ==========================================
Scan shift simulation, base, both ECOs, grade   8 chains, 7,233 flops shift at each (and
                                                its test: four broken chains each fail)
Four-state reset simulation, base, both ECOs,   rtl, synthesized and routed netlists pass,
grade                                           outputs known from cycle 4 after release
ECO room on the base and on the grade           150 cells fit at every site
Count saturation (``make saturation``), base    passes against the model, 29.4 s and
and grade                                       40.5 s
Floorplan check on the placed base and grade    8 of 8 at each
Placed check (constraints, macros, supplies)    6 of 6 at each
Patched benches on RTL                          10 of 10 in ``tda_eco1``, 11 of 11 in
                                                ``tda_eco2`` and in ``tda_100``
ECO chain trace                                 7,233 flops on 8 chains, as listed
SRAM and grid straps unchanged                  10 SRAMs, 2,446 met4 and met5 shapes
Equivalence of each ECO netlist with its RTL    equivalent (exit 0), both revisions
Hand-off views, base, ``tda_eco2``, ``tda_100`` built, with stand-alone SDCs
Timing model check, ss                          724 values each, worst 5.2, 5.3 and
                                                6.0 ps of 50 ps; fails on an edited arc
Port slack on the delivered views alone         every mode and corner passes; worst 4.4,
                                                4.6 and 4.2 ps of 50 ps; fails on an
                                                edited input delay
=============================================== ==========================================

3. Run time
===========

The whole target took 10,593 s (176.5 minutes) on 15 cores: each sign-off
about 30 to 40 minutes one after the other (DRC and the mutants the longest
checks), the layouts a few minutes each, and the own checks and the three
hand-offs the last 30 minutes. The folder ``build/`` of the clean clone held
24 GB at the end.

4. Work since the release
=========================

The commits after release 1.1 (e93979d to 4741a28) change neither the design
nor the layouts of its four levels. The project's own runs use the team's
tools since then (``tools/README.rst``). The testbench runs in the project's
simulator, four-state from X, in place of Verilator, which sign-off still
runs, and the layout checks read the DEF in the layout tool in place of
OpenROAD. The hand-off model check compares each corner's model with the
block, not the slow one alone, and CI runs sign-off's bench checks beside its
layout steps.

On that checkout the base, ``tda_eco1`` and the grade were laid out again,
equal bit for bit to release 1.1 (ee4daa43cc1e406f, 4a11176683e2d699 and
df72ad3d60775788), and gave ``SIGNOFF PASS`` under the present sign-off
command with this run's figures (``runs/recheck_1.rst``). ``tda_eco2`` was
then edited again, equal bit for bit (0084eefdda476568), and gave
``SIGNOFF PASS`` (31 checks, setup +0.705 ns, hold +0.098 ns, control mutants
19 of 20 with survivor 100). Its hand-off views, built from that run at commit
cb6a2b1, passed the model check at every corner and the port slack check
(same record).

Since commit 320a1b9 sign-off's DRC check also runs the kit's density deck.
The whole runs above came before it. The DRC check with the deck passed alone
at all four levels on the same layouts (``runs/density_1.rst``), and whole
sign-offs with it then passed at ``tda``, ``tda_eco2`` and ``tda_100`` with
the same figures (``runs/recheck_2.rst``). The routed netlists of the base
and the grade were proved equal to their RTL (``make equivalence-final``),
because sign-off's RTL check leaves about 420 compare points of the lanes'
contrast products to random cycles.

The control mutant figure at ``tda``, ``tda_eco1`` and ``tda_eco2`` has
varied between 19 and 20 of 20 on the same design and draw, as
``runs/mutants_1.rst`` explains. Release run 1 gave 19 of 20 at ``tda`` and
20 of 20 at ``tda_eco1``, the release run of commit 55169ab the reverse,
release run 2 19 of 20 at both and 20 of 20 at ``tda_eco2``, and the runs of
recheck run 1 19 of 20 at all three.

The interface specification now states the first cycle after a bank clear
(section 3.3), and ``make clear-end``, which CI and ``make signoff`` run,
shows that the bench's reset run tests it.

No clean-clone ``make signoff`` of a commit after release 1.1 was run. It
takes about five hours on this machine, so the levels were signed off one at
a time, as above.
