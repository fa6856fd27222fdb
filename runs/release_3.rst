=====================================================
Release run 3: make signoff of release 1.2
=====================================================

Release 1.2 is commit f2ada75. It holds revision B of the grade ``tda_100``
(32 spare clusters, the clock tree of inverters and buffers) and the
metal-only ECO 3 on it (``tda_100_eco3``), beside release 1.0's three
revisions. Commit f2ada75 adds the resume marks of ``make signoff`` (below)
to commit 215a98c and changes no design, layout script or check.

The release was judged by ``make signoff SIGNOFF_FLAGS="--release -j 6"
SIGNOFF_RESUME=1`` on clean clones of commit f2ada75, in two parts. Part 1
signed off ``tda``, ``tda_eco1`` and ``tda_eco2``; part 2 took those three
levels from part 1 by their marks, signed off ``tda_100`` and
``tda_100_eco3``, ran every own check and built the four hand-offs, and
ended with ``make signoff: every level and check passed`` and exit 0. Every
sign-off ran with the release bars, under which no item may be open, and
``signoff/pending`` was empty.

1. Why the run is in parts
==========================

The whole target runs five sign-offs one after the other. On this machine
each took 58 to 76 minutes at -j 6 in the last runs of each level (DRC with
the kit's density deck is the longest check, 3,500 to 4,600 s), so the five
take about 5.6 hours before the layouts, the own checks and the hand-offs,
about 6.5 hours in all. That is longer than one working session here, and
any stop of the session ends every run in it.

``make signoff SIGNOFF_RESUME=1`` (commit f2ada75) therefore marks each level
that passes, and a later start of the target on a fresh clone of the same
commit, with the build folder kept, takes a marked level from its earlier run
only if the commit, a clean tree, the sign-off version and the flags are the
same, the report is the one that was marked, its verdict is ``SIGNOFF PASS``
with the release bars, and every input file that the report lists still has
the hash it lists (``scripts/signoff_resume.py``). Every other level, every
own check and every hand-off runs again. ``make signoff-resume-test`` shows
the script refusing a changed input, a missing input, another commit, other
flags, a dirty tree, a report edited after its mark, a missing or unreadable
mark, a report without the release bars or without inputs, and a failed
verdict, and taking only an unchanged level (13 cases).

2. Part 1
=========

A fresh clone of commit f2ada75 in a folder of its own, with an empty build
folder and an empty ``HOME``, ran

.. code-block:: text

   env -i PATH=... HOME=(empty folder) PDK_ROOT=... PDK=sky130A FLOW_HOME=... PYTHON_EXE=... \
     make signoff SIGNOFF_FLAGS="--release -j 6" SIGNOFF_RESUME=1

from 21:12 UTC on 2026-12-24, with nothing else on the machine but the
rebuild of section 7 (six minutes, while the base's sign-off ran) and a
memory sampler. The target synthesized the base and laid it out to GDS
(about seven minutes), signed it off, edited the routed base into
``tda_eco1`` and that into ``tda_eco2``, and signed each off.

.. code-block:: text

   SIGNOFF PASS tda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tda_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS tda_eco2: 31 passed; not applicable: rebuilt, levels, faults

The lock comparison had nothing to compare at ``tda`` and ``tda_eco1``: the
locked copy that sign-off compares with was not beside the clone's folder.
It was linked there while ``tda_eco1`` ran, and the later levels compared
it. ``signoff lock`` on commit f2ada75 in the working checkout gives
``LOCK PASS`` (22 locked files).

The three revisions of release 1.0 rebuilt bit for bit.

=========== ===================================== =====================
Level       Final DEF, first 16 hex of SHA-256    Release run 2
=========== ===================================== =====================
tda         ee4daa43cc1e406f                      ee4daa43cc1e406f
tda_eco1    4a11176683e2d699                      4a11176683e2d699
tda_eco2    0084eefdda476568                      0084eefdda476568
=========== ===================================== =====================

The figures below are those of this run's ``report.json`` at each level.

=============================== ============= ============= =============
Figure                          tda           tda_eco1      tda_eco2
=============================== ============= ============= =============
``clk`` period (ns)             12.5          12.5          12.5
Setup slack, func, ss (ns)      1.984         1.759         0.705
Setup slack, shift, ss (ns)     8.537         8.537         8.537
Hold slack, worst (ns)          0.098         0.098         0.098
Port register skew, clk (ns)    0.064         0.064         0.064
Static drop                     0.436%        0.436%        0.436%
Power, workload (mW)            125.88        125.89        125.91
Synthesized cells               30,688        30,592        30,481
Routed cells                    44,774        44,848        44,904
Mutants, all                    29 of 30      29 of 30      29 of 30
Mutants, control                19 of 20      19 of 20      19 of 20
Coverage, lines / branches      99.68 / 98.23 99.68 / 98.23 99.68 / 98.23
Line events, close latency      1,757, 145    1,757, 145    1,757, 145
DRC, router violations          0, 0          0, 0          0, 0
Longest check (s)               4,050         4,363         4,759
=============================== ============= ============= =============

The surviving mutants are 12 (the descriptor clock gate's test enable held
on) in all modules and 100 (the divider's ``estimate >= limit_one`` stuck at
0) in control logic, as in earlier runs (``runs/mutants_1.rst``).

The memory sampler read at most 39.7 GB in use, in the sign-off of
``tda_eco2``, with nothing else running (34.7 GB in the base's). The machine has 47 GB, so a second
sign-off or a layout beside one can run out of memory, as the first ECO 3
sign-off at -j 8 did (``runs/eco_3.rst``). A 16 GB swap file was added to the
machine for this run as a guard; it was not used (0 MB at every sample).

3. Part 2
=========

At 01:50 UTC on 2026-12-25 part 1's clone was removed, commit f2ada75 was
cloned again into the same folder with part 1's build folder linked in, and
the same command started, with the same empty ``HOME`` and a memory sampler
beside it. Before the start, ``scripts/signoff_resume.py check`` took
``tda``, ``tda_eco1`` and ``tda_eco2`` at the clone's stamp
(``commit=f2ada75... tree=clean signoff=signoff_1.6d
flags=--release,-j,6``), and the target did the same:

.. code-block:: text

   signoff_resume: tda passed at this stamp in an earlier run; its report and inputs are unchanged
   signoff_resume: tda_eco1 passed at this stamp in an earlier run; its report and inputs are unchanged
   signoff_resume: tda_eco2 passed at this stamp in an earlier run; its report and inputs are unchanged
   signoff_resume: tda_100 runs: no readable mark or report (...)

The base's layout stages found their inputs unchanged and redid nothing.
Revision B's patched copy and layout were up to date from part 1 (final DEF
2e182e62006f8fb5, equal to grade run 4's), and the grade's sign-off ran on
it. ECO 3's patched copy was made, synthesized, and the metal-only edit ran
on revision B's routed database (91 s), with the same result as the kept run
of ``runs/eco_3.rst``:

.. code-block:: text

   Cells added 0, removed 0, resized 0, moved 0
   Spares used by type: nand2_1 4 buf_8 7 sdfrtp_1 4 mux2_1 2 inv_1 4 o21ai_0 2 nor2_1 2 o22ai_1 2 a21oi_1 2 fa_1 1
   Nets rerouted: 66
   Result: no failure

Its final DEF, 4be81969a534551d, equals that of the kept run at commit
75b9596, so ECO 3 also rebuilds bit for bit from a clean clone.

.. code-block:: text

   SIGNOFF PASS tda_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tda_100_eco3: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: every level and check passed

4. Verdicts and figures of all five levels
==========================================

============== ============================== ================== ======================
Level          Verdict (part)                 Final DEF, 16 hex  The same DEF before
============== ============================== ================== ======================
tda            SIGNOFF PASS, 29 checks (1)    ee4daa43cc1e406f   release runs 1 and 2
tda_eco1       SIGNOFF PASS, 30 checks (1)    4a11176683e2d699   release run 2
tda_eco2       SIGNOFF PASS, 31 checks (1)    0084eefdda476568   release run 2
tda_100        SIGNOFF PASS, 30 checks (2)    2e182e62006f8fb5   grade run 4
tda_100_eco3   SIGNOFF PASS, 31 checks (2)    4be81969a534551d   ECO 3's kept run
============== ============================== ================== ======================

Each sign-off's check lines, as printed, are in ``runs/release_3_signoff.txt``.
In part 2 the lock comparison ran at both levels and passed (3 of 3 items
at ``tda_100``, 2 of 2 at ``tda_100_eco3``).

The grade's two levels, from this run's ``report.json`` (the first three
levels are in section 2):

=============================== ============= =============
Figure                          tda_100       tda_100_eco3
=============================== ============= =============
``clk`` period (ns)             10.0          10.0
Setup slack, func, ss (ns)      0.317         0.316
Setup slack, shift, ss (ns)     5.981         5.766
Hold slack, worst (ns)          0.084         0.084
Port register skew, clk (ns)    0.039         0.040
Mean clk insertion, ss (ns)     2.789         2.791
Clock skew, clk (ns)            0.228         0.228
Static drop                     0.494%        0.494%
Power, workload (mW)            143.77        143.80
Synthesized cells               32,228        32,304
Routed cells                    46,357        46,357
Cells added, moved (ECO)                      0, 0
Nets rerouted (sign-off count)                68
Mutants, all                    29 of 30      29 of 30
Mutants, control                19 of 20      20 of 20
Coverage, lines / branches      99.68 / 98.24 99.69 / 98.26
Line events, close latency      1,757, 145    1,757, 145
DRC, router violations          0, 0          0, 0
Longest check (s)               3,862         5,200
=============================== ============= =============

The survivor in all modules is mutant 12 at both levels. In control logic
mutant 100 (the divider's ``estimate >= limit_one`` stuck at 0) survived at
``tda_100``. At ``tda_100_eco3`` sign-off set mutant 100 aside by a rule of
its own, without proof, and drew another in its place:

.. code-block:: text

   note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's
         idle pins, unused reads or order of words, or scan mode

so that level's 20 of 20 rests on the rule, as the grade's did in recheck
run 2 (``runs/recheck_2.rst``); with the mutant counted as a survivor it
would read 19 of 20, still over the 70% bar. The rule's stated reason does
not fit a divider condition. ECO 3's bench of twelve runs took 45 s in
Verilator (sign-off's note: over 40 s makes the gate simulation and mutant
checks slow); both passed.

5. Own checks and hand-offs
===========================

Every own check in ``SIGNOFF_CHECKS`` passed in part 2, as below (from the
run's log). Each check that has a test of its own ran that test too, and
each test saw its check fail on its broken inputs.

=============================================== ==========================================
Check                                           Result
=============================================== ==========================================
Scan shift simulation                           8 chains shift: 7,233 flops at the base,
                                                both ECOs and the grade, 7,237 at ECO 3;
                                                its test: four broken chains each fail
Four-state reset simulation                     rtl, synthesized and routed netlists pass
                                                at every level, outputs known from cycle
                                                4 after release; fails on a held ready
ECO room on the base and on the grade           150 cells fit at every site
Count saturation, base and grade                pass, 5.4 s and 9.4 s in the simulator
Bank clear end (``make clear-end``)             no event taken in the first cycle after a
                                                clear in three revisions; fails on a queue
                                                that takes it
Equivalence of the routed base with its RTL     equivalent (exit 0)
Floorplan check, placed base and grade          8 of 8 at each
Placed check (constraints, macros, supplies)    6 of 6 at each
Patched benches on RTL                          10 of 10 in ``tda_eco1``, 11 of 11 in
                                                ``tda_eco2`` and ``tda_100``, 12 of 12 in
                                                ``tda_100_eco3``
ECO chain trace                                 7,233 flops on 8 chains in both ECOs,
                                                7,237 in ECO 3 (chains 0 to 6 of 1,022
                                                or 1,021)
SRAM and grid straps unchanged                  10 SRAMs and 2,446 grid shapes at each
                                                ECO; its test fails on a moved SRAM
Equivalence of each ECO netlist with its RTL    equivalent (exit 0), three ECO levels and
                                                the routed grade
Spare plan, placed and routed grade             PASS, 32 clusters, farthest register
                                                221.5 um (limit 250); its test: 7 broken
                                                copies each fail
Metal-only ECO stops                            10 of 10, 0 faults
Mask compare, revision B against ECO 3          PASS in 128 s: every base layer, met5,
                                                via4 and every grid layer 0 shapes differ;
                                                its test: 7 of 7 (a moved cell, a moved
                                                strap, a moved via4 each fail)
Resume marks (``make signoff-resume-test``)     13 of 13
Hand-off views, base, ``tda_eco2``,             built, with stand-alone SDCs
``tda_100``, ``tda_100_eco3``
Timing model check, each corner                 724 values each; worst 5.2, 5.3, 5.3 and
                                                5.3 ps of 50 ps at ss; fails on an edited
                                                arc and on the slow model at ff
Port slack on the delivered views alone         every mode and corner passes; worst 4.4,
                                                4.6, 5.1 and 5.2 ps
                                                (base, ``tda_eco2``, ``tda_100``, ECO
                                                3); fails on an edited input delay
=============================================== ==========================================

6. Run time and memory
======================

Part 1 ran from 21:12 to 01:36 UTC (15,792 s): the base's layout, the first
three sign-offs (4,050, 4,363 and 4,759 s by their longest check), revision
B's layout, and 26 minutes of the grade's sign-off, which was stopped. Part
2 ran from 01:50 to 04:59 UTC (11,334 s): the grade's sign-off to 02:55, ECO
3's copy, synthesis and edit in about three minutes, its sign-off to 04:25
(5,200 s by its longest check, the DRC with the density deck), and the own
checks and the four hand-offs in 34 minutes. The build folder held 29 GB at
the end.

The memory sampler (every 30 s) read at most 45.1 GB in use, at 03:19 in ECO
3's sign-off, while its equivalence check ran beside others, and 33.5 GB at most in the
grade's. The machine has 47 GB and a 16 GB swap file as a guard; the swap was
not used (0 MB at every sample). A whole sign-off at -j 6 is thus near the
machine's memory, and must run alone.

7. Release 1.1's grade layout from its release commit
=====================================================

A fresh clone of release 1.1 (commit 7134115), with an empty build folder and
an empty ``HOME``, ran ``make grade-layout``: the grade's patched copy,
synthesis and layout to GDS in 402 s. Its final DEF is
df72ad3d607757885240d48c5c4ebb3e9254b626f99664e52f6686f2d73b52d6, equal
to release run 2's and grade runs 2 and 3's.
