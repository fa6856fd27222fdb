=====================================================
Release run 4: make signoff of the mended levels
=====================================================

Release run 4 is ``make signoff SIGNOFF_FLAGS="--release -j 6"
SIGNOFF_RESUME=1`` on a clean clone of commit 56a662f, which holds every
delivered level with the mend of the reset-domain crossings (specification,
section 18). It ran in two parts, as release run 3 did, because the whole
target is longer than one working session here (``runs/release_3.rst``,
section 1). Every sign-off ran with the release bars, under which no item
may be open, and ``signoff/pending`` was empty. The run ended with
``make signoff: every level and check passed``.

Release 1.3 is commit 56a662f, the commit that this run judged, and it is
the first release that carries the mend. Later commits bring the README, the
documents in ``doc/`` and the run records up to date and change no input of
a layout, a check or a sign-off.

1. Parts
========

Part 1 started at 22:53 UTC on 2026-12-25 on a fresh clone in a folder of
its own, with an empty build folder and an empty ``HOME``:

.. code-block:: text

   env -i PATH=... HOME=(empty folder) PDK_ROOT=... PDK=sky130A FLOW_HOME=... PYTHON_EXE=... \
     make signoff SIGNOFF_FLAGS="--release -j 6" SIGNOFF_RESUME=1

It laid out the base, made the mend of the base, ECO 1 and the mend of ECO
1, signed off ``tda`` (to 23:28) and ``tda_eco1`` (to 23:59), and was
stopped with the working session at 00:08 UTC in the sign-off of
``tda_eco2``.

Part 2 started at 00:37 UTC on 2026-12-26 in the same clone, still clean at
56a662f, with the build folder kept and the same command. The resume marks
took the two levels that had passed:

.. code-block:: text

   make signoff: stamp commit=56a662f52e1be4a8a51ea605ab53ed030ee115ed tree=clean signoff=signoff_1.6d flags=--release,-j,6
   signoff_resume: tda passed at this stamp in an earlier run; its report and inputs are unchanged
   signoff_resume: tda_eco1 passed at this stamp in an earlier run; its report and inputs are unchanged
   signoff_resume: tda_eco2 runs: no readable mark or report (...)

Part 2 signed off ``tda_eco2`` (to 01:13), laid out revision B of the grade
and its mend and signed off ``tda_100`` (to 01:56), made ECO 3 and its mend
as metal-only edits and signed off ``tda_100_eco3`` (to 02:44), then ran
every own check and built the four hand-offs (to 03:13).

The lock comparison had nothing to compare at the first three levels,
because the locked copy that sign-off compares with was not beside the
clone's folder. It was linked there during the sign-off of ``tda_eco2``,
and the two grade levels compared it and passed (3 of 3 items each).
``signoff lock`` in the working checkout at commit ec3c1e2, whose locked
files are those of 56a662f, gave ``LOCK PASS`` (22 locked files).

2. Layouts
==========

Every layout rebuilt bit for bit from the committed files. The table below
gives the first 16 hex digits of each final DEF's SHA-256, for each
revision and for its mended level, which is the delivered one.

====================== ================== ==============================
Layout                 Final DEF          The same DEF before
====================== ================== ==============================
Base revision          ee4daa43cc1e406f   release runs 1 to 3
``tda``                4866b7facaf17ffb   ``runs/rdc_1.rst``
ECO 1 revision         4a11176683e2d699   release runs 2 and 3
``tda_eco1``           3074bbb188e505eb   ``runs/rdc_1.rst``
ECO 2 revision         0084eefdda476568   release runs 2 and 3
``tda_eco2``           de3eaa182c7a90c0   ``runs/rdc_1.rst``
Grade revision B       2e182e62006f8fb5   grade run 4, release run 3
``tda_100``            f79375f7c05c3b41   ``runs/rdc_1.rst``
ECO 3 revision         4be81969a534551d   ``runs/eco_3.rst``, release
                                          run 3
