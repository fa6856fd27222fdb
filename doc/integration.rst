=====================================================
Texture descriptor accumulator: integration notes
=====================================================

1. The block in the chip
========================

The texture descriptor accumulator (``tda``) is one hardened block with an
L-shaped outline of 2866.72 x 2866.88 um. The segmenter sits in its
northeast notch of 1146.78 x 1147.84 um and drives the pixel and event ports
on the two notch edges. The classifier, across the die, takes the descriptor
link on the south edge, and the register ring, the clocks, the resets and
scan enter on the west edge. The ports and registers are specified in the
interface specification (Texture descriptor accumulator: interface), and the
design in the specification (Texture descriptor accumulator: specification).

The items below need the agreement of another team.

=============================================== =================== ====================================
Item                                            Team                Section
=============================================== =================== ====================================
Busy vector on the event link                   Segmenter           5
Ready at six held events (second ECO)           Segmenter           9
LBP fractions rounded to nearest (first ECO)    Classifier          9
Drop of the chip's grid up to the feed points   Chip                6
Reset bounds in the chip's constraints          Chip                4
=============================================== =================== ====================================

2. Pins
=======

Pins stand on four edges, in the order that the interface specification,
section 7, tables. The hand-off's pin table (``tda_pins.csv``) gives the
place and layer of every pin of a revision, read from its routed layout. The
edges hold the pins below.

=========================== ================================== ========= ======
Edge                        Ports                              Layer     Pins
=========================== ================================== ========= ======
Notch edge facing west      Front view pixels and events       met3      44
Notch edge facing south     Rear view pixels and events        met2      44
South edge                  Descriptor link                    met2      67
West edge                   Ring, clocks, resets, scan         met3      40
=========================== ================================== ========= ======

The notch edges are listed from the notch's inner corner at (1719.94,
1719.04) um outward, the south edge from west to east and the west edge from
south to north. Every port is registered inside the block. The timing
assumes every input driven by a ``sky130_fd_sc_hd__buf_4`` and every output
loaded with 10 fF (20 fF on the descriptor link). The block routes signals
on met1 to met4 and its grid on met4 and met5, so the chip routes nothing
over the L (section 8.1).

3. Clocks
=========

The clocks at the boundary are listed below. No port uses a divided clock.

=========== =============== =============== =========================================================
Port        func            shift           Notes
=========== =============== =============== =========================================================
clk         80 MHz          20 MHz          The segmenter's and the classifier's clock, twice the
                                            cameras' 40 MHz pixel clock
ring_clk    20 MHz          20 MHz          Asynchronous to clk, the ring's daisy chain only
=========== =============== =============== =========================================================

The insertion delays from each clock port to the block's register clock pins
are given below, rising edge, in ns, from the clock report of the base
revision's routed layout (commit d4fbbee, final DEF ee4daa43, ``make
flow-final``, ``reports/clock.rpt``). The mend of the reset-domain crossings
adds one ``clk`` and three ``ring_clk`` sinks to these trees and moves the
arrivals of section 8.4 by at most 4 ps. Each
corner is timed with its own extraction rules and the 5% derates, late for
the mean and the latest, early for the earliest.

=============== ========== ======== ========= ================== ==============
Corner          clk        clk      clk       clk at SRAM pins   ring_clk
                earliest   mean     latest    latest             mean
=============== ========== ======== ========= ================== ==============
ss_100C_1v60    2.757      3.089    3.160     3.203              1.318
tt_025C_1v80    1.529      1.735    1.786     1.814              0.734
ff_n40C_1v95    1.018      1.180    1.220     1.240              0.500
=============== ========== ======== ========= ================== ==============

The port budgets are measured from the mean clock arrival at the block's
registers. The segmenter's ports have 5.0 ns outside the block in each
direction, the descriptor link 6.8 ns and the ring 20 ns. The chip's clock
tree must deliver clk to the segmenter's and the classifier's registers within
those budgets of the mean arrival above, at every corner. The delivered
constraints hold the budgets with that arrival added as a number
(section 8.4).

In the shift mode ``scan_en`` and ``test_mode`` are high and both clocks run
at 50 ns from their ports. Chains 0 to 6 shift on clk and chain 7 on
ring_clk.

4. Resets
=========

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low, may be asserted asynchronously and at any time, and are
released inside the block through two-stage synchronizers, which
``test_mode`` bypasses. Either may be asserted alone. Their minimum length
and what each does at the ports are given in the interface specification,
section 6. A descriptor cut by ``rst_n`` ends without ``desc_last``, and the
classifier finds the next one by its header marker (0xD5).

