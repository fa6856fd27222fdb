=====================================================
Grade run 3: whole sign-off of the 100 MHz grade
=====================================================

The layout of grade run 2 (final DEF ``df72ad3d60775788``) went through a
whole ``signoff run signoff/tda_100.toml -j 4`` at commit 4528a40, alone on
the machine but for simulations of other work. The run took about 2,130 s. The
grade's layout was built again at commit 7f185c4, after the shift mode's
crossing bound was set to one 10 ns period, and gave the same final DEF, so
the run stands for it.

1. Result
=========

Every check passed but the record, which found no row for ``tda_100`` in
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 562 s
   PASS  crossings    10 of 10 items passed, 820 s
   PASS  bench        14 of 14 items passed, 1074 s
   PASS  slack        45 of 45 items passed, 1307 s
   PASS  ir           2 of 2 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 2112 s
   PASS  mutants      2 of 2 items passed, 2133 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tda_100: run once with --record, and commit it
   SIGNOFF FAIL tda_100 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures that the README and the specification quote are these.

=================================== ==================================
Figure                              tda_100
=================================== ==================================
Setup, func, ss (ns)                +0.274
Hold, func, ff (ns)                 +0.089
Synthesized cells                   32,228
Placed cells                        46,828
Cell area (um2)                     496,755
Utilization                         38.1%
Power, test=workload, tt (mW)       144.9 (SRAMs 98.3)
Static drop, VDD and VSS            0.475%, 0.496%
Clock mean arrival at ss (ns)       4.252
Port register skew at ss (ns)       0.111
Mutants, all and control            29 of 30, 20 of 20
Coverage, lines and branches        99.68%, 98.24%
Close latency, line events          145, 1,757 cycles
=================================== ==================================

The power is higher than the release's 125.9 mW because the workload runs
at 10 ns, and the SRAMs' share follows the specification's 5 mW each plus
their view. The drop stays under a quarter of the 2% limit. The only
surviving mutant is 12 (the descriptor clock gate's test enable held on),
as in release 1.0; the control draw caught all 20.

2. Next
=======

The record row was written by ``signoff run --record`` on the same layout
(``runs/runs.csv``, row ``grade_3_record``), after which the grade has no
open check.