``tda_100_eco3``       253dd7fae945ec7a   ``runs/rdc_2.rst``
====================== ================== ==============================

The metal-only edits reported the same as their kept runs: the mend of
revision B used 12 spares with 73 nets rerouted, ECO 3 used 31 with 66,
and the mend of ECO 3 used 22 with 116, each with ``Cells added 0, removed
0, resized 0, moved 0`` and ``Result: no failure``.

3. Verdicts and figures
=======================

The verdicts are below. Each sign-off's check lines, as printed, are in
``runs/release_4_signoff.txt``.

============== ======================================================================
Level          Verdict
============== ======================================================================
tda            SIGNOFF PASS tda: 30 passed; not applicable: lock, rebuilt, levels, faults
tda_eco1       SIGNOFF PASS tda_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
tda_eco2       SIGNOFF PASS tda_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
tda_100        SIGNOFF PASS tda_100: 31 passed; not applicable: rebuilt, levels, faults
tda_100_eco3   SIGNOFF PASS tda_100_eco3: 31 passed; not applicable: rebuilt, levels, faults
============== ======================================================================

The figures below are those of this run's ``report.json`` at each level.

=============================== ========= ========= ========= ========= ============
Figure                          tda       tda_eco1  tda_eco2  tda_100   tda_100_eco3
=============================== ========= ========= ========= ========= ============
``clk`` period (ns)             12.5      12.5      12.5      10.0      10.0
Setup slack, func, ss (ns)      1.984     1.759     0.705     0.317     0.316
Setup slack, shift, ss (ns)     8.534     8.534     8.534     5.981     5.750
Hold slack, worst (ns)          0.098     0.098     0.098     0.084     0.084
Port register skew, clk (ns)    0.064     0.064     0.064     0.038     0.039
Worst slew (ns)                 0.416     0.416     0.416     0.395     0.395
Static drop, VSS                0.436%    0.436%    0.436%    0.494%    0.494%
Power, workload at tt (mW)      125.7     125.8     125.8     143.6     143.7
Synthesized cells               30,277    30,704    30,948    32,304    32,177
Cells added, moved (mend)       71, 0     68, 0     66, 0     0, 0      0, 0
Mutants, all                    29 of 30  29 of 30  29 of 30  29 of 30  29 of 30
Mutants, control                20 of 20  20 of 20  20 of 20  19 of 20  19 of 20
Coverage, lines (%)             99.68     99.68     99.68     99.69     99.69
Coverage, branches (%)          98.25     98.25     98.25     98.26     98.28
Line events (cycles)            1,757     1,757     1,757     1,757     1,757
Close latency (cycles)          145       145       145       145       145
Longest check (s)               1,887     1,723     2,191     2,247     2,664
=============================== ========= ========= ========= ========= ============