The block's constraints bound each reset port by one clk period in the
func mode (12.5 ns, 10.0 ns in the grade) and by 20 ns in the shift mode,
from the port to the synchronizers, without clock latency, in place of a port
budget. The timing model cannot express that bound and gives the release as
a setup arc against the reset's clock instead, so the chip's constraints must carry the
same bound on the paths that drive both reset ports.

5. Busy vector
==============

Each view's event link carries an output the segmenter's interface does not
have, ``front_evt_busy[15:0]`` and ``rear_evt_busy[15:0]``, which is listed
here for the segmenter team's agreement. Bit L is high while label L may not
be used, from the cycle after the transfer of an event that frees L (the B
label of a merge, or the closed label) until that event's bank and count work
has ended. The bit is registered.

The segmenter must treat a label as busy from the transfer of the event that
frees it until it has sampled the label's bit low at least two cycles after
the transfer. At most nine labels of a view are busy at once. The outcome of
events and pixels that name busy labels is given in the interface
specification, section 3.2. In short, such events are discarded and such
pixels are not counted, each with a status counter, so a segmenter that keeps
the rule never sees either.

The rule was checked by the event link model at its tightest reading, with a
segmenter that acts on busy in the cycle it samples it and reuses a label in
the first cycle that the rule allows (the specification, section 13).

6. Supply, feed points and static drop
======================================

The block has one supply pair, VDD and VSS, which also feeds the SRAMs'
vccd1 and vssd1. Its grid ends in horizontal met5 straps of 1.6 um at a pitch
of 68.0 um, which cover the whole L and are the supply pins of the abstract.
The chip's grid must join the block at both ends of every met5 strap, at the
places below. Nothing of the grid enters the notch.

=========================== ============================================================
Edge                        Feed points
=========================== ============================================================
West edge                   Every met5 strap
East edge                   The straps of the lower band, below the notch
Notch edge facing west      The straps of the arm
=========================== ============================================================

The specification allows a static drop of 2% per rail, 36 mV at 1.80 V, with
each SRAM taken as 5 mW. That limit holds from the chip's supply to every
cell, so the chip's grid up to the feed points and the block's grid share it,
since their drops add. Release run 4 measured the block's share as 0.44%
(7.84 mV) at 125.7 to 125.8 mW in all three revisions, fed only at the strap
ends above (``signoff/tda_power.toml``, generated from the routed layout by
``scripts/power_sources.py``). The chip's grid may therefore drop at most
1.56% (28.1 mV) on each rail up to the feed points at that load.

7. Metal fill and density
=========================

The block fills its own metal. The flow fills met1 to met5 after routing, with
the platform's fill rules, over the lower band and the arm (``flow/finish.tcl``),
and the GDS carries the fill on each metal's fill datatype (28). The notch is
left without fill. The chip fills around the block and in the notch.

The sign-off's DRC check runs the kit's density deck on the filled GDS at
every level. That deck bounds each layer's metal, drawn and fill together,
from above over the block's whole boundary (at most 60% of it); the block
holds 11.3% on li1, 17.2% on met1, 26.8% on met2, 22.7% on met3, 25.4% on
met4 and 32.3% on met5, and the grade within 0.2 points of these (density
run 1). The deck has no minimum and no windows, and the block's boundary
includes the empty notch, so a minimum density or a density in windows,
where the chip's rules ask for one, is for the chip's density check, which
reads the block's GDS with its fill.

8. Hand-off views
=================

``make handoff`` builds the views of the base revision into
``build/handoff/base``, and ``make handoff REV=tda_eco2`` those of the second
ECO into ``build/handoff/tda_eco2``. Both start from the final DEF and GDS
of the level, the revision with the mend of the reset-domain crossings
(specification, section 18), which make brings up to date first, and from
the parasitics of the level's sign-off run (section 8.3). ``make handoff REV=tda_100`` builds the
views of the 100 MHz grade from its own layout and its own constraints in the
grade's patched copy. ``make handoff-check`` compares each corner's model
with the routed block at that corner (section 8.2) and the port slack of the delivered views with
sign-off's (section 8.4). The views are generated and are never committed.
The files are the following.

=========================== =================================================================
File                        Content
=========================== =================================================================
``tda.gds``                 The block's layout, SRAMs and metal fill included
``tda.lef``                 Abstract with the L as OVERLAP shapes, signal pins on met2 and
                            met3, VDD and VSS on the met5 straps, obstructions on li1 to met5
