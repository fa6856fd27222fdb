=====================================================
Mend of the reset-domain crossings
=====================================================

Two crossings between ``clk`` and ``ring_clk`` could pass data that a reset
of one domain alone changed at a clock edge of the other. A ring reset that
met a load of the control word, with the control toggle at 1, could leave
the word mixed, and the clk side, whose control request had only the two
synchronizer stages of ``ring_running``, could take it at the edge where its
toggle synchronizer resolved one edge before its ring reset synchronizer.
A clk reset cleared the snapshot copies asynchronously while the ring could
be loading one of them into ``ring_out_data`` at byte 2 of a counter read.
Both were in every revision, and the qualified crossings of sign-off named
reasons that failed at those edges.

1. Mend
=======

The RTL patch ``eco/rdc/10-rtl.patch`` (``eco/rdc_eco3/10-rtl.patch`` on
the third ECO's function) gives the control request a third clk stage, as
the snapshot request had, takes the clk reset off the snapshot copies, and
lets the ring clear SNAPSHOT bit 0 from a two-stage copy of the clk side's
armed flag. While that copy is low the ring holds or marks for sending
again a snapshot request, and it completes a snapshot only from a third
stage on the ack. Every delivered level is the mend on the layout of its
revision, made last, so the layouts of the base, ECO 1, ECO 2, revision B
and ECO 3 stay as released and rebuild bit for bit.

On a new machine the five released layouts were first rebuilt from the
committed files with ``make flow-final eco-layout grade-layout
eco-layout-tda_100_eco3`` and gave their final DEFs bit for bit
(ee4daa43cc1e406f, 4a11176683e2d699, 0084eefdda476568, 2e182e62006f8fb5,
4be81969a534551d).

2. ECO runs on the 80 MHz revisions
===================================

``flow/eco.tcl`` puts the mended copy's netlist onto each routed database.
The new netlist maps the copies to enable flops without reset, while the
database holds scan flops with reset behind an enable mux. The patch now
compares such a register through a virtual mux of its own output, which
shows the database's enable logic equal, and compares a reset pin that the
new cell lacks with a virtual tie. The 192 reset pins of the copies thus
move to 20 new tie cells, one for each 50 um square of copies.

Five runs were needed, each fixing what the one before showed:

1. On the base the edit stopped with ODB-0440: the second new ring_clk flop
   took the first, not yet clocked, as its clock sibling. It had also put the
   third clk stage on a chain link 2,015 um out of its way, because a link
   between two flops of the flop's own clock came first at any detour. Such
   a link now costs 300 um less than another.
2. On ECO 1's database the three ring_clk flops joined a leaf of two sinks,
   whose delay rose by about 0.43 ns at ff, and left hold at -0.104 ns (the
   ring reset synchronizer's scan input) and removal at -0.129 ns (a new
   synchronizer) without stopping. A new flop now joins a leaf of at least
   eight sinks where one is near, and the edit fails when hold or removal is
   missed in either mode after routing.
3. Sign-off of the base then failed only ``electrical``: the scan enable
   branch that the ring_clk flops joined reached 0.687 ns of slew at ss on
   14 pins (limit 0.5). The fourth runs repaired the mend's nets with 30%
   margin, and sign-off still read 0.684 ns.
4. The cause was the flops' place. Created at the origin, each took the
   ring reset net nearest the die's west edge (the ring reset synchronizer's
   leaf), and the placement of the new cells settled them about 600 um west
   of the ring's handshake registers, so their clock and scan enable
   branches ran back 550 um. A new register now starts at the database
   register behind its data input.
5. The fifth runs place the four flops beside their logic, join chains with
   no detour, and add 20 to 25 cells fewer.

ECO 1 and ECO 2, which add no register and repair without margin, gave their
released final DEFs again after every change (4a11176683e2d699 and
0084eefdda476568).

The table below gives the fifth runs (``make eco-layout``, four threads).

=============================== ================ ================ ================
Figure                          tda_rdc          tda_eco1_rdc     tda_eco2_rdc
=============================== ================ ================ ================
Start                           base             ECO 1            ECO 2
Endpoints changed               215              215              215
Registers added                 4                4                4
Cells added, removed            71, 36           68, 36           66, 36
Cells resized, moved            0, 0             0, 0             0, 0
Nets rerouted                   164              161              159
Setup, func, ss, before (ns)    1.882            1.482            0.567
Setup, func, ss, after (ns)     1.849            1.440            0.539
Hold, func, ff, after (ns)      0.092            0.093            0.092
Router violations               0                0                0
Final DEF, 16 hex               4866b7facaf17ffb 3074bbb188e505eb de3eaa182c7a90c0
=============================== ================ ================ ================

