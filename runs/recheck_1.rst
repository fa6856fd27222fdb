=========================================================
Recheck run 1: the project's own runs in the team's tools
=========================================================

After release 1.1 (commit 7134115) the project's own runs were moved to the
team's tools where they served, the hand-off model check was extended to
every corner, and CI was reordered. This record gives what was run on that
checkout, on a new build machine (15 cores, 47 GB) with an empty build
folder, under sign-off command version 1.6d. Nothing in the RTL, the
constraints, the flow settings or the ECO and grade patches changed.

1. Testbench in the simulator
=============================

``make test`` ran the bench in Verilator until commit a468569, and now runs it
through the simulator hook of ``tools/`` (``tools/README.rst``, section 3):
elaborated once, then each run compiled and run at once, four-state, with
every register starting at X. Verilator started registers from random values
(``+verilator+rand+reset+2``).

=================== ============ ============================== ==============
Bench               Runs         Verilator (build and runs)     Simulator
=================== ============ ============================== ==============
``tda``             10           8 min 0 s, 11.9 GB; runs 27.4 s  14 s in all
``tda_eco1``        10           not run on this machine        10.9 s of runs
``tda_eco2``        11           not run on this machine        16.7 s of runs
``tda_100``         11           not run on this machine        17.1 s of runs
``make saturation`` 1            not run on this machine        3.9 s
=================== ============ ============================== ==============

Every run passed in both simulators where both ran, with the same figures
(line events 1,757 cycles, close latency 145, fill close latency 986). The
runs of ``tda_eco2`` and ``tda_100`` include ``test=late_segmenter``.

The runner was seen to fail on a bad design: in a scratch copy with one
operand of the LBP fraction's multiplier inverted
(``rtl/tda_lbp_norm.sv``, ``bin[HALF-1:0] ^ 1``), nine of the ten runs
failed on descriptor mismatches and ``test=hazards``, part 2, passed. The
first form of the runner judged the last line of the simulator's whole output
and failed every run, because the simulator's warning about the bench's
``ready_history`` (used ahead of its declaration) comes after ``BENCH PASS``;
the runner now judges the bench's printed output and counts ``%Error`` lines
in both streams.

Sign-off's bench, mutant and coverage checks still build the bench in
Verilator, and passed in every sign-off run below.

2. Layout checks in the layout tool
===================================

The floorplan check, the placed layout check and the ECO room figures, with
their tests, ran in OpenROAD until commit c8b8522 and now run in the layout tool
through the command that ``tools/checks.mk`` exports. On the base layout
(final DEF ee4daa43cc1e406f) each of the three checks printed the same lines
in both tools (compared with diff, less the tools' banners and file read
notes). In the layout tool the checks passed (8, 6 and 1 checks) and their tests
passed (4, 3 and 2 cases). A test script started without the command stops
with '0 passed, 1 failed'.

3. Layouts and sign-off
=======================

The base was laid out from commit 9d31065 and the grade from commit 065b5d3,
neither of which changes a layout's inputs, and ``tda_eco1`` was edited from
the rebuilt base at commit cbd8022 (``make eco-layout-tda_eco1``, 168 s),
and ``tda_eco2`` from the rebuilt ``tda_eco1`` at commit dc9963f
(``make eco-layout-tda_eco2``, 204 s). Each was signed off with
``signoff run signoff/LEVEL.toml -j 6`` (``-j 8`` at ``tda_eco2``), one level
at a time; the grade's layout took 427 s (``make grade-layout``).

=============== =================== ================= ===============================
Level           Final DEF           Release 1.1       Verdict, run time
=============== =================== ================= ===============================
``tda``         ee4daa43cc1e406f    ee4daa43cc1e406f  SIGNOFF PASS, 30 checks, 4,037 s
``tda_eco1``    4a11176683e2d699    4a11176683e2d699  SIGNOFF PASS, 31 checks, 3,530 s
``tda_eco2``    0084eefdda476568    0084eefdda476568  SIGNOFF PASS, 31 checks, 3,691 s
``tda_100``     df72ad3d60775788    df72ad3d60775788  SIGNOFF PASS, 30 checks, 4,363 s
=============== =================== ================= ===============================