``tda_CORNER.lib``          Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``tda.v``, ``tda_pg.v``     Final netlist with scan chains stitched, without and with supply
                            pins, physical cells left out
``tda_CORNER.spef``         Parasitics of the final layout at each corner
``tda_MODE_CORNER.sdc``     Stand-alone constraints of the func and shift modes at each
                            corner, such as ``tda_func_ss_100C_1v60.sdc`` (section 8.4)
``tda_pins.csv``            Pin order by edge with places and layers
``manifest.txt``            Hashes and sizes of the inputs and views, and the checkout
=========================== =================================================================

The run records are in ``runs/`` of the checkout that the manifest names.

8.1 Abstract
------------

The abstract's size is the die, and its OVERLAP shapes, the lower band and
the arm, give the L. A technology LEF without an OVERLAP layer reads the
abstract with a warning and leaves those shapes out, so the shapes stand last
among the obstructions. Every routing layer of the block (li1 to met5) is
obstructed over the whole L, less one spacing round each pin on that layer.
The met5 straps end at the core, 10.12 um inside the west and east die edges
and 1.6 um inside the notch edge, and the gap from each strap end to the
outline is left open for the chip's grid. The notch is
free of obstructions on every layer, and the script that writes
the abstract stops if any cell, strap or fill shape reaches into it.

8.2 Timing models
-----------------

Each corner's model is written in a session of its own with that corner's
parasitics, from the functional SDC without its input drivers, because a
driver at the clock port would be counted into every arc. The models hold the
functional mode only, so ``scan_out`` has no arcs. The arcs through the SRAMs
rest on the kit's typical SRAM view with a 10% derate at every corner, and
every model says so in its library comment. Those arcs are estimates.

The setup and hold arcs of the inputs include the block's 5% derates and no
clock uncertainty. The clock-to-output arcs include no derate, so the chip's
own 5% cell derate applies to them as to any cell. Each output's tables are
indexed by the total load, which includes the pin's own capacitance (the
block's output wire).

The check times the routed block at each corner with the same SDC and that
corner's parasitics, and compares every input's setup and hold constraint, at
both data edges, and every output's early and late clock-to-output delay, at
both edges, with that corner's model read as a timer reads it. The tolerance is 50 ps, the
specification's hold uncertainty, so that an error of the model stays
within the hold margin that every boundary keeps. The
check fails when a port is missing on either side or timed on one side only.
Its own tests move the setup arc of ``desc_ready`` by 0.2 ns in a copy of the
slow model and require the check to fail on that arc alone, and read the slow
model as the fast corner's, as a model written with several corners loaded
would give the fast corner the slow delays, and require the check to fail on
early clock-to-output arcs, the ones that would hide a hold miss at the chip.

In release run 4 (``runs/release_4.rst``) the check compared 724 values at
181 ports at each corner on ``tda`` (final DEF 4866b7fa) and passed, with
worst differences of 5.2 ps at ss (an early fall at ``front_evt_busy[10]``),
2.7 ps at tt and 1.9 ps at ff. The slow model read at ff failed 723 of the
724 values, 218 of them early clock-to-output. On ``tda_eco2`` (final DEF
de3eaa18) the worst differences were 5.3 ps at ss, 2.7 ps at tt and 1.9 ps
at ff, and the slow model read at ff again failed 723 values. The reset
ports are not compared (section 4).

8.3 Parasitics
--------------

The parasitics are those of the revision's sign-off run, in
``build/signoff/LEVEL`` (``tda`` for the base) or the folder that
``HANDOFF_SIGNOFF`` names, and make stops unless that run's report names the
same final DEF. With ``HANDOFF_SIGNOFF`` empty the router's own extraction
with the kit's rules of each corner (max, nom, min) is used instead, for trial
views only. On the layout of sign-off run 7 the functional mode read as
follows with each set of parasitics.

=================== ======================== ======================== =========================
Corner and check    Sign-off's parasitics    Router's extraction      Difference
=================== ======================== ======================== =========================
ss setup slack      1.651 ns                 1.500 ns                 -151 ps
ss hold slack       0.415 ns                 0.442 ns                 +27 ps
ff setup slack      4.227 ns                 4.224 ns                 -3 ps
ff hold slack       0.098 ns                 0.111 ns                 +13 ps
=================== ======================== ======================== =========================

The router's extraction is thus 13 ps optimistic on hold at the fast corner.
On the base revision's layout (final DEF ee4daa43) views built from it
missed sign-off's port slack by up to 0.35 ns at the slow corner (the
recovery paths of ``rst_n`` in the shift mode), so such views fail the port
slack check of section 8.4.

