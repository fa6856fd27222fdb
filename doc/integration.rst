=====================================================
Texture descriptor accumulator: integration notes
=====================================================

1. The block in the chip
========================

The texture descriptor accumulator (``tda``) is one hardened block with an
L-shaped outline. The segmenter sits in its northeast notch and drives the
pixel and event ports on the two notch edges. The classifier, across the die,
takes the descriptor link on the south edge, and the register ring, the
clocks, the resets and scan enter on the west edge. The ports and registers
are specified in the interface specification (Texture descriptor accumulator:
interface), and the design in the specification (Texture descriptor
accumulator: specification).

The items below need the agreement of another team.

=============================================== =================== ====================================
Item                                            Team                Section
=============================================== =================== ====================================
Busy vector on the event link                   Segmenter           2
Ready at six held events (second ECO)           Segmenter           3
LBP fractions rounded to nearest (first ECO)    Classifier          6
Supply drop of the chip's grid at the feed      Chip                5
points
=============================================== =================== ====================================

2. Busy vector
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

3. Event link latency
=====================

The two revisions allow the segmenter different latencies from ``evt_ready``
to its decision to offer an event. In both, ``evt_ready`` is registered and
counts the event transferred in the same cycle, and the queue holds eight
events besides the one running.

=========== ============================ ================================================ =================
Revision    ``evt_ready`` falls at       An event is taken in a cycle with                Latency allowed
=========== ============================ ================================================ =================
Base        8 held events                ``evt_valid`` and ``evt_ready`` high             0 cycles
Second ECO  6 held events                ``evt_valid`` high and fewer than 8 held         2 cycles
=========== ============================ ================================================ =================

In the base revision the segmenter must sample ``evt_ready`` in the cycle of
the transfer, because there is no room beyond eight events. An event offered
while ``evt_ready`` is low is not taken and must be offered again.

The second ECO is for the segmenter's next stepping, which registers its
outputs. ``evt_ready`` then falls in the cycle after the sixth event is held.
A segmenter that sees it low in cycle c and stops offering from cycle c + 2
has its events of cycles c and c + 1 taken, as the seventh and eighth, and
none is lost. A segmenter that keeps offering beyond that sees its events not
taken once eight are held. This revision awaits the segmenter team's approval.

While a view is disabled, its ``evt_ready`` is high and its events are taken
and discarded. During a clk domain reset and the bank clear that follows it,
``evt_ready`` is low.

4. Clocks and resets
====================

The clocks at the boundary are listed below. No port uses a divided clock.

=========== =============== =============== =========================================================
Port        func            shift           Notes
=========== =============== =============== =========================================================
clk         80 MHz          20 MHz          The segmenter's and the classifier's clock, twice the
                                            cameras' 40 MHz pixel clock
ring_clk    20 MHz          20 MHz          Asynchronous to clk, the ring's daisy chain only
=========== =============== =============== =========================================================

The port budgets are measured from the mean clock arrival at the block's
registers, which the timing model gives as the insertion delay at ``clk``. The
segmenter's ports have 5.0 ns outside the block in each direction, the
descriptor link 6.8 ns and the ring 20 ns. The chip's clock tree must deliver
clk to the segmenter's and the classifier's registers within those budgets of
that arrival.

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low, may be asserted asynchronously and at any time, and are
released inside the block through two-stage synchronizers, which
``test_mode`` bypasses. Either may be asserted alone. Each must be held for at
least 400 ns, with both clocks running. During ``rst_n`` the event links are
not ready, no label is busy and ``desc_valid`` is low. After its release the
banks are cleared for 512 cycles (6.4 us) with ``evt_ready`` low. A
descriptor cut by ``rst_n`` ends without ``desc_last``, and the classifier
finds the next one by its header marker (0xD5). During ``ring_rst_n``,
``ring_out_valid`` is low.

In the shift mode ``scan_en`` and ``test_mode`` are high and both clocks run
at 50 ns from their ports. Chains 0 to 6 shift on clk and chain 7 on
ring_clk.

5. Supply and feed points
=========================

The block has one supply pair, VDD and VSS, which also feeds the SRAMs'
vccd1 and vssd1. Its grid ends in horizontal met5 straps of 1.6 um, which
cover the whole L. The chip's grid must join the block at both ends of every
met5 strap where the strap meets the outline, at the places below.

=========================== ============================================================
Edge                        Feed points
=========================== ============================================================
West edge                   Every met5 strap
East edge                   The straps of the lower band, below the notch
Notch edge facing west      The straps of the arm
=========================== ============================================================

The straps lie at a pitch of 68.0 um on the first floorplan. Their final
places are the supply pins of each revision's LEF. Nothing of the grid enters
the notch.

The specification allows a static drop of 2% per rail, 36 mV at 1.80 V,
counted from the feed points. The drop of the chip's grid up to the feed
points adds to it, so the chip team sets that share within the chip's own
budget. The block takes no part of it.

6. Pins
=======

Pins stand on four edges, in the order that the interface specification,
section 7, tables. The pixel and event ports of the front view stand on the
notch edge facing west and those of the rear view on the notch edge facing
south, each in the segmenter's order from the notch's inner corner outward.
The descriptor link stands on the south edge and the ring, clocks, resets and
scan on the west edge. Pins use met3 on vertical edges and met2 on horizontal
edges.

Every port is registered inside the block. The timing assumes every input
driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF
(20 fF on the descriptor link).

7. Hand-off
===========

Three revisions are built. The base revision is signed off first. The first
ECO (``tda_eco1``) rounds the LBP fractions to nearest, saturating at 255,
and awaits the classifier retrained for it. The second ECO (``tda_eco2``)
adds the ready limit of section 3 to the first. The chip carries one
revision.

The views below are handed over for the base revision and for ``tda_eco2``.

=========================== =================================================================
View                        Content
=========================== =================================================================
GDS                         The block's layout, SRAMs included
LEF                         Abstract with the L as its outline, pins and obstructions
Liberty                     Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Netlist                     Final netlist, with scan chains stitched
SPEF                        Parasitics of the final layout
SDC                         Constraints of the func and shift modes
Pin order                   The interface specification, section 7
Run records                 The runs that decided the layout, and the sign-off result
=========================== =================================================================

The kit gives only a typical timing view of the SRAMs, so every timing figure
that passes through them, the Liberty views included, is an estimate. A
revision that is not signed off is handed over from its best routed database,
and its README says so.
