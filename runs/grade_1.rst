=====================================================
Grade run 1: first layout of the 100 MHz grade
=====================================================

The grade ``tda_100`` was built from the second revision's source with only
the clock patch (``eco/tda_100/10-clock.patch``, ``clk`` at 10.0 ns), at
commit b123077, on the release floorplan and flow settings. Synthesis,
placement, the clock tree, routing and the GDS ran with eight threads in the
grade's copy (``build/eco/tda_100/src``). The figures below were read from
the flow's reports, from ``flow/path_classes.tcl``, and from ``signoff run
signoff/tda_100.toml --only slack,electrical`` on the routed layout.

1. Synthesis and placement
==========================

Synthesis gave 32,375 cells with 7,233 registers. Its own estimate missed
the clock by 0.26 ns. The placed design, with ideal clocks and estimated
wires, failed at 142 endpoints, and the table below sorts every endpoint
within 1 ns of failing by its path class.

.. code-block:: text

   Setup at ss_100C_1v60 by path class, 3_place (flow), endpoints within 1 ns of failing

   Class                                          Worst ns  Endpoints    Failing
   event queue logic                                -1.046        203         91
   desc_ready enable tree                           -0.078        132         51
   other: u_descriptor to u_descriptor               0.270        162          0
   ECO 1 rounding                                    0.425         49          0
   bank update loops                                 0.471         61          0
   pair-count accumulators                           0.568          7          0
   other: u_sequencer to u_front_count               0.764         42          0
   other: u_sequencer to u_sequencer                 0.843          2          0
   descriptor outputs                                0.901          1          0
   other: u_sequencer to u_rear_count                0.975          2          0

The SRAM read and write paths, the crossings and the segmenter outputs had
more than 1 ns of slack and do not appear. The trial global route of the
placed design had no overflow. The routed layout's global route used the
layers to 6 to 13%, and its tightest cell, at (2208, 593) um among the
rear p0 bank port's cells, was at 108% of what the detailed router can fill,
with no overflow.

The event queue paths run from the segmenter's label fields through the
busy look-up ``busy_q[evt_a]`` and the push into the held count:

.. code-block:: text

   front_evt_a[1] (in)                      5.040
   input7956/X (buf_12)               0.236 5.276
   _37845_/X (mux4_2)                 1.102 6.449
   _37846_/X (mux4_2)                 1.340 7.788
   ... push and count logic                 10.352
   u_front_queue.empty/D (sdfstp_1)  setup 0.344, slack -1.046

2. Routed layout
================

The routed layout missed setup at four endpoints of the front queue. The
flow's extraction and sign-off's agree within 25 ps on the worst path.

================================ ============ ============
Figure                           Flow         Sign-off
================================ ============ ============
Setup, func, ss (ns)             -0.093       -0.070
Hold, func, ff (ns)              0.101        0.097
Setup, shift, ss (ns)            8.802        
Failing setup endpoints          4            4
Electrical check                              pass
================================ ============ ============

With sign-off's extraction the classes were:

.. code-block:: text

   Setup at ss_100C_1v60 by path class, 5_route (sign-off extraction), endpoints within 1 ns of failing

   Class                                          Worst ns  Endpoints    Failing
   event queue logic                                -0.069        208          4
   desc_ready enable tree                            0.089        133          0
   other: u_descriptor to u_descriptor               0.245        183          0
   ECO 1 rounding                                    0.293         48          0
   pair-count accumulators                           0.437          8          0
   other: u_sequencer to u_front_count               0.487         55          0
   crossings and resets                              0.497         39          0
   bank update loops                                 0.666         32          0
   other: u_sequencer to u_rear_count                0.719         14          0
   descriptor outputs                                0.884          1          0

A layout-only sign-off run (every check but the bench, simulation, timing,
power, DRC and LVS groups) passed all 16 checks that it ran on this layout.

3. Diagnosis
============

The bank update loops, the pair-count accumulators and the rounding of ECO 1
met the 10 ns clock on the release floorplan, so R25 and R26 needed no RTL
change. The loss sits at the ports. An input path is budgeted from the
mean clock arrival (3.19 ns at ss), while its capturing register takes the
early edge of its own arrival, 2.92 ns for the queue's registers, under the
5% derate on the clock. With the 0.35 ns uncertainty and the 0.66 ns setup
of a scan flop with reset, 3.7 ns remain after the 5.0 ns budget, as the
plan's review found (R23). Two mux4 cells take 2.4 ns of them.

Two settings were tried on this layout and not taken:

================================ ============ ============ ============
Run                              Clock mean   Setup, grt   Setup, route
================================ ============ ============ ============
Release settings                 3.19         -0.100       -0.093
Setup margin 0.25 ns (not 0.05)  4.23         -0.251       -0.342
Tree skew bound 0.08 (not 0.15)  3.19         -0.100       -0.093
================================ ============ ============ ============

With a larger repair margin the clock insertion came out 1 ns longer (mean
4.23 ns) and the input paths lost more; the cause was not traced further. A tighter skew
bound gave the same tree, because the tree builder already reached 59 ps
before routing. The cause is the logic ahead of the queue's registers, which
the next run restructures (``runs/grade_2.rst``).