8.4 Constraints
---------------

Each mode has one SDC for each corner, ``tda_func_CORNER.sdc`` and
``tda_shift_CORNER.sdc``, because its port delays are numbers of the routed
layout, and these differ by corner. A file must be used with the SPEF of its
corner. Each is the project's SDC of that mode (``constraints/``, for the
grade the patched copy's) in which only the port delays and the clock
propagation differ, and its header names the source, the layout and the
corner. The project's SDC counts each port budget from the clock arrival at
the register nearest the mean, given as the reference pin of the delay. In
the delivered files that arrival is resolved for the layout at each corner,
so an input delay is the budget plus the arrival and an output delay the
budget less it, with the late arrival for ``-max`` and the early one for
``-min``, as sign-off's timer reads a reference pin. The clocks are
propagated without condition, since the trees are built. The arrivals
resolved for ``tda`` in release run 4 are the following, in ns. Those of
``tda_eco2`` differ by at most 1 ps.

=============== ========== =========== =============== ================
Corner          clk late   clk early   ring_clk late   ring_clk early
=============== ========== =========== =============== ================
ss_100C_1v60    3.124      2.827       1.302           1.178
tt_025C_1v80    1.773      1.604       0.737           0.666
ff_n40C_1v95    1.208      1.093       0.502           0.454
=============== ========== =========== =============== ================

The port slack check of ``make handoff-check`` times the delivered views
alone (``tda.v``, the SPEF and SDC of a corner, and the kit's Liberty of the
cells and SRAMs) in OpenSTA, at every mode and corner that the revision's
sign-off run judged. It compares each port's setup and hold slack with the
slack that the run lists for the same paths in its timing facts
(``timing/MODE/CORNER/sta.tsv``): the path to each output, and for an input
every endpoint whose worst path in sign-off starts at that input. The tolerance is 50 ps, as for the models. A port, path or
check that one side lacks fails. Its own test raises the ``-max`` input delay
of ``desc_ready`` by 0.2 ns in a copy of the func SDC at the slow corner and
requires the check to fail on that port's setup alone.

Sign-off lists only the worst path of each endpoint. No endpoint's worst path
starts at ``ring_in_data[0]`` to ``[2]`` and ``[4]`` to ``[7]``, nor for hold
at ``ring_in_data[3]``, so for these inputs the worst slack of the endpoints
that they reach is compared, which does not test their own delays. The hold
checks of ``rst_n`` and ``ring_rst_n`` are false paths, and ``scan_en``,
``test_mode`` and, in the func mode, ``scan_out`` are constant, so these are
timed on neither side. The netlist leaves out the antenna diodes, whose pins
sign-off's timing loads.

In release run 4 the views of ``tda`` and ``tda_eco2`` were checked with
the parasitics and timing facts of that run's sign-off of each. Every mode
and corner passed, and the worst differences were the following, in ps, the
same in both modes.

=============== ============== ============== ==============
Level           ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=============== ============== ============== ==============
tda             -4.3           -2.2           -1.3
tda_eco2        -4.5           -2.3           -1.4
=============== ============== ============== ==============

The edited SDC failed the check at ``desc_ready`` setup alone, by 200 ps,
at both levels.

9. Revisions
============

Three revisions are built from the same frozen outline, SRAM placement, clock
tree and grid. The chip carries one. Views are handed over for the base
revision and for ``tda_eco2``, which holds both ECOs. Neither ECO adds,
removes or moves a port, a pin or a supply strap.

=========== ======================================================= ==========================
Revision    Change at the ports                                     Awaits
=========== ======================================================= ==========================
Base        None                                                    Signed off (release run 4)
tda_eco1    The LBP fraction values on ``desc_data`` round to       The classifier retrained
            nearest, saturating at 255, instead of truncating       for it
tda_eco2    As tda_eco1, and ``evt_ready`` falls at six held        The segmenter team's
            events instead of eight                                 approval
=========== ======================================================= ==========================

In both revisions ``evt_ready`` is registered and counts the event
transferred in the same cycle, and the queue holds eight events besides the
one running. They allow the segmenter different latencies from ``evt_ready``
to its decision to offer an event.

=========== ============================ ================================================ =================
Revision    ``evt_ready`` falls at       An event is taken in a cycle with                Latency allowed
=========== ============================ ================================================ =================
Base        8 held events                ``evt_valid`` and ``evt_ready`` high             0 cycles
tda_eco2    6 held events                ``evt_valid`` high and fewer than 8 held         2 cycles
=========== ============================ ================================================ =================

