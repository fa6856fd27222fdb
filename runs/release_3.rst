=====================================================
Release run 3: make signoff of release 1.2, part 1
=====================================================

Release 1.2 is to hold revision B of the grade ``tda_100`` (32 spare
clusters, the clock tree of inverters and buffers) and the metal-only ECO 3
on it (``tda_100_eco3``), beside release 1.0's three revisions. Its
candidate is commit f2ada75, which adds the resume marks of ``make signoff``
(below) to commit 215a98c and changes no design, layout script or check.

This record is of the first part of the run. It is not a release yet: the
levels ``tda_100`` and ``tda_100_eco3``, the own checks and the four hand-offs
are still to run.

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
rebuild of section 4 (six minutes, while the base's sign-off ran) and a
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
Sign-off time (s)               4,050         4,363         4,759
=============================== ============= ============= =============

The surviving mutants are 12 (the descriptor clock gate's test enable held
on) in all modules and 100 (the divider's ``estimate >= limit_one`` stuck at
0) in control logic, as in earlier runs (``runs/mutants_1.rst``).

The memory sampler read at most 39.7 GB in use, in the sign-off of
``tda_eco2``, with nothing else running (34.7 GB in the base's). The machine has 47 GB, so a second
sign-off or a layout beside one can run out of memory, as the first ECO 3
sign-off at -j 8 did (``runs/eco_3.rst``). A 16 GB swap file was added to the
machine for this run as a guard; it was not used (0 MB at every sample).

3. What part 2 runs
===================

Part 2 clones commit f2ada75 again into the same folder, keeps the build
folder, and starts the same command. By the marks it takes ``tda``,
``tda_eco1`` and ``tda_eco2`` from part 1 if their reports and inputs are
unchanged, lays out and signs off ``tda_100`` (revision B) and
``tda_100_eco3``, and runs every own check, the mask compare among them,
and the hand-offs of the base, ``tda_eco2``, ``tda_100`` and
``tda_100_eco3``. After ``tda_eco2`` passed at 01:04 UTC, part 1
went on into the grade's revision B: its patched copy, synthesis and layout
to GDS took about six minutes, and its final DEF,
2e182e62006f8fb5, equals grade run 4's, so revision B also rebuilds bit for
bit from a clean clone. The grade's sign-off started at 01:10 UTC and was
stopped unfinished before the end of the working session, as it takes about
75 minutes; it decided nothing and left no mark. Part 2 signs off whatever
layout it holds, and that report names the layout's hashes.

4. Release 1.1's grade layout from its release commit
=====================================================

A fresh clone of release 1.1 (commit 7134115), with an empty build folder and
an empty ``HOME``, ran ``make grade-layout``: the grade's patched copy,
synthesis and layout to GDS in 402 s. Its final DEF is
df72ad3d607757885240d48c5c4ebb3e9254b626f99664e52f6686f2d73b52d6, equal
to release run 2's and grade runs 2 and 3's.