Mutant 12 (the descriptor clock gate's test enable held on) survived in all
modules at every level. In control logic mutant 100 (the divider's
``estimate >= limit_one`` stuck at 0) was proved equivalent at ``tda``
and ``tda_eco1``, survived at ``tda_100`` and ``tda_100_eco3``, and at
``tda_eco2`` was set aside by a rule of sign-off's own, without proof, and
another was drawn in its place:

.. code-block:: text

   note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's
         idle pins, unused reads or order of words, or scan mode

so that level's 20 of 20 rests on the rule. The rule's stated reason does
not fit a divider condition, and with the mutant counted as a survivor the
level would read 19 of 20, over the 70% bar. The mutant is equivalent by
reasoning (specification, verification section; ``runs/mutants_1.rst``).

4. Own checks and hand-offs
===========================

Every own check of the target passed in part 2, as below (from the run's
log). Each check that has a test of its own ran that test too, and each
test saw its check fail on its broken inputs.

=============================================== ==========================================
Check                                           Result
=============================================== ==========================================
Scan shift simulation                           8 chains shift: 7,233 flops in the base,
                                                both ECO revisions and revision B, 7,237
                                                in the three mended 80 MHz levels,
                                                ``tda_100`` and ECO 3, 7,241 in
                                                ``tda_100_eco3``; its test: four broken
                                                chains each fail
Four-state reset simulation                     rtl, synthesized and routed netlists pass
                                                at every level, outputs known from cycle
                                                4 after release; fails on a held ready
ECO room on the base and on the grade           150 cells fit at every site
Count saturation, base and grade                pass
Bank clear end (``make clear-end``)             no event taken in the first cycle after a
                                                clear in three revisions; fails on a
                                                queue that takes it
Reset crossings (``make reset-crossing``)       every case fails on the five revisions
                                                without the mend and passes on the five
                                                mended copies; fails with the two swapped
Equivalence of the routed base with its RTL     equivalent (exit 0)
Floorplan check, placed base and grade          8 of 8 at each
Placed check (constraints, macros, supplies)    6 of 6 at each
Patched benches on RTL                          10 of 10 in ``tda_eco1`` and its mend,
                                                11 of 11 in ``tda_eco2``, ``tda_100`` and
                                                their mends, 12 of 12 in ``tda_100_eco3``
                                                and its mend
ECO chain trace, SRAMs and grid unchanged       at every ECO and mend; 10 SRAMs and 2,446
                                                grid shapes; its test fails on a moved
                                                SRAM
Equivalence of each ECO netlist with its RTL    equivalent (exit 0) at every ECO, mend and
                                                the routed grade
Spare plan, placed and routed grade             PASS, 32 clusters; its test: 7 broken
                                                copies each fail
Metal-only ECO stops                            31 cases, 0 faults, on each of the three
                                                metal-only edits
Mask compare against revision B                 PASS at ECO 3 and both mended grade
                                                levels (58 to 68 s); its test: 7 of 7
Resume marks (``make signoff-resume-test``)     13 of 13
Hand-off views of ``tda``, ``tda_eco2``,        built, with stand-alone SDCs
``tda_100``, ``tda_100_eco3``
Timing model check, each corner                 724 values each; worst 5.2, 5.3, 5.3 and
                                                5.3 ps of 50 ps at ss; fails on an edited
                                                arc and on the slow model at ff
Port slack on the delivered views alone         every mode and corner passes; worst 4.3,
                                                4.5, 4.8 and 5.2 ps at ss; fails on an
                                                edited input delay
=============================================== ==========================================

5. Run time and memory
======================

Part 1 ran from 22:53 to 00:08 UTC: the base's layout, the mends of the
base and ECO 1, ECO 1, and the sign-offs of ``tda`` and ``tda_eco1``, whose
longest checks (the DRC with the kit's density deck) took 1,887 and 1,723 s.
Part 2 ran from 00:37 to 03:13 UTC: the sign-off of ``tda_eco2`` to 01:13,
revision B's layout and mend and the sign-off of ``tda_100`` to 01:56, ECO 3
and its mend and the sign-off of ``tda_100_eco3`` to 02:44, and the own
checks and the four hand-offs in 29 minutes.

A memory sampler (every 30 s) read at most 44.4 GB in use in part 2, in the
sign-off of ``tda_100_eco3``, with nothing else on the machine. The 16 GB
swap file took up to 2.2 GB. A whole sign-off at -j 6 is thus at the
machine's 47 GB and must run alone.

6. Not checked
==============

- The lock comparison did not run at ``tda``, ``tda_eco1`` and
  ``tda_eco2`` (section 1).
- The armed flag's crossing into ``u_ring.u_status_armed_sync`` is not
  among the crossings that the constraints bound by one clk period without
  clock latency and without a hold check, so the timer times it as an
  ordinary path between the two clocks, with their latencies and a hold
  check (setup slack 10.98 ns at ss at ``tda``). Sign-off's crossing check
  holds the crossing's reason at every level, and it passed.
- The mended ECO 3's DEF keeps the net ``eco3_rear_copy`` without a pin,
  left by the metal-only edit when it moved the net's last load to the
  rebuilt copy. LVS, DRC and the router check passed with it.