In the base revision the segmenter must sample ``evt_ready`` in the cycle of
the transfer, because there is no room beyond eight events. An event offered
while ``evt_ready`` is low is not taken and must be offered again.

The second ECO is for the segmenter's next stepping, which registers its
outputs. ``evt_ready`` then falls in the cycle after the sixth event is held.
A segmenter that sees it low in cycle c and stops offering from cycle c + 2
has its events of cycles c and c + 1 taken, as the seventh and eighth, and
none is lost. A segmenter that keeps offering beyond that sees its events not
taken once eight are held.

While a view is disabled, its ``evt_ready`` is high and its events are taken
and discarded. During a clk domain reset and the bank clear that follows it,
``evt_ready`` is low. In ``tda_eco2`` the room for the seventh and eighth
events closes together with ``evt_ready`` when a reset or a bank clear
starts, so events offered in the two cycles after that fall are not taken.
The segmenter must offer them again once ``evt_ready`` rises. The second
revision's ``test=late_segmenter`` drives a segmenter of latency 2 into both
starts, around the last offers (specification, section 14.3).

10. Speed grade tda_100
=======================

The grade ``tda_100`` has the function of ``tda_eco2`` with ``clk`` at
100 MHz (10.0 ns) in the func mode. Its outline, pins and their order, SRAM
places, supply straps and feed points are those of the other revisions, so
the same abstract outline and the same chip grid serve it. Its cells and its
clock tree were laid out anew, so its views come from its own layout
(``make handoff REV=tda_100``, into ``build/handoff/tda_100``). The port
budgets in ns are unchanged, and a segmenter of ``tda_eco2``'s latency
(section 9) serves it. ``ring_clk`` and the shift mode are unchanged.

Revision B of the grade carries 32 clusters of spare cells for metal-only
changes and a clock tree of inverters and buffers (specification, section
16). Its insertion delays are given below, rising edge, in ns, from the
clock report of grade run 4 (``runs/grade_4.rst``), before the mend added
one ``clk`` and three ``ring_clk`` sinks.

=============== ========== ======== ========= ================== ==============
Corner          clk        clk      clk       clk at SRAM pins   ring_clk
                earliest   mean     latest    latest             mean
=============== ========== ======== ========= ================== ==============
ss_100C_1v60    2.538      2.892    3.014     2.969              1.114
tt_025C_1v80    1.424      1.630    1.704     1.672              0.633
ff_n40C_1v95    0.965      1.111    1.160     1.142              0.430
=============== ========== ======== ========= ================== ==============

The chip's tree must deliver ``clk`` to the segmenter's and the classifier's
registers within the budgets of section 3 of this mean arrival. In release
run 4 the delivered SDCs of ``tda_100`` (final DEF f79375f7) resolved the
arrival at the slow corner as 2.929 ns late and 2.650 ns early (``clk``) and
1.082 and 0.979 ns (``ring_clk``). The port slack check of its views passed
at every mode and corner, with the worst difference 4.8 ps at the slow
corner, and the model check of each corner's view passed with the worst
differences 5.3, 4.9 and 2.4 ps at ss, tt and ff.

``tda_100`` draws 143.6 mW with the workload at 10 ns, and its own grid
drops 0.49% (8.89 mV), at the same SRAM as the other revisions (release
run 4). The chip's grid may
therefore drop at most 1.50% (27.0 mV) on each rail up to the feed points
for this grade.

11. ECO 3, tda_100_eco3
=======================

``tda_100_eco3`` is revision B of the grade with ECO 3, which adds the
ring register SATURATED and VERSION 0x0101 (interface specification,
sections 5.2 and 5.4). It is a metal-only change: every cell of revision B,
its pins, outline, grid and feed points stay, so revision B's abstract
outline and the chip's grid serve it, and only mcon, met1 to met4 and via1
to via3 differ in the GDS. ECO 3 and the mend join eight spare flops to
ungated clock leaves, and the clock arrivals are those of ``tda_100``
within 2 ps. Its views come from its own layout (``make handoff
REV=tda_100_eco3``, into ``build/handoff/tda_100_eco3``). In release run 4
the delivered SDCs (final DEF 253dd7fa) resolved the arrival at the slow
corner as 2.930 ns late and 2.651 ns early (``clk``) and 1.084 and 0.980 ns
(``ring_clk``). The port slack check of its views passed at every mode and
corner with the worst difference 5.2 ps, and the model check of each
corner's view with 5.3, 4.9 and 2.4 ps at ss, tt and ff. It draws 143.7 mW
with the workload at 10 ns and drops 0.49%, as revision B.