The 215 endpoints are the 192 reset pins, the load of ``enable`` and
``min_count`` (18 D pins, now from the third stage), the ack and the four
flops of the ring's snapshot handshake. The 192 reset pins take 20 new tie
cells. The clk stage joins chain 2 and the ring_clk flops chain 7 beside
the ring's handshake registers, with no detour, and the chains keep to
1,021 or 1,022 flops (chain 7: 87).

3. Metal-only edits of the grade
===============================

``flow/eco_metal.tcl`` binds the mend to spare cells with the tables
``flow/rdc_table.tcl`` (revision B) and ``flow/rdc_eco3_table.tcl`` (ECO 3).
The script now moves a net's loads to a new net, holds register pins high
on the nearest clusters' tie outputs, joins a flop to the clock port and
chains of the registers that it is named like, and stops on a chain that
begins or ends on a synchronizer's first stage. Its stop test grew to 22
cases and passes on both starts. ECO 3 itself still gives its final DEF
4be81969a534551d.

=============================== ================ ================
Figure                          tda_100_rdc      tda_100_eco3_rdc
=============================== ================ ================
Start                           revision B       ECO 3
Spares used                     12, 3 ties       11, 4 ties
Cells added, moved              0, 0             0, 0
Nets rerouted                   73               79
Setup, func, ss, after (ns)     0.302            0.249
Setup, shift, ss, after (ns)    5.926            5.640
Hold, ff, after (ns)            0.095            0.096
Slew misses at ss               0                22 pins, 0.81 ns
Final DEF, 16 hex               f79375f7c05c3b41 6ea4b1a1fcbcd706
=============================== ================ ================

On revision B the four flops take clusters 00 and 01 beside the ring and
status registers. On ECO 3, which holds both flops of cluster 00, the
synchronizer takes cluster 01, and the control request and the acknowledge
stage take cluster 31, 200 um east; with no free ``buf_8`` within 450 um,
their routes of 240 to 267 um from size-1 spares break the slew limit. Every
split of the four flops over clusters 01, 03 and 31 was tried, and the table
holds the least bad. The edit reports the misses as failures, so
``make eco-layout-tda_100_eco3_rdc`` fails, and the level is not signed off.

4. Sign-offs of the mended levels
=================================

``signoff run signoff/tda.toml -j 6`` ran four times on the mended base:

- on the third edit, ``electrical`` failed (0.687 ns on the scan enable
  branch); the run was stopped before DRC;
- on the fourth, ``electrical`` failed again (0.684 ns) and every other
  check before DRC passed, mutants with 29 of 30 and 20 of 20 in control;
- on the fifth, 30 checks passed and ``record`` failed on one figure:
  ``excepted_endpoints: 7166, recorded as 7542``, because the 192 copies
  lost the reset pins whose recovery and removal checks sign-off had
  excepted; synthesis now gives 30,277 cells (30,688 before);
- ``--record`` on the same layout renewed the recorded figures
  (``runs/signoff.csv``) and gave ``SIGNOFF PASS tda: 30 passed; not
  applicable: rebuilt, levels, faults, record`` (2,284 s, DRC the longest).

=============================== ============ ============
Figure                          Before (1.2) Mended
=============================== ============ ============
Final DEF, 16 hex               ee4daa43cc1e 4866b7facaf1
Setup slack, func, ss (ns)      1.984        1.984
Setup slack, shift, ss (ns)     8.537        8.534
Hold slack, worst (ns)          0.098        0.098
Port register skew, clk (ns)    0.064        0.064
Static drop                     0.44%        0.44%
Power, workload (mW)            125.9        125.7
Synthesized cells               30,688       30,277
Routed cells                    44,774       44,809
Cells added, removed, moved                  71, 36, 0
Mutants, all / control          29/30, 19/20 29/30, 20/20
Coverage, lines / branches      99.68/98.23  99.68/98.25
DRC, router violations          0, 0         0, 0
=============================== ============ ============

The survivor is mutant 12, as in every run. ``make handoff handoff-check
REV=base`` then built the base's views from the mended layout: each
corner's timing model agreed with the routed block within 5.2 ps, and the
port slack of the delivered views within 4.3 ps of sign-off's.

``signoff run signoff/tda_100.toml --record -j 6`` on the metal-only mend
of revision B (final DEF f79375f7c05c3b41) gave ``SIGNOFF PASS tda_100: 30
passed; not applicable: rebuilt, levels, faults, record`` (DRC 2,731 s).
The ``frozen`` check held every cell of revision B in place, fill included,
with the four spare flops as new clock sinks.

