=====================================================
Grade run 2: event queue restructured
=====================================================

Grade run 1 (``runs/grade_1.rst``) missed setup only on the front event
queue's paths from the segmenter's label fields. The queue of the grade was
restructured in ``eco/tda_100/20-queue.patch``. The labels are decoded and
the busy look-up is an AND-OR over the decoded label instead of a 16:1 mux.
The next held count, ``empty``, ready and room are formed for both outcomes
of the push from the registered count, the mode and the pop, and the push
selects between them last. The registers and their next-state functions
are unchanged, and the busy test is still made in the transfer cycle from
the event's own labels (review R24).

1. Checks of the change
=======================

The checks below ran on the grade's copy at 10 ns.

==================================================== ===========================
Check                                                Result
==================================================== ===========================
Bench, every run (``make test``)                     10 of 10 pass
Count saturation (``make saturation``)               pass
Synthesized netlist against the grade's RTL          equivalent
Synthesized netlist against the second revision's    equivalent
RTL
Queue module alone against the second revision's     equivalent, register by
queue, registers paired                              register
Same proofs against the first revision's RTL         not equivalent, as expected
(ready at eight)
==================================================== ===========================

A register-paired proof of the whole grade netlist against the second
revision's RTL ended undecided. Its unpaired registers lie in the LBP
normalizer, not in the queue, so the register-by-register claim for the
queue rests on the module proof.

2. Layout
=========

The grade was laid out again from synthesis on the same floorplan and flow
settings. Synthesis gave 32,238 cells and 7,233 registers. The figures are
from the flow's reports and from ``signoff run signoff/tda_100.toml --only
slack,electrical``.

================================ ============ ============
Figure                           Run 1        Run 2
================================ ============ ============
Placed setup, ideal clocks (ns)  -1.046       -0.094
Placed failing endpoints         142          44
Setup, grt, ss (ns)              -0.100       0.180
Setup, routed, ss, flow (ns)     -0.093       0.214
Setup, func, ss, sign-off (ns)   -0.070       0.274
Hold, func, ff, sign-off (ns)    0.097        0.089
Clock insertion, mean, ss (ns)   3.19         4.41
Clock skew, registers, ss (ns)   0.144        0.233
Tightest global routing cell     108%         99%
================================ ============ ============

Every class now meets the clock with sign-off's extraction:

.. code-block:: text

   Setup at ss_100C_1v60 by path class, 5_route (sign-off extraction), endpoints within 1 ns of failing

   Class                                          Worst ns  Endpoints    Failing
   desc_ready enable tree                            0.274        133          0
   event queue logic                                 0.389        215          0
   other: u_descriptor to u_descriptor               0.419        142          0
   bank update loops                                 0.804          7          0
   descriptor outputs                                0.833          7          0
   pair-count accumulators                           0.835          4          0
   ECO 1 rounding                                    0.868          5          0
   other: u_sequencer to u_rear_count                0.933          3          0

The placed report's 44 failing endpoints are all ``desc_ready`` paths into
``tda_desc_out``. After the tree's repair and routing their logic took
1.46 ns from the port (1.78 ns in run 1), and they met with 0.274 ns. The tree
came out 1.2 ns longer than in run 1 for the same settings and about the
same wire (129 mm against 128 mm). The tree builder's log gives a latency of
4.15 to 4.26 ns before routing (3.06 to 3.11 ns in run 1), and reaches the
clock gates 3.05 ns before the last register (2.30 ns). The cause was not
traced. The longer tree costs the port paths part of their derate but left
every class with slack.
