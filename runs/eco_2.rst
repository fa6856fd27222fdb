=====================================================
ECO 2: event-queue ready at six entries
=====================================================

ECO 2 (revision ``tda_eco2``) lowers ``READY_LIMIT`` of ``tda_event_queue``
from eight to six held events, so that ``evt_ready`` falls two entries
before the queue is full while acceptance stays at eight. The RTL change is
``eco/tda_eco2/10-rtl.patch`` on top of ECO 1's. It was synthesized in a
copy holding both patches and put onto ECO 1's routed database
(``build/eco/tda_eco1/flow/final.odb``) by ``flow/eco.tcl``. The metal fill
of ECO 1 is removed first and drawn again at the end.

1. Change at gate level
=======================

Exactly two endpoints differ between the new netlist and the database, the
D pins of ``u_front_queue.ready_q`` and ``u_rear_queue.ready_q``. No register
is added or removed. The new next-state logic of ``ready_q`` was copied down
to proved nets of the database, 49 cells for both queues, and
``repair_design`` added seven buffers where the estimate showed the slew
limit broken on nets that the edit made or loaded. No cell became dead: in the base the ready and room
limits were equal, and synthesis had shared their logic, which still drives
``room_q``.

.. code-block:: text

   Endpoints whose function changed: 2
     u_front_queue.ready_q$_DFF_PP0_/D
     u_rear_queue.ready_q$_DFF_PP0_/D
   Registers added: 0, removed: 0
   Cells after routing    added   56, removed    0, resized    0, moved    0
   Nets rerouted: 130
   Router violations: 0

2. Results
==========

The table below compares ECO 1 with ECO 2. The sign-off figures come from
``signoff run`` with ``--only slack,electrical,frozen,goals`` on each
revision's configuration, with four jobs.

============================== ============ ============
Figure                         ECO 1        ECO 2
============================== ============ ============
Setup slack, func, ss (ns)     1.759        0.705
Hold slack, func, ff (ns)      0.098        0.098
Setup slack, shift, ss (ns)    8.537        8.537
Cells added                    142          56
Cells removed                  68           0
Cells resized                  0            0
Cells moved                    0            0
Nets rerouted (sign-off)       331          158
============================== ============ ============

The new logic now sets the worst func path at ss. It runs from the
segmenter's port ``rear_evt_b[0]``, with its 5.0 ns input delay, through the
busy test of the label and 14 new cells to ``u_rear_queue.ready_q``:

.. code-block:: text

   Startpoint: rear_evt_b[0] (input port clocked by clk)
   Endpoint: u_rear_queue.ready_q$_DFF_PP0_
                              5.0000    8.1243 v input external delay
        1    9.1707    0.1570    0.6507    9.7525 v eco2_cell_46/X (sky130_fd_sc_hd__a2bb2o_1)
        1    5.1720    0.0862    0.2316   13.6247 v eco2_cell_2/X (sky130_fd_sc_hd__o21a_1)
                                          0.7055   slack (MET)

Sign-off's checks ended as below. The goals check reported errors only
because its bench and outline figures come from checks that were not run.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        45 of 45 items passed, 156 s
   figures: period_ns=12.5 setup_slack_ns=0.70547 hold_slack_ns=0.098337

One attempt in between held every net of the start during the repair, so
that the repair could not depend on the parasitics that the report before
the edit was read with. Sign-off then failed the slew limit on seven pins
(``eco2_cell_36/B2`` and ``remap29784/A1``, 0.546 ns against 0.5 ns at ss),
on a net of the start that the edit had loaded with new cells. Nets that the
edit made or loaded are free in the repair since, and the start is always
extracted in the run before the repair, whatever the report read.

The project's own checks on the revision passed: the chain trace (7,233
flops on eight chains, as listed), the SRAM and grid check against ECO 1
and its test, the scan shift simulation and the four-state reset
simulation. The equivalence check of ``final.v`` against the RTL with both
patches ended ``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0, and
sign-off's own comparison with the resynthesized netlist (``--only equiv``)
passed 6 of 6 items in 28 s.

3. Whole sign-off
=================

The whole sign-off of the revision then ran once (``signoff run
signoff/tda_eco2.toml -j 6``) and passed 30 checks, among them DRC, LVS,
antennas, the grid and its drop, the bench on RTL and on the netlist with
the registered segmenter (queue fill at a latency of two cycles), coverage,
mutants (29 of 30, 20 of 20 in control logic, survivor 12) and the frozen
check against ECO 1. The record check failed only because
``runs/signoff.csv`` held no row for the revision yet.

.. code-block:: text

   figures: bench_line_event_cycles=1757 bench_close_latency_cycles=145
     bench_fill_event_cycles=1757 bench_fill_close_latency_cycles=986
     synth_cells=30481 cell_area_um2=4.898e+05 power_mw=125.91
     setup_slack_ns=0.70547 hold_slack_ns=0.098337
   SIGNOFF FAIL tda_eco2 (not signed off): 30 passed; failed: record

On the ECO 2 RTL the bench measured 1,757 cycles for a line's events and 145
cycles of close latency, as on the base, and 986 cycles for the last close
while both queues are full.

============================== ============ ============
Figure (whole sign-off)        ECO 1        ECO 2
============================== ============ ============
Setup slack, func, ss (ns)     1.759        0.705
Hold slack, func, ff (ns)      0.098        0.098
Setup slack, shift, ss (ns)    8.537        8.537
Static drop, VSS               0.436%       0.436%
Power, typical (mW)            125.89       125.91
Routed cells                   44,848       44,904
============================== ============ ============

4. Not checked
==============

The 0.70 ns of setup slack on the ready path is the least of the block. The
path was not resized, because the slack is met and a repair of the existing
cells on it would count against the cells moved and resized.