=============================== ============ ============
Figure                          Before (1.2) Mended
=============================== ============ ============
Setup slack, func, ss (ns)      0.317        0.317
Setup slack, shift, ss (ns)     5.981        5.981
Hold slack, worst (ns)          0.084        0.084
Port register skew, clk (ns)    0.039        0.039
Static drop                     0.49%        0.49%
Power, workload (mW)            143.8        143.6
Synthesized cells               32,228       32,304
Routed cells                    46,357       46,357
Cells added, moved                           0, 0
Nets rerouted (sign-off)                     75
Mutants, all / control          29/30, 19/20 29/30, 19/20
Coverage, lines / branches      99.68/98.24  99.69/98.26
DRC, router violations          0, 0         0, 0
=============================== ============ ============

``signoff run signoff/tda_eco1.toml --record -j 6`` on the mended ECO 1
(final DEF 3074bbb188e505eb) gave ``SIGNOFF PASS tda_eco1: 30 passed; not
applicable: rebuilt, levels, faults, record`` (DRC 2,796 s): setup +1.759
ns, shift +8.534 ns, hold +0.098 ns, port skew 0.064 ns, drop 0.44%, 44,880
routed cells (30,704 synthesized), mutants 29 of 30 and 20 of 20 in control.
``signoff run signoff/tda_eco2.toml --record -j 6`` on the mended ECO 2
(final DEF de3eaa182c7a90c0) gave ``SIGNOFF PASS tda_eco2: 30 passed; not
applicable: rebuilt, levels, faults, record`` (DRC 2,187 s): setup +0.705
ns, shift +8.534 ns, hold +0.098 ns, port skew 0.064 ns, drop 0.44%, 44,934
routed cells (30,948 synthesized), mutants 29 of 30 and 20 of 20 in control.

The survivors at ``tda_100`` are mutants 12 and 100. ``make handoff handoff-check
REV=tda_100`` built the grade's views from the mended layout: model within
5.3 ps of the routed block at every corner, port slack within 4.8 ps.

5. Own checks
=============

``make eco-checks`` passed on the three edits: chains traced as listed
(7,237 flops), SRAMs and the grid's met4 and met5 shapes unchanged, scan
shift through all eight chains, and the four-state reset simulation with
every output known from cycle 4 after the release in RTL, synthesized and
routed netlists.

``make reset-crossing`` runs ``scripts/reset_crossing_tb.sv`` in the
simulator on the five revisions before the mend and the five mended copies.
Its cases force what a two-state simulation cannot show: the ring reset
synchronizer resolving one edge late with the control word forced mixed or
unknown at the edge where ``ring_rst_n`` meets a load, ``rst_n`` 0.1 ns
before the byte-2 edge of a FRONT_DESC read (and of SATURATED in the third
ECO's revision), and ``rst_n`` while a SNAPSHOT write is pending, in 22
trials. Before the mend every case fails on the check named for its fault,
for example:

.. code-block:: text

   control_hold: the clk side took min_count 0041 enable x1 after the ring reset, not 0040 01 or the reset values
   copies_stable: the snapshot copies changed while SNAPSHOT bit 0 was set, FRONT_DESC copy now 0000
   reply_value: register 13 read xxxx with rst_n falling at byte 2, not the copy 1050 or 0

With the mend every case passes on all five copies, and the reads under the
reset give the previous copy (``1050``) or 0 from the fifth ring_clk edge.

6. Open points
==============

- The mended ``tda_100_eco3`` breaks the slew limit at 22 pins (section 3)
  and is not signed off. A base-layer edit of that level, which could add
  buffers, was not tried. (The second attempt, ``runs/rdc_2.rst``, meets
  the limit in metal by building ECO 3's rear-view flags again elsewhere.)
- The hand-off views of ``tda_eco2`` and ``tda_100_eco3`` were not rebuilt
  from the mended layouts. (They were later, ``runs/rdc_2.rst``.)
- A snapshot that the clk side takes shortly before ``rst_n`` falls can
  complete at the ring and have bit 0 cleared one or two ring_clk edges
  later, and it is not sent again (9 of the 22 trials). The controller must
  write SNAPSHOT again after a clk domain reset, as the interface
  specification states.
- The bench models the reply's setup window at byte 2 with a 0.5 ns
  estimate, because an RTL simulation gives a clean value there. The check
  that needs no model is that the copies never change while bit 0 is set.
- The ring_clk period is four clk periods, so every load edge of the control
  word meets the same clk phase, and only the ring reset synchronizer is
  made late. A late toggle synchronizer and the acks' synchronizers are not
  exercised.