=============================== ================ ================ ================ ================
Figure (``report.json``)        tda              tda_eco1         tda_eco2         tda_100
=============================== ================ ================ ================ ================
Setup slack, func, ss (ns)      1.984            1.759            0.705            0.274
Setup slack, shift, ss (ns)     8.537            8.537            8.537            5.955
Hold slack, worst (ns)          0.098            0.098            0.098            0.089
Port register skew, clk (ns)    0.064            0.064            0.064            0.111
Static drop                     0.436%           0.436%           0.436%           0.496%
Power, workload (mW)            125.88           125.89           125.91           144.88
Mutants, all                    29 of 30         29 of 30         29 of 30         29 of 30
Mutants, control                19 of 20         19 of 20         19 of 20         20 of 20
Lines, branches covered         99.68%, 98.23%   99.68%, 98.23%   99.68%, 98.23%   99.68%, 98.24%
=============================== ================ ================ ================ ================

Every figure of the four levels equals release run 2's but one: at
``tda_eco2`` this run left control mutant 100 a survivor (19 of 20), where
release run 2 gave 20 of 20, as ``runs/mutants_1.rst`` explains. The mutant
survivors at ``tda`` and ``tda_eco1`` were 12 (the descriptor clock gate's test enable) and 100 (the
divider's ``estimate >= limit_one`` stuck at 0), as in release run 2; the two
``--only`` runs at ``tda`` of this record (section 5) left the same two. At
``tda_100`` only survivor 12 was left, as in release run 2.

``tda_eco2``'s edit and sign-off ran last, in a session of its own after
``tda_eco1``'s; its hand-off views were then built and checked at every corner
from that sign-off run (section 4).

4. Hand-off model check at every corner
=======================================

The model check compared the slow model with the routed block at the slow
corner only. Since commit 87b40c6 it compares each corner's model with the
block at that corner, with that corner's sign-off parasitics, and its tests
include the slow model read as the fast corner's, which a model written with
several corners loaded would resemble. ``make handoff handoff-check``:

=============== ======== ========================= ========================= =========================
Revision        Values   ss worst                  tt worst                  ff worst
=============== ======== ========================= ========================= =========================
base            724      5.2 ps                    2.7 ps                    1.9 ps
``tda_eco2``    724      5.3 ps                    2.7 ps                    1.9 ps
``tda_100``     724      6.0 ps                    3.4 ps                    2.1 ps
=============== ======== ========================= ========================= =========================

With the slow model read at ff, the check failed 723 of 724 values on the
base and on ``tda_eco2`` and 709 on the grade, 218 of them early
clock-to-output in each. The edited ``desc_ready`` arc and the edited
``desc_ready`` input delay failed as before. The port slack check of the
delivered views passed at both modes and three corners, worst 4.4 ps (base),
4.6 ps (``tda_eco2``) and 4.2 ps (``tda_100``) against 50 ps. ``tda_eco2``'s
views were built and checked at commit cb6a2b1 (``make handoff handoff-check
REV=tda_eco2``, from the sign-off run of section 3); a first start of that
target in the session before was cut off with the session after the ss
corner and decided nothing.

5. CI
=====

``bash .ci/run`` on a clean clone of commit 065b5d3, with an empty ``HOME``
and nothing else running, passed in 1,146 s (19 min 6 s), within the aim of
20 minutes. Sign-off's bench, mutant and coverage checks (``-j 6``) ran
beside the layout steps and ended last, at 1,132 s; alone on the machine, in
one ``--only`` run without ``-j`` before this change, they took 728 s. The
four bench runs of the base, both ECOs and the grade, which took about 14
minutes in Verilator in CI run 2, took under two minutes with their copies.

Commit 31543db gave those checks 12 cores in place of 6. ``bash .ci/run`` on
a clean clone of it, in the same way, passed in 775 s (12 min 55 s); the
three checks ended at 764 s, still the longest path.
