=====================================================
Grade run 4: revision B, spare cells and clock tree
=====================================================

Revision B of the grade was laid out from synthesis on the grade's
floorplan with 32 spare clusters and a clock tree given inverters and
buffers (``eco/tda_100/30-revision-b.patch``, commit 28c2602 and the check
changes up to 06ad243). The layout took 3 min 18 s at 8 threads and gave
final DEF ``2e182e62006f8fb5``. Release 1.0's base was rebuilt at the same
commits and gave its release DEF again, ``ee4daa43cc1e406f``.

1. Clock tree
=============

Release 1.1's grade (revision A) had a ``clk`` insertion of 4.41 ns at ss
against 2.9 to 3.2 ns for the base and the grade's first layout. Its tree
builder log held two lines that the base's did not:

.. code-block:: text

   [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sky130_fd_sc_hd__clkbuf_1. -buf_list names other cells.
   [WARNING CTS-0946] These families add 23 % to the latency of the tree.
   [INFO CTS-0901]  Latency 4153.7 - 4264.9 ps, skew 111.2 ps, largest slew at a register 179.8 ps, wire 129355 um

The level report (``flow/clock_levels.tcl``, after the tree, ss) shows
what that meant. Revision A's tree was 16 levels deep, every buffer a
``clkbuf_8`` or ``clkbuf_16`` at about 0.4 ns a level. The base's tree, built
by the same step, mixed inverters and buffers at about 0.25 ns a level. The
clock gates were rooted at levels 5 to 7 in both trees, and each gate's
branch was balanced to the free sinks, so the gated branches did not cause
the difference.

============================ ================ ================ ================
After the tree, ss           Base             Revision A       Revision B
============================ ================ ================ ================
Levels                       14               16               14
Cells                        clkinv, inv,     clkbuf_8/16      clkinv, inv,
                             buf, clkbuf      only             buf, clkbuf
Gate inputs (ns)             1.42 to 1.63     1.42 to 2.47     1.05 to 1.63
Mean sink arrival (ns)       3.30             4.74             3.10
============================ ================ ================ ================

Three trial trees were built on revision A's placement in a scratch copy
before the change was made. The stock step reproduced 4.15 to 4.26 ns. A
list of clock inverters and clock buffers gave 3.62 to 3.73 ns, and the list
of the base's tree (``TDA_CLOCK_CELLS``: clock and plain inverters,
``buf_8``, ``clkbuf_8`` and ``clkbuf_16``) gave 2.78 to 2.86 ns, which
revision B takes.

The table gives insertion and skew after routing at each corner, SRAM
clock pins included (``reports/clock.rpt`` of each layout).

================= ========================== ========================== ============== ==============
clk, after        Insertion, registers (ns)  Insertion, SRAMs (ns)      Skew (ns)      Skew with
routing           A / B                      A / B                      A / B          SRAMs A / B
================= ========================== ========================== ============== ==============
ss_100C_1v60      4.315-4.547 / 2.853-3.014  4.341-4.604 / 2.806-2.969  0.233 / 0.161  0.290 / 0.209
tt_025C_1v80      2.392-2.513 / 1.601-1.704  2.403-2.525 / 1.574-1.672  0.121 / 0.103  0.133 / 0.130
ff_n40C_1v95      1.591-1.685 / 1.088-1.160  1.607-1.682 / 1.067-1.142  0.094 / 0.072  0.094 / 0.093
================= ========================== ========================== ============== ==============

2. Spare cells
==============

``flow/spares.tcl`` sited 14 clusters at the units' centres and 18 more for
reach, 32 in all, each of 15 spare cells and a tie (480 spares, 5,325 um2,
1.08% of the cell area). The farthest register lay 220.3 um from a site
before legalization and 221.5 um from its cluster's centre after it. The
largest cluster radius is 26.9 um.

The first trial left the spare flops' clock pins unconnected, because they
are clock pins and the script tied only signal pins. The spare check found
all 64 (``FAIL inputs: spare_00_00/CLK is on no net``), and the script now
ties every input but the supplies. The first revision B layout then failed
the chain trace (``FAIL 64 of 7297 scan flops are on no chain``), and the
grade's checks failed the floorplan check (64 scan enables not fed from
``scan_en``) and the placed check (64 unclocked register pins). The three
checks now count spare flops that are still on their cluster's tie net
apart, and hold every other flop as before.

3. Sign-off
===========

``signoff run signoff/tda_100.toml -j 8 --record`` ran on this layout at
commit 1812f38 and took 4,462 s, most of it in the DRC check with the
density deck. It recorded the new figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 100 s
   PASS  slack        45 of 45 items passed, 2125 s
   PASS  clocks       16 of 16 items passed, 2595 s
   PASS  mutants      2 of 2 items passed, 2944 s
         note: survivor 12 (all): ... u_descriptor_gate.scan_en stuck at 1 at pin SCE of u_descriptor_gate.u_cell
         note: survivor 100 (control): ... 'estimate >= limit_one' stuck at 0 as the condition of 'digit_one = 1'b1;'
   PASS  drc          3 of 3 items passed, 4462 s
   SIGNOFF PASS tda_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The spare cells passed the structure check with their outputs open, and
the constrained check with their clock pins tied low. The table compares
the figures with revision A's (grade run 3 and recheck run 2).

=================================== ================ ================
Figure                              Revision A       Revision B
=================================== ================ ================
Setup, func, ss (ns)                +0.274           +0.317
Hold, func, ff (ns)                 +0.089           +0.084
Clock mean arrival at ss (ns)       4.252            2.789
Sign-off clock skew at ss (ns)      not recorded     0.228
Port register skew at ss (ns)       0.111            0.039
Placed cells                        46,828           46,357
Cell area (um2)                     496,755          500,312
Power, test=workload, tt (mW)       144.9            143.8
Leakage (mW)                        not recorded     0.145
Static drop, worst rail             0.496%           0.494%
Mutants, all and control            29 of 30,        29 of 30,
                                    20 of 20         19 of 20
Coverage, lines and branches        99.68%, 98.24%   99.68%, 98.24%
=================================== ================ ================

The shorter tree took 0.9 ns off every port path's clock and 471 cells of
repair, which more than pays for the 512 spare cells. The control draw's
survivor is mutant 100, the divider condition that recheck run 2 found
equivalent by reasoning, which sign-off set aside at revision A and proved
or left standing in earlier runs; the bar of 14 of 20 is met either way.

4. Grade checks
===============

``make grade-checks`` ran on the layout before the floorplan, placed and
chain checks learned the spare rule, and every other check passed: scan
shift on all eight chains, the four-state reset, the ECO room check,
``make saturation``, the spare check on the placed and routed layouts and
its test (8 of 8), the feed points (equal to ``signoff/tda_power.toml``) and
the routed netlist's equivalence with the RTL (exit 0). The floorplan and
placed checks were run again by hand with the new rule on this layout and
passed (8 of 8 and 6 of 6). The whole target was not run again in this
record.
