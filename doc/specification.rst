=====================================================
Texture descriptor accumulator: specification
=====================================================

1. Design overview
==================

The texture descriptor accumulator (``tda``) sits between the segmenter and
the classifier of the sorter's vision chip. It takes the front and rear camera
views as two pixel streams, keeps texture histograms for every labelled object
in each view, and sends one descriptor for each closed object to the
classifier. It is one flat sky130hd level with ten SRAM macros, clocked at
80 MHz, with a byte-wide register ring on its own 20 MHz clock. Its outline is
an L around the segmenter, which sits in the northeast notch.

Everything seen at the ports and in the ring registers is specified in the
interface specification (Texture descriptor accumulator: interface), which
this document does not repeat. This document gives the design that meets it,
and derives the main sizes and margins. Targets are those of the Sedona-TDA
block implementation specification, called the specification below.

Each view has its own pixel port, window unit, three histogram banks, label
counts, event queue and merge engine. A pixel updates up to three bins of its
label (its LBP code, its 0 degree pair and its 90 degree pair) by
read-modify-write in the banks, and the interior-pixel count N of its label.
Merge and close events wait in the view's queue and use the bank cycles that
pixels leave free. A close reads and clears the label's bins once, and the
single descriptor unit, shared by the views, normalizes them and sends eleven
64-bit beats. The ring carries the view enables, the minimum count and the
status counters.

The main figures are given below.

=============================== =================================================
Item                            Value
=============================== =================================================
Main clock                      ``clk``, 80 MHz (12.5 ns)
Ring clock                      ``ring_clk``, 20 MHz (50 ns), asynchronous
Pixels                          1,024 a line, one every two cycles in each view
Line period                     2,080 cycles (26.0 us)
Labels                          16 a view
Histograms                      3 banks a view, 64 bins of 16 bits a label
Events held                     8 a view, and one running
Sustained events                8 merges a view and 8 closes in total a line
Close latency                   180 cycles at most (240 at one descriptor lane)
Descriptor                      11 beats of 64 bits
Macros                          10 (4 line buffers, 6 histogram banks)
Standard cells                  about 34,000 placed (specification's estimate)
=============================== =================================================

2. Units
========

One module is kept in each file, and SRAMs, clock gates, synchronizers and
reset synchronizers are used only through their wrappers (``tda_sram_line``,
``tda_sram_bank``, ``tda_clock_gate``, ``tda_sync``, ``tda_reset_sync``).
The table below lists the units with the plan's cell estimates and the
figures of the first synthesis (the counting run of ``make synth-count``,
input hash 378c25ced907a5bd, read from its log excerpt). Both columns give the
total over a unit's instances.

=============== ========= ================================================ ====== =========
Unit            Instances Function                                         Plan   Synthesis
=============== ========= ================================================ ====== =========
tda_pixel_in    2         Port registers, column counter, line check       600    308
tda_window      2         Line buffers, 3x3 window, LBP code, pair bins    3,000  1,217
tda_bank_port   6         Update pipeline of one bank, slots, forwarding   5,400  3,562
tda_label_count 2         Interior-pixel count of each label, 20 bits      2,400  5,044
tda_event_queue 2         Event queue, registered ready, busy vector       1,000  805
tda_sequencer   1         Merge engine of each view, close arbitration     800    1,953
tda_divider     1         Radix-4 SRT divider                              1,500  918
tda_lbp_norm    1         Normalizing multiplier of the LBP fractions      1,800  2,432
tda_lane        2         Reduction of one co-occurrence bin a cycle       10,000 6,741
tda_descriptor  1         Feature normalization, log2 table, beats         2,500  6,303
tda_desc_out    1         Output skid buffer                               300    362
tda_ring        1         Ring framing and registers, ring_clk domain      1,000  382
tda_status      1         Status counters, control and snapshot handshakes 2,000  1,304
Wrappers, top   15        SRAM, clock gate and reset wrappers, top level   0      76
Total                                                                      32,300 31,407
=============== ========= ================================================ ====== =========

The counting run has 7,245 registers. The flat synthesis that the floorplan
uses (``make synth``, same input hash) has 30,440 cells and 7,233 registers,
and the frozen RTL (commit 495a295) synthesizes to 30,688 cells.
The specification's estimate of about 34,000 placed cells assumed that the
clock tree, repair and hold buffers add about 10% to the synthesized netlist.
The routed base of sign-off run 8 has 44,774 cells, 46% more than the 30,688
of synthesis. The table below gives the added cells by the step that added
them (``scripts/added_cells.py``, run record on the layout's cells).

=============================================== ====== =====================================
Step                                            Cells  Cause
=============================================== ====== =====================================
Buffers kept by the timing-driven placement     8,254  0.5 ns slew limit on long wires of a
                                                       sparse 8.2 mm2 die, and gain buffers
Setup repair after the tree, logic rebuilt      4,812  replaces 3,385 synthesized cells
Setup repair buffers                            1,478  paths through the channels
Scan enable tree                                972    7,233 scan flops, 0.5 ns slew limit
Clock trees                                     823    7,169 clk sinks, 84 ring_clk sinks
Slew, load and fanout repair after placement    793
Port buffers, antenna diodes and buffers        244
Hold buffers, tie cells, scan output gates      95
=============================================== ====== =====================================

The buffers follow from the outline, which the specification fixes at 44%
starting utilization of a large L, and from the slew limit at the slow
corner, not from a defect. A placement that keeps none of its own buffers
ends with 1,693 fewer cells after the tree but 0.66 ns less setup slack, since
repair then adds them later (run record on the layout's cells). The design is
not changed to meet the estimate.

The lane count ``LANES`` (package ``tda_pkg``) may be 1 or 2 by the
specification. The block is built at 2, because one lane misses the sustained
event load (section 5.4).

3. Pixel pipeline
=================

Each view delivers one pixel every two cycles, 1,024 pixels a line and
32 cycles of blanking, so a line period is 2 x 1,024 + 32 = 2,080 cycles. The
pixel port registers the fields at the pin. A pixel whose label is busy
(``evt_busy`` of its label high in the pixel's cycle) is marked on entry and
is not counted anywhere.

The window unit reads both line buffers at the pixel's column, writes the new
pixel into the first buffer one edge later and the first buffer's old value
into the second buffer two edges later. A column is never read at the edge at
which it is written, because the macro gives undefined data then. The unit
forms the 3x3 window whose bottom-right pixel is the current one, the LBP code
of its center (58 uniform codes and code 58 for the rest) and the two pair
bins from the top three gray bits, as the interface specification, section 2,
defines them.

A counted pixel issues at most one operation to each of its view's three banks
and one count increment, in the cycle after it reaches the bank ports. The
pipeline from the pixel port to the bank operation is at most
``PIXEL_TO_BANK`` = 12 cycles, and the event queue holds each event for that
time (section 5.1). No stage holds more than about 8 ns of logic at the slow
corner, and no multicycle path is used.

4. Bank update pipeline
=======================

4.1 Operations
--------------

Each bank word holds two 16-bit bins of one label, at the address
{label, bin[5:1]}, with the even bin in bits [15:0]. Port 1 of the macro reads
and port 0 writes, with every byte of the mask set. A bank executes at most one
operation a cycle. A pixel operation owns the cycle it is issued in, and a
sequencer operation takes any cycle without one. Since a view has at most one
pixel every two cycles, the sequencer gets at least one cycle in two.

The operations are listed below.

================ =================== =========================================================
Operation        Issued by           Effect on the word
================ =================== =========================================================
Increment        Pixel               One half +1, saturating at 65,535, the other half kept
Add              Merge (into A)      A 32-bit word added to both halves, each saturating
Read and clear   Merge (B), close    Word returned to the sequencer and written as 0
Clear            Bank clear          Word written as 0 without a read
================ =================== =========================================================

4.2 Timing and forwarding
-------------------------

The macro latches its inputs at the rising edge and reads and writes its array
at the following falling edge. An operation issued in cycle t therefore
passes the stages below, with edge t the rising edge that ends cycle t.

======== ==================================================================
Edge     Step
======== ==================================================================
t        The macro latches the read of the word
t+1      The read data register loads the macro's output
t+2      The write register loads the new word, formed in cycle t+2
t+3      The macro latches the write, and writes the array half a cycle later
======== ==================================================================

A read latched at edge t misses the writes of the operations issued at t-1
and t-2, which are latched later, and meets the write of the operation issued
at t-3 at the same edge, where the macro's read data is undefined. The update
stage therefore takes the old word from the first source in the list below
whose address equals the operation's. The compare takes the whole word
address.

======== ========================================= ================================
Priority Source                                    Holds the result of
======== ========================================= ================================
1        Write register                            The operation issued at t-1
2        First copy of the write register          The operation issued at t-2
3        Second copy of the write register         The operation issued at t-3
4        Read data register                        The array as latched at edge t
======== ========================================= ================================

Every operation writes and forwards the whole word. An increment writes its
other half unchanged, taken from the same source as the half it increments.
A half is thus never taken from the read data register while a write of its
word is still in flight, and the undefined data of a read at the edge of a
write is always replaced. The first plan wrote only the incremented half and
compared each half on its own, which lets undefined data reach a result
(section 13.2).

The bank port asserts that the update stage never selects the read data
register for an operation whose read was latched at the edge of a write of its
word. The assertion does not fire on the same-edge read itself, which is
normal traffic at a distance of three.

The loop from the read data register through the forwarding multiplexer, the
16-bit saturating adders and back to the write register closes in one cycle.
It is placed beside the bank's dout1 pins, with no logic ahead of the read
data register (section 12).

5. Events, merges, closes and the descriptor
============================================

5.1 Event queue and labels
--------------------------

Each view's queue holds eight events that have not started, and its merge
engine runs one more. Events run in transfer order, and each is released to
the engine ``PIXEL_TO_BANK`` cycles after its transfer, when every pixel
transferred before it or in the same cycle has reached the banks. The busy
vector, the discard rules and ``evt_ready`` are as the interface
specification gives them in sections 3.2 and 3.3.

A merge discarded because A is busy still takes a queue entry, which reads and
clears B and holds B busy until then. Every entry frees exactly one label, so
the number of busy labels of a view always equals its held events plus the
running one, at most nine.

5.2 Merge
---------

A merge (B joins A) reads and clears each of the 32 words of B and adds it
into the same word of A, in all three banks at once. Its 64 operations use one
bank cycle in two, so a merge takes 128 cycles. N(B) is added into N(A) in the
same operation. A pixel of A that arrives during the merge is counted on top
of the merged bins, because both operations go through the update pipeline in
issue order.

5.3 Close and descriptor
------------------------

A close takes N of its label from the label counts, and the divider forms the
normalized reciprocal of N before the banks are read. The divider is a radix-4
SRT divider with a carry-save remainder and quotient digits from a small table
(How SRT Division Uses Lookup Tables in Binary, section Quotient Selection via
Lookup Tables), and takes 14 cycles. The three banks of the view are then read
and cleared in one pass. The LBP bins pass through the normalizing multiplier,
which holds a reciprocal of at least 25 significant bits and corrects its
quotient by one step, so that each fraction is exactly floor(256 b / N),
limited to 255. The pair bins go to the lanes, which accumulate the sums of
the interface specification, section 4.2. After the pass the divider forms the
reciprocals of the two pair counts, and the descriptor unit forms the features
and the eleven beats.

A close whose N is below the ring's minimum count clears the label without a
descriptor, and N = 0 starts no division. Closes of both views are taken one
at a time by the descriptor unit.

5.4 Latency and throughput
--------------------------

The close latency is budgeted below, in cycles from the close's transfer to
the transfer of its last beat, with no other event ahead and ``desc_ready``
high. A bank pass reads a word of each bank every ``PASS_SPACING`` cycles
(2 at two lanes and 4 at one), so 32 words take 64 or 128 cycles.

============================================ ============ ============
Step                                         LANES = 2    LANES = 1
============================================ ============ ============
Queue and start                              4            4
Reciprocal of N                              14           14
Bank pass, 32 words                          64           128
Reciprocals of the two pair counts           28           28
Feature normalization                        10           10
Header and feature beats after the pass      4            4
Total                                        124          188
Specification's limit                        180          240
Margin                                       56           52
============================================ ============ ============

The sustained load of one line period is eight merges in each view and eight
closes in total, and the worst mix puts all eight closes in one view. Since
that view's engine starts its next event when a bank pass ends, and the
divider forms the next close's reciprocal during the previous pass, each close
holds the engine for 4 + 14 + 64 = 82 cycles. The table below gives the
engine time of the worst view in one line.

=============================================== ========== ======== ===========
Case                                            Cycles     Share    Margin
=============================================== ========== ======== ===========
8 x 128 + 8 x 82, reciprocal overlapped         1,680      81%      400
8 x 128 + 8 x 106, reciprocal after each pass   1,848      89%      232
8 x 128 + 8 x (4 + 14 + 128), one lane          2,192      105%     -112
=============================================== ========== ======== ===========

The workload run (``test=workload``) reports the most cycles that one line's
events take (``FIGURE line_event_cycles``). The specification allows 2,080,
and the design is expected to show at most 1,900. The descriptor unit is busy
for at most 8 x 124 = 992 cycles a line (48%).

6. Memories
===========

All ten macros are kit SRAMs with one read-write port (port 0) and one read
port (port 1). They are listed below, with their sizes from the kit's LEF.

=========================================== ================================== ================ ==============================
Instances                                   Macro                              Size (um)        Use
=========================================== ================================== ================ ==============================
u_front_line0, u_front_line1,               sky130_sram_1kbyte_1rw1r_8x1024_8  455.30 x 446.46  Line buffers, 1,024 x 8
u_rear_line0, u_rear_line1
u_front_bank_lbp, u_front_bank_p0,          sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54  Histogram banks, 512 x 32
u_front_bank_p90, and the same for rear                                                         (16 labels x 32 words)
=========================================== ================================== ================ ==============================

Port 0 pins lie on the bottom and left edges and port 1 pins on the top and
right edges, except addr1[7] and addr1[8] of the bank macro, which lie on its
bottom edge. The read address therefore reaches three edges of a bank. Every
macro obstructs met1 to met4, and its vccd1 and vssd1 pins form a ring whose
met4 parts run vertically at its left and right edges. Each dout pin may drive
only 27.6 fF, so every SRAM output is registered or buffered within about
100 um of its pin.

After ``rst_n`` is released, every bank word is cleared by port 0, which
takes 512 cycles (6.4 us). The kit gives only a typical Liberty view of these
macros, so their delays carry a 10% derate, and every figure that depends on
them is an estimate.

7. Clocks
=========

The block has the two clocks below.

=========== ============= ============= ====================================================
Clock       func          shift         Drives
=========== ============= ============= ====================================================
clk         12.5 ns       50 ns         Every register but the ring's, and the 20 SRAM
                                        clock pins
ring_clk    50 ns         50 ns         The ring registers only
=========== ============= ============= ====================================================

The two clocks are asynchronous. One tree of ``clk`` serves the flops and the
SRAM clock pins, balanced to the registers. Clock gates
(``sky130_fd_sc_hd__sdlclkp``, test enable on ``scan_en``) stop the
descriptor unit between closes and a disabled view's window and bank
pipelines. A view's gate is held on during the bank clear.

The ``clk`` tree is rooted at the clock pin on the west edge, where one
``clkbuf_16`` drives the trunk. The trunk fans out to the ungated leaves and to
the three clock gates (``u_front_gate``, ``u_rear_gate``,
``u_descriptor_gate``), each of which has a subtree of its own. The 20 SRAM
clock pins (both ports of the ten macros) hang on the same tree as the
registers, so that read data and the registers that take it share one
insertion delay. The tree builder works to a skew bound of 0.15 ns (flow
settings), and the registers on port paths must lie within the 0.25 ns that
the port budgets leave. ``ring_clk`` has its own small tree from the west
edge to the 84 ring registers.

The table below gives the routed tree's insertion delay (earliest and latest
sink) and skew at each corner, from the routed base of sign-off run 8, with
extracted wires (``make flow-final``, clock report).

=============== =========================== ======== ============================= ========
Corner          clk insertion, registers    clk skew clk insertion, SRAM pins      ring_clk
                and SRAMs (ns)              (ns)     (ns)                          skew (ns)
=============== =========================== ======== ============================= ========
ss, 1.60 V,     2.743 to 3.203              0.172    2.743 to 3.203                0.027
100 C
tt, 1.80 V,     1.529 to 1.814              0.124    1.530 to 1.814                0.022
25 C
ff, 1.95 V,     1.018 to 1.240              0.116    1.045 to 1.240                0.022
-40 C
=============== =========================== ======== ============================= ========

The skew among the registers alone is 0.113, 0.097 and 0.096 ns at the three
corners, within the tree builder's bound. The SRAM clock pins widen it by
up to 0.06 ns at the slow corner.

Every crossing between the clocks uses a listed scheme. The reset state of the
ring enters the clk domain through a two-stage synchronizer. The control and
snapshot request toggles pass a two-stage synchronizer and one more stage, so
that the clk side sees a ring reset no later than the toggle change that the
reset causes, even with one late resolution, and never takes that change for
a request. The acknowledge toggles and the clk side's armed flag return
through two-stage synchronizers, and the snapshot acknowledge passes one more
stage, so that the ring sees a clk reset no later than the acknowledge change
that it causes. The control word has no reset and is held stable while its
handshake is pending. A ring reset that meets a load of the word can leave it
mixed, but the clk side never takes the toggle change of that reset, and the
first flip after the release carries the reset values. The snapshot copies
have no reset and change only when a snapshot is taken. The ring reads them
only while SNAPSHOT bit 0 is set, and clears that bit while the clk side is
not armed (section 8).

8. Resets
=========

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low, asserted asynchronously and released through a reset
synchronizer of two stages. A reset of one domain alone returns that domain
to its reset state while the other keeps running, as the interface
specification, section 6, gives it. The ring side repeats the whole control
word continuously, and the clk side ignores the control handshake while its
synchronized copy of ``ring_rst_n`` is asserted. After ``rst_n`` alone the clk
side takes the word in flight at edge 6 of the release (two reset
synchronizer edges, three request stages and the load), and a value written
during the reset arrives one round trip later (3 ring_clk and 4 clk edges).
The clk domain thus holds the ring's values within 6 x 12.5 + 3 x 50 +
4 x 12.5 = 275 ns of the release, however many writes came before.

The snapshot copies have no reset, because the ring may be reading one when
``rst_n`` falls. The clk side's armed flag (``settle[4]`` in ``tda_status``)
is low during a clk reset and for five cycles after its release, while the
snapshot acknowledge adopts the ring's toggle without a snapshot. The ring
takes the flag through a two-stage synchronizer. While its copy is low the
ring clears SNAPSHOT bit 0, holds a new request and marks a pending one to be
sent again, and it sends them once the copy is high. SNAPSHOT bit 0 is
therefore cleared at the third ring_clk edge after ``rst_n`` falls, or the
fourth with one late resolution. Only a read whose byte 2 arrives at that
edge or an earlier one can still return the last copy, which gives the four
ring_clk cycles of the interface specification, section 6.1, and no read
returns a mix of two copies.

Both resets must be held for at least 400 ns, eight ring_clk periods or 32 clk
periods. The table below lists what a reset must clear while it is asserted,
with both clocks running in the functional mode.

====================================================================== ================ =========
What the reset clears                                                  Edges            Time
====================================================================== ================ =========
Registers with asynchronous reset, both domains                        none             at once
clk side sees ``ring_rst_n`` through its synchronizer and clears its   3 clk            37.5 ns
control acknowledge
Control and snapshot requests fall to the ring's reset toggles (one    4 clk            50 ns
stage more), and the snapshot acknowledge follows
Ring sees the clk side's armed flag fall and clears SNAPSHOT bit 0     3 ring           150 ns
One control handshake in flight completes or is dropped (request into  4 clk + 3 ring   200 ns
clk, acknowledge back into ring_clk)
Minimum reset length                                                   8 ring, 32 clk   400 ns
====================================================================== ================ =========

The longest item, a handshake round trip of 200 ns, is covered twice. After
release the reset synchronizers take two edges of their clock, and the bank
clear then holds ``evt_ready`` low for 512 cycles.

9. Modes and scan
=================

The block has the two modes below. Each has its own constraint file.

======== ========== =========== =========================================================
Mode     scan_en    test_mode   Clocks
======== ========== =========== =========================================================
func     0          0           clk 12.5 ns, ring_clk 50 ns
shift    1          1           Both 50 ns from their ports, reset synchronizers bypassed
======== ========== =========== =========================================================

Scan uses eight chains, ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6
hold the clk registers and are balanced within one flop. Chain 7 holds the
ring_clk registers, so no chain crosses clocks, and no chain ends on the first
stage of a synchronizer. Flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after global placement.

With 7,233 registers in the first flat synthesis, of which about 85 are on
ring_clk, chains 0 to 6 hold about 1,020 flops each. At 50 ns a shift cycle, a
chain loads in about 51 us (estimate until the stitched netlist).

10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle of width W and height H with a notch of 0.4 W by
0.4 H cut from its northeast corner, where the segmenter sits. The notch holds
no rows, cells, routing or supply straps. The core is the L inside a margin of
10.12 um in x and 10.88 um in y. Utilization is the area of standard cells,
taps and macros over the area of the L core, and is 44% at the first placement
of the frozen RTL, which fixes the outline. Before RTL freeze the floorplan
script applies the same rule to the latest synthesis, counting each flop at
the area of its scan flop.

With the plan's 0.39 mm2 of cells and the macros' 2.52 mm2, the L core is
(0.39 + 2.52) / 0.44 = 6.61 mm2. An L core of 0.84 W H then gives a square
outline of about 2.81 mm. The floorplan step (``make flow-floorplan``) on the
first flat synthesis gives the figures below.

=============================== =================================
Item                            First floorplan
=============================== =================================
Die                             2,865.80 x 2,866.88 um
Notch                           1,146.32 x 1,147.84 um
L core                          6.78 mm2
Standard cells, as scan flops   0.393 mm2
Taps (estimate)                 0.070 mm2
Macros                          2.520 mm2
Utilization                     44.00%
=============================== =================================

10.2 Macro groups
-----------------

Macros are placed from the data flow. Each view's two line buffers stand
against a window strip of 150 um along its pixel edge, so that the window
unit lies between them and its pins. The front group fills the arm of the L
and the rear group the east part of the lower band. The arm's height
(0.4 H, about 1,148 um) holds two macros stacked, and the column under the
notch holds the rear line buffers and two banks, so each view's third bank
(p90) stands in the southwest of the lower band. The logic that every bank's
read bus reaches (sequencer, divider, lanes and descriptor unit) belongs
southwest of the notch's inner corner, where those buses meet. The descriptor
output buffer belongs at the south edge and the ring at the west edge.

The macros' places and orientations on the first floorplan are listed below
(lower left and upper right corners in um).

================ ====== ==================== ==================== ======================================
Macro            Orient Lower left           Upper right          Read side (port 1) faces
================ ====== ==================== ==================== ======================================
front_line1      MX     1,114.12  2,390.24   1,569.42  2,836.70   Window strip and front_line0
front_line0      R0     1,114.12  1,858.94   1,569.42  2,305.40   Window strip and front_line1
front_bank_lbp   MX     30.36     2,420.16   713.46    2,836.70   Arm interior
front_bank_p0    MX     30.36     1,923.36   713.46    2,339.90   Arm interior
front_bank_p90   R0     30.36     32.76      713.46    449.30     Lower band interior
rear_line0       R0     1,845.06  1,120.64   2,300.36  1,567.10   Window strip and rear_line1
rear_line1       MY     2,380.50  1,120.64   2,835.80  1,567.10   Window strip and rear_line0
rear_bank_lbp    MY     2,152.34  619.26     2,835.44  1,035.80   Lower band interior
rear_bank_p0     MY     2,152.34  122.46     2,835.44  539.00     Lower band interior
rear_bank_p90    R0     793.50    32.76      1,476.60  449.30     Lower band interior
================ ====== ==================== ==================== ======================================

Every macro keeps an orientation of R0, MX, MY or R180. Its supply ring's met4
parts run vertically and are joined only by the horizontal met5 straps, and a
turn by 90 degrees would make them parallel to met5, with no via to join them.
Macros are therefore mirrored to point their read side, never turned. Every
macro edge faces a channel of at least 60 um to the next macro (80 um between
macros of one group) or a margin of at least 30 um to the die and notch edges.
Each macro's top edge sits 0.8 um above a multiple of 6.9 um, where the SRAM
pins route cleanly, and its left edge on the site grid.

The macros need a die of at least 2,297 um by 2,734 um. The width follows from
the arm (30 + 683.10 + 60 + 455.30 + 150 um over 0.6 W) and the height from the
rear column under the notch (30 + 150 + 446.46 + 2 x 80 + 2 x 416.54 um and
three grid steps over 0.6 H). The 44% outline exceeds both, by 569 um in
width and 133 um in height.

10.3 Pins
---------

Pins stand on the edges below, in the order of the interface specification,
section 7, on met3 along vertical edges and met2 along horizontal edges, one
pin every eight routing tracks. The slots are counted over the whole edge.

=========================== ====== ============ ====================
Edge                        Pins   Length (um)  Pin slots
=========================== ====== ============ ====================
Notch edge facing west      44     1,147.84     211 at 5.44 um
Notch edge facing south     44     1,146.32     311 at 3.68 um
South edge                  67     2,865.80     778 at 3.68 um
West edge                   40     2,866.88     527 at 5.44 um
=========================== ====== ============ ====================

Room for the late changes is kept from the first floorplan. The placement
density around the normalizing multiplier's output register and around each
event queue's ready logic is capped, so that about 150 cells can be added
there without moving more than 300.

11. Power grid
==============

11.1 Structure
--------------

The grid has met1 rails along the rows, met4 vertical straps in the
standard-cell areas and met5 horizontal straps over the whole L, macros
included. Straps are 1.6 um wide. Each SRAM's ring is joined from met5 where
the straps cross its vertical met4 parts, with a halo of 2 um. The notch holds
no strap. Signals use met1 to met4 only.

A strap set repeats at its pitch and holds one strap of each net, so any
channel at least one pitch, one strap and two halos wide holds both nets. The
pitch of each layer is therefore the narrowest channel across that layer's
straps, less two halos and one strap width, rounded down to an even number of
routing tracks. Row pieces narrower than a strap set (between a macro and the
core edge) get a strap of each net added by query. The first floorplan gives
the figures below.

=========== ================== ============ ===========================================
Layer       Narrowest channel  Pitch        Derivation
=========== ================== ============ ===========================================
met4        80.04 um           73.60 um     80.04 - 4 - 1.6 = 74.44, down to 40 x 1.84
met5        80.26 um           68.00 um     80.26 - 4 - 1.6 = 74.66, down to 10 x 6.80
=========== ================== ============ ===========================================

Four channel straps were added on the first floorplan, one of each net beside
the west and east core edges. The grid is checked for connection from the
floorplan on.

The block is fed at both ends of every met5 strap, where the strap meets the
outline. The lower band's straps end at the west and east die edges, and the
arm's straps at the west die edge and the notch edge facing west. The chip's
grid joins the block there.

11.2 Static drop
----------------

The specification allows 2% per rail, 36 mV at 1.80 V, with each SRAM taken as
5 mW. Sign-off run 8 measured the routed base with the workload run's
activity at the typical corner. The block draws 125.9 mW (70.0 mA at 1.80 V),
of which the cells take 37.2 mW, the clock tree 12.4 mW of that, and the ten
SRAMs 88.7 mW (the 5 mW each that the specification sets, with their Liberty
power on top). The static drop, with every met5 strap end held at the supply,
is below.

=========== ======================= ============================================
Rail        Worst drop              Where
=========== ======================= ============================================
VDD         7.49 mV (0.42%)         ``u_rear_bank_p90`` SRAM, (1135.05, 241.03) um
VSS         7.85 mV (0.44%)         the same SRAM
=========== ======================= ============================================

Before the layout, the drop was estimated as below for a load of 100 mW spread
evenly. With each met5 strap fed at both ends, the largest drop on met5 is
I rho p / (8 w) for a square die, with rho = 0.0285 ohm per square, a pitch p
of 68 um and a width w of 1.6 um, which gives 8.4 mV. A macro in the middle of
the die, its 2.8 mA shared by the six straps of each net that cross it,
causes about 5.9 mV on those straps, and adding this to the even spread, which
counts the macro twice, gives 14.3 mV at most. Drops on met4 and met1 stay
below 0.1 mV at the average density, because their segments are short. The
measured 7.85 mV lies within these estimates, and the worst point sits on the
south SRAM row, midway between the west and east feed points.

The 2% is shared between the chip's grid up to the feed points and the
block's own grid, since their drops add. The block takes 0.44% of it at the
measured load, which leaves 1.56% (28.1 mV) to the chip's grid. The
integration notes give the chip team this share.

12. Timing budgets
==================

12.1 Clocks and corners
-----------------------

Setup is checked at the slow corner (ss, 1.60 V, 100 C, maximum RC) and hold
at the fast corner (ff, 1.95 V, -40 C, minimum RC), with the values below.

=============================== ===================================================
Item                            Value
=============================== ===================================================
Setup uncertainty               0.35 ns
Hold uncertainty                0.05 ns
Derate, cells and nets          5% (late 1.05, early 0.95)
Derate, SRAM macros             10%, since the kit's view is typical only
Transition limit                0.5 ns, also on the SRAM address and mask pins
Port drivers and loads          sky130_fd_sc_hd__buf_4, 10 fF (20 fF on desc_*)
=============================== ===================================================

12.2 Register to register
-------------------------

At 12.5 ns, the setup uncertainty and the 5% derate leave about 11.6 ns of
derated path, and the registers' clock-to-output and setup times at the slow
corner leave about 10.5 ns for logic and wire (estimate). A stage holds at
most about 8 ns of logic (a full adder or a four-input multiplexer takes about
1.2 ns there), which leaves the rest for wire. Every multiplier in the lanes
and the normalizer is pipelined over two stages.

12.3 SRAM read data
-------------------

Read data leaves a macro about 0.58 ns after the falling edge (typical view
with the 10% derate), 6.83 ns after the rising edge. The read data register
then has 12.5 - 6.83 - 0.35 = 5.32 ns, and after its setup time, the derate on
the wire and the skew between the macro's clock pin and the register, about
4.6 ns remain for the wire (estimate). No logic stands ahead of the read data
register.

12.4 Ports
----------

Pixel and ring inputs are registered at their pins and every output is
driven from a register at its pin, because the die is about 2.9 mm across.
Two kinds of input reach further in their own cycle. The event fields pass
the busy test into the queue's entries, count, ready and room, and
``desc_ready`` selects the load of the output registers and the skid
register of ``tda_desc_out``, which stands at the south pins. The budgets
outside are the specification's, measured from the mean clock arrival at the
registers, and leave the times below inside the block.

================================= ========== ============ =========================
Interface                         Outside    Period       Inside, less uncertainty
================================= ========== ============ =========================
Pixels, events, ready, busy       5.0 ns     12.5 ns      7.15 ns
Descriptor link                   6.8 ns     12.5 ns      5.35 ns
Ring                              20 ns      50 ns        29.65 ns
Scan ports (func)                 40%        12.5, 50 ns  60% less 0.35 ns
Every port (shift)                20 ns      50 ns        29.65 ns
================================= ========== ============ =========================

12.5 Crossings and exceptions
-----------------------------

Paths between clk and ring_clk end at the first synchronizer stages and at the
registers that take data qualified by a synchronized handshake. They are bounded
by one clk period (12.5 ns) without clock latency, and their hold check is
cut, since the clocks are asynchronous. The armed flag's first synchronizer
stage (``u_ring.u_status_armed_sync``), which the mend of section 18 adds, is
not in these lists, so that path is timed as an ordinary path between the
clocks, with clock latency and a hold check. Both reset ports are bounded the same
way, since each is released through a reset synchronizer. No multicycle path
and no false path inside one clock is used.

13. Protocol and pipeline models
================================

13.1 Models and results
-----------------------

Two Murphi models check the event link and label protocol of one view, and
one bank's update pipeline cycle by cycle. ``make model`` builds and runs
them outside CI. Each model also has variants that put back an earlier
design. These must fail, so that every run shows that the checks can fail. A
run that takes more than five minutes fails. The results of ``make model`` on
the build machine are listed below (four threads, one for the event link's
variants so that their traces repeat).

================== ======================================= ============ ======== =============================================
Run                Design                                  States       Time     Result
================== ======================================= ============ ======== =============================================
event_link         Adopted protocol                        14,454,576   144 s    No error, liveness proved
bank_pipeline      Adopted pipeline                        1,044,564    58 s     No error
event_keep_b       Merge with a busy A leaves B alone      1,085        0 s      Fails as expected, close of a label the
                                                                                 segmenter had freed was executed
event_early_start  Event starts one cycle early            44           0 s      Fails as expected, closed object's count
                                                                                 differs from its pixels and merges
bank_per_half      Per-half compare, masked pixel writes   827,754      2 s      Fails as expected, undefined read data
                                                                                 reached a merge add
bank_two_sources   Two forwarding sources                  3,752        0 s      Fails as expected, undefined read data
                                                                                 reached a merge add
================== ======================================= ============ ======== =============================================

The whole run took 3 minutes 40 seconds. The state counts of the failing bank
variants change from run to run, because their four threads stop at the first
error that any of them finds.

The event link model checks the following in every state or step:

* Ownership. A label that the segmenter holds open contains only pixels of its
  own object and of objects merged into it, a label that the segmenter may
  reuse is empty, busy is never raised for a label that the segmenter holds,
  no pixel is counted into a label while its event clears it, and no pixel
  of a freed label is counted.
* Data. A closed label's count and its set of objects equal what the
  segmenter sent for the object and the objects merged into it.
* Order. Events start in transfer order and only after the pixels sent before
  or with them are counted, which the data check sees at every close.
* Queue. No event is taken into a full queue, and the busy labels always equal
  the held events plus the running one.
* Deadlock. From every reachable state the view can return to idle with every
  label reusable (a liveness property), and no state is without a next step.

The bank model checks that every result equals the saturating sum of the
updates issued before it, in issue order, that the array with the pending
write laid over it equals that sum in every state, that every read-and-clear
returns the current word, and that undefined read data never reaches a
written half or a returned word.

13.2 Findings
-------------

The traces of the failing variants are the findings below, with cycles
counted from the first operation or pixel. Each becomes a case of the
testbench's ``test=hazards`` run, with the adopted design's outcome as the
expected one.

.. list-table:: The counterexamples of the models
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Trace
     - Adopted outcome
   * - bank_per_half
     - A pixel increments the low half of a word in cycle 1, and a merge adds
       into the same word in cycle 4. The macro latches the merge's read at
       the edge at which it latches the pixel's masked write. The low half is
       forwarded from the second copy, but the high half has no match, since
       the pixel did not write it, and is taken from the undefined read data.
       A pixel increment of the other half or a read-and-clear at that
       distance fails the same way.
     - The whole word is forwarded from the second copy, and both halves are
       correct.
   * - bank_two_sources
     - A pixel increments a word in cycle 1, an operation on another word runs
       in cycle 3 and a merge adds into the first word in cycle 4. The pixel's
       write is in the second copy, which this variant does not forward from,
       and the merge reads undefined data.
     - The second copy is forwarded.
   * - event_keep_b
     - Label 0's object is opened in cycle 1 and closed in cycle 2. In cycle 3
       label 1's object is opened and a merge of 1 into 0 is offered, which is
       discarded for the busy A without touching label 1. Label 1 never becomes
       busy, so the close of label 1 that the segmenter offers in cycle 4 is
       executed on a label that the segmenter had freed. A segmenter that
       waited instead would have reused label 1 with the old object's count
       in it.
     - The merge queues a clear of label 1, which is busy from cycle 4, and the
       close of label 1 is discarded.
   * - event_early_start
     - Label 0's first pixel and the close of label 0 are transferred in the
       same cycle, and the close starts one cycle before the pixel is counted.
       The close reads N = 0 instead of 1.
     - The close starts after the pixel is counted, and its N is 1.

The adopted protocol and pipeline passed every check in the state spaces
listed above.

13.3 Decisions
--------------

Writing the models required the decisions below. Those that the RTL must
follow are stated in the sections named.

1. A read latched at the edge of a write of the same word returns undefined
   data for the whole word, masked write or not, because the macro defines no
   read data for that case. This is what makes the per-half forwarding fail
   for the half that the pixel did not write.
2. The undefined word is any value, chosen freely, and is also marked, so that
   a check fails when it reaches a result whatever value it takes.
3. The bank model issues any operation in any cycle, a superset of what the
   slot arbiter produces (section 4.1). The pipeline has no stall, so nothing
   in it can wait.
4. A merge discarded for a busy A takes a queue entry to clear B
   (section 5.1). The interface specification, section 3.2, says that a
   discarded event takes no entry, which holds for every other discard.
5. Pixels and events are checked against busy as driven in their own cycle.
   A pixel transferred with the event that frees its label is counted before
   the event, and a pixel of that label one cycle later is dropped.
6. An event starts only when every pixel transferred before it or in its
   cycle has been counted (section 5.1). The model's pixel path is two cycles
   long, the design's twelve.
7. The segmenter samples busy and acts on it in the same cycle, and reuses a
   label in the first cycle that the rule allows, which is the most demanding
   reading of the interface specification, section 3.2. Busy is always high
   in the first cycle after the transfer, so a rule of one cycle instead of
   two would release no label earlier.
8. The segmenter may also send events and pixels that name labels it has
   freed, so that every row of the discard table is reached.
9. In the event link model a merge's or a close's bank work is done at once
   when the event starts, and the engine finishes in any later cycle.
   Collisions of pixels and merges on one word are the bank model's part.

13.4 What the models leave out
------------------------------

Both models are cut down to finish within five minutes. The table below gives
the sizes that they use against the design's.

=============================== ================ ================================
Item                            Design           Model
=============================== ================ ================================
Views                           2                1
Labels                          16               3
Events held, and one running    8                2
Pixel path to the banks         12 cycles        2 cycles
Pixels of one object            any              3, merged objects included
Bank words                      512              1 with data, 1 without
Bin saturation                  65,535           2
Merge add, each half            0 to 65,535      0 or 1
=============================== ================ ================================

The event link model with up to six pixels an object took 42.8 million states
and eight minutes, and the bank model with bins saturating at 3 took ten
minutes, so both were cut down to the sizes above. An object identity is
reused only when nothing refers to it any more, and no event names a label
that the segmenter has never opened. The models leave out the view enables,
both resets, the bank clear, the descriptor unit and its sharing between the
views, the ring, the status counters and the second ECO's ready limit. The
RTL forms its forwarding matches one cycle ahead of the update stage, while
the bank model compares in the update stage. These are covered by the
testbench runs alone.

14. Verification
================

14.1 Testbench
--------------

The self-checking testbench (``tb/tda_tb.sv``) drives the ports as the
segmenter, the classifier and the ring do, and checks every port against a
scoreboard written from the interface specification. The reference model
(``model/tda_model.py``) gives the arithmetic vectors, a scenario through the
counting and event rules, and the expected descriptor of the saturation run.
``make cases`` writes them to ``tests/cases``. Sign-off runs the listed runs in
Verilator, at most twelve and under 40 s together. ``make test`` runs them in
the project's simulator (``tools/``), four-state, with every register starting
at X, and ``make test BENCH_SIM=verilator`` in Verilator as sign-off does. The
runs are listed below, with their times in ``make test`` in Verilator on the
RTL frozen at commit 495a295.

=========================== ============================================================ ================================ ========
Run                         Content                                                      Figure                           Time (s)
=========================== ============================================================ ================================ ========
``test=workload``           Both views at full rate, eight merges in each view and       ``line_event_cycles``            0.56
                            eight closes a line, mixed and all in one view
``test=latency``            Closes with nothing ahead                                    ``close_latency_cycles``,        0.32
                                                                                         ``lanes``
``test=stalls``, two seeds  Random ``desc_ready`` and event timing, a full queue,                                         0.44, 0.74
                            closes of both views at once, a stall at every beat
``test=hazards``, part 1    Hits on one word 1 to 4 cycles apart, busy labels, small                                      1.38
                            counts, events that name busy labels
``test=hazards``, part 2    Bins above 65,535, a count above 65,535 merged through                                        2.14
                            every label
``test=hazards``, part 3    The models' counterexamples, reuse on the first allowed                                       1.22
                            cycle
``test=resets``             Each reset alone mid-traffic, both together, minimum                                          1.31
                            length, first-cycle access, resets in every cycle of a
                            ring crossing, random start state
``test=ring``               Control writes, status reads, a view disabled during                                          1.73
                            its close and enabled again
``test=queue_fill``         One line's events offered at once in both views, so that     ``fill_event_cycles``,           0.35
                            both queues are full (section 14.3)                          ``fill_close_latency_cycles``
``test=saturation``         One label over 1,030 lines, outside the listed runs          none                             29 to 35
                            (section 14.4)
=========================== ============================================================ ================================ ========

Together the listed runs took 10.2 s.

14.2 Checks beyond the scoreboard
---------------------------------

Every run checks the release of ``rst_n`` to the edge. ``evt_ready`` must be
low up to edge 517 of the release and high at edge 518 (interface
specification, section 6.1), so an early release fails as surely as a late
one. The ring must neither forward nor take the bytes sampled at the first two
ring_clk edges after ``ring_rst_n`` rises, and must take the byte of the
third.

The simulation models of the two SRAM macros (``tb/models``) hold their
ports to the operations that the design issues. A bank read latched at an edge
must be followed three edges later by a write of the same word, because every
read is the first half of a read-modify-write (section 4.2). A line buffer read
must be followed one or two edges later by a write of the same column
(section 3). Where a clk reset falls in between, both ports are idle at that
edge, which is allowed. A read that fails the rule is one that the pipeline
does not use, so the rule also holds the read activity on which the power
figure rests. The scan shift simulation turns these checks off with
``+sram_port_check=0``, because shifting scrambles the pipelines.

14.3 Segmenter latency and a full queue
---------------------------------------

A segmenter whose outputs are registered reacts to ``evt_ready`` some cycles
late. With ``+segmenter_latency=N`` (0 to 8, default 0) the testbench's event
source is such a segmenter. It offers an event in a cycle only where it saw
``evt_ready`` high N edges earlier, and takes every offer as sent, so that an
offer which the design does not take is lost and fails the run. At 0 the
source holds ``evt_valid`` until the transfer, as in every other run.

``test=queue_fill`` offers the events of one line at once in both views, eight
merges in each view and eight closes in total, on four lines with 4 and 4,
8 and 0, 0 and 8, and 4 and 4 closes. Both queues then hold eight events and
run a ninth at one time. The run checks that every offered event is
transferred, that no event is transferred while nine labels of its view are
busy (the queue's occupancy as the ports show it), the outcome of every event
at the busy vector and the descriptor link, and that each line's events end
within the 2,080-cycle line period. It reports the most cycles that one
line's events took, from the first offer to the last completion, and the
longest close latency, from the transfer to the last beat, which here includes
the wait behind queued merges.

The base revision has no room beyond eight events (interface specification,
section 3.3), so a segmenter latency above 0 must lose events there. The
results on the RTL frozen at commit 495a295 are given below.

=========================================== ======== =============================================================
Run                                         Result   Detail
=========================================== ======== =============================================================
``test=queue_fill``                         PASS     96 events offered and taken, both queues full on lines 1 and 4,
                                                     ``fill_event_cycles`` 1,757, ``fill_close_latency_cycles`` 986
``test=queue_fill +segmenter_latency=1``    FAIL     18 errors, the first an event offered at cycle 12,492 with
                                                     ``evt_ready`` low and lost
``test=queue_fill +segmenter_latency=2``    FAIL     26 errors, the first as at latency 1
=========================================== ======== =============================================================

The second ECO revision lowers ready to six events and takes an event while
fewer than eight are held, whatever ``evt_ready``, which leaves a segmenter of
latency 2 room for its two further events. Its testbench must run
``test=queue_fill`` at ``+segmenter_latency=2`` and count a transfer by that
revision's rule, which the monitor of the event links gives in one place.

In the second ECO revision ready and the room for the last two entries close
together when a ``clk`` reset or a bank clear starts (integration notes,
section 9). ``test=late_segmenter``, added to that revision's bench by its
patch ``eco/tda_eco2/32-late-segmenter.patch`` (a new bench file and one
hunk that calls it, so that the locked bench stays as it is), drives a
segmenter that offers an event only where it saw ``evt_ready`` high two edges
earlier, keeps offering into a reset, and offers again every event that was
not transferred once ``evt_ready`` is back.

- Resets: after a lead merge, six, seven and eight closes are offered in
  consecutive cycles in both views, and ``rst_n`` falls at each edge from
  four before to three after the last offer (at two points in the cycle), and
  once without a reset. With eight held, one more offer ignores ``evt_ready``.
- Bank clears: both views are disabled and then enabled while closes are
  offered from four edges before to two after the clear's first low
  ``evt_ready``; every position from three before to one after must be
  reached. The enable crosses to ``clk`` in a handshake that repeats on its
  own, so that edge follows the enable frame by a varying number of cycles
  (4 or 12 at 12.5 ns; 4, 9 or 14 at 10.0 ns, within the 250 ns of the
  interface specification, section 5.3). The run expects the delay of the
  clear before and tries a missed position again, up to 24 times. Its first
  form expected the first clear's delay at every clear, and at 10.0 ns it
  failed with 14 faults of its own stimulus (a clear ten cycles later than
  expected); no check of the design failed in that run.

Beyond the monitor and the scoreboard, the run checks that ``evt_ready``,
``evt_busy`` and ``desc_valid`` are low in a reset that it asserts, that
``evt_ready`` follows the held events (high below six) while a window is open,
and at every reset and clear that no transferred event is lost or applied
twice, by the snapshot of each view's counts against the scoreboard. On the
delivered RTL of ``tda_eco2`` (12.5 ns) and of ``tda_100`` (10.0 ns) it
passed. Two changes put into a copy of the revision's RTL made it fail: ready
falling at seven held events (``evt_ready`` high with six held, reported at
cycle 4,205), and an event at seven held transferred but not queued (a busy
label that no event frees, at cycle 18,285).

In the first cycle after a bank clear ends, ``evt_ready`` and the room are
still the ones formed in the clear, so no event is taken there in any
revision (interface specification, section 3.3; design review, R27).
``make clear-end`` (``scripts/clear_end.py``) shows that ``test=resets``
tests that cycle at the ports: it runs the revision's reset run with a probe
bound into each event queue, outside the bench, that counts the offers in
that cycle and the transfers. In the base, ``tda_eco2`` and ``tda_100`` each
view met 65 clear ends in the run and was offered an event at four of them,
none taken and ``evt_ready`` low, and the four were taken in the next cycle.
A copy of the queue that also takes an event in a normal-mode cycle while
the queue is empty, which after a clear is only that first cycle, took the
four offers, and the reset run failed on it in every revision (a busy label
that no event frees, from cycle 550 at 12.5 ns). The check fails when a run
fails on the design, when a view meets no offer there or one is taken, and
when the copy's run passes; its own test gives it the queue unchanged as the
copy and requires it to fail.

14.4 Count saturation
---------------------

N and the pair counts saturate only after about a million pixels of one label.
``test=saturation`` (``make saturation``) drives one label over 1,030 lines of
one repeated line, every pixel interior and with both pair flags, after two
lines without flags that fill the line buffers. The line's gray levels follow
a de Bruijn sequence of the eight levels, so the 0-degree pairs spread over all
64 bins, while equal lines put every 90-degree pair on the diagonal and every
LBP code in three bins. The model computes the descriptor from the same pixels
(``tests/cases/saturation_case.hex``), and the testbench compares every beat
with it, sequence number aside, as well as with its own scoreboard. The close
gives the values below.

=============================== ====================================================
Item                            Value
=============================== ====================================================
N                               1,048,575, saturated (header bit 26)
LBP bins                        three at 65,535 (header bit 24), fractions 15
0-degree pair count C0          1,054,720, sent as 1,048,575, used whole by the features
90-degree pair count C90        524,280, eight bins at 65,535 (header bit 25)
=============================== ====================================================

The run passed in 29 to 35 s (2.16 million cycles). That is more than the
listed runs' budget leaves, so it stands outside them, and ``make signoff``
runs it after the sign-off.

14.5 Mutants
------------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
mutants check of sign-off run 7 left the three survivors below. Each change
was also put into a copy of the RTL and run through the testbench, mutant 12
through the nine runs listed before ``test=queue_fill``.

========= ================================================== =====================================================
Survivor  Change                                             Outcome
========= ================================================== =====================================================
12        ``u_descriptor_gate.scan_en`` stuck at 1 at the    Survives, see below
          clock gate cell's SCE pin
14        ``~read_enable`` stuck at 0 at ``csb1`` of         Caught by the bank model's port check during the first
          ``u_rear_bank_lbp``                                reset, in ``test=workload`` and ``test=resets`` on the
                                                             copy and in ``test=latency`` in sign-off
17        ``u_core_reset.stage1`` stuck at 1, so ``rst_n``   Caught by the release check, ``evt_ready`` rising at
          is released one edge early                         edge 517, in ``test=workload``, ``test=resets`` and
                                                             ``test=latency``
========= ================================================== =====================================================

With survivor 12 the descriptor unit is clocked between closes. Its control
registers hold their state while it is idle, and its data registers are used
only under their valid bits, so no port differs in any cycle, and only the
clock activity, and with it the power, changes. The testbench does not look
inside the design, which sign-off's rules for a bench require (the same bench
runs on the flat netlists), and sign-off simulates the clock gate cell with
the kit's own model, so no check of the project can see the gated clock. The
mutant stays a survivor.

Mutant 100 lies in control logic. Sign-off names it as below (in an ECO
revision the path starts at the patched copy).

.. code-block:: text

   rtl/tda_divider.sv:119: 'estimate >= limit_one' stuck at 0 as the condition
   of 'digit_one = 1'b1;', in the logic of u_descriptor.u_divider.digit_two

The change lies in the selection logic of ``digit_two`` alone, and
``digit_one`` and ``digit_negative`` keep their own logic. Without it,
``digit_two`` is 1 where ``estimate >= limit_two``, or where
``estimate < limit_one`` and ``estimate < limit_minus``. With it, the branch
of ``estimate >= limit_one`` is never taken in that logic, so ``digit_two`` is
1 where ``estimate >= limit_two`` or ``estimate < limit_minus``. The two can
differ only for an estimate with ``limit_one <= estimate < limit_minus``. The
comparisons are signed on 7 bits, and every entry of the divider's threshold
table, the default entry included, has ``limit_minus`` (-24 to -13) below
``limit_one`` (4 to 8), so no estimate lies in that range. ``digit_two`` is
therefore the same function of ``estimate`` and ``interval`` with and without
the change, whatever the remainder and divisor registers hold, reset or not.
Every register's next value and every output are unchanged in every cycle
under any input sequence, so the mutant is equivalent and no test can catch
it.

Sign-off replaces a mutant that it proves equivalent by the next one drawn,
and counts one whose proofs are cut off as a survivor. Its proof of mutant 100
needs about as much CPU time as sign-off allows it, and the time varies from
run to run on the same inputs, so the verdict changes between runs of the same
design and draw (run record Mutants run 1). Where the proof finishes, mutant
114 is drawn in its place and caught, and the control-logic figure is 20 of
20. Where it is cut off, the figure is 19 of 20. Both meet the bar of 14 of
20. In the second ECO revision a shorter proof of the same mutant finishes
well within its own limit, and every recorded run gave 20 of 20.

The mutants check run with the testbench of section 14.1 (``signoff run
--only bench,mutants,coverage`` on the RTL frozen at commit 495a295) gave the
figures below. Its draw held mutants 12, 14 and 17 again. Mutant 100 was left
a survivor there, and was proved equivalent in sign-off run 7.

=============================== ============= ===========================================
Item                            Bar           Result
=============================== ============= ===========================================
Mutants over all modules        26 of 30      29 of 30 caught (12 survives), 703 s
Mutants in control logic        14 of 20      19 of 20 caught (100 survives)
Coverage, lines                 90%           99.68%
Coverage, branches              90%           98.23%
=============================== ============= ===========================================

Among the ten branches left uncovered are the saturation of N by a pixel and
the limit of the header's 0-degree pair count. Only ``test=saturation`` reaches
them, and that run is not among those that sign-off counts.

15. Speed grade tda_100
=======================

15.1 Definition
---------------

The grade ``tda_100`` runs ``clk`` at 100 MHz (10.0 ns) at the slow corner,
with the same corners, derates and uncertainties as release 1.0. Its
function is that of the second ECO revision. Everything else in this
specification holds for it unchanged: the outline and its die area, the pin
sides and order, ``ring_clk`` at 20 MHz, scan shift at 20 MHz, the port
budgets in nanoseconds, the routing layers, the 2% drop with 5 mW a SRAM,
2,080 cycles for one line's events and 180 cycles for a close. Every port
keeps its cycle behavior, so the grade passes the second revision's bench
runs at a 10 ns period.

The grade is built from a copy of the checkout with the ECO patches and the
grade's own patches below, and is laid out from synthesis.

=================================== ==========================================================
Patch                               Change
=================================== ==========================================================
``eco/tda_100/10-clock.patch``      ``clk`` period of 10.0 ns in func, once in the SDC and once
                                    for the bench
``eco/tda_100/20-queue.patch``      Event queue: the busy look-up over the decoded label, and
                                    the count, ready and room for both outcomes of the push,
                                    selected by the push last (section 15.3)
=================================== ==========================================================

15.2 Budgets at 10 ns
---------------------

The budgets below follow from the 10.0 ns period with the derates and
uncertainties of section 12.1. The clock-to-output and setup times are
those of a scan flop with reset at the slow corner (about 0.75 ns and
0.35 to 0.66 ns).

================================= ======================================================
Path                              Time for logic and wire (estimate)
================================= ======================================================
Register to register              (10.0 - 0.35) / 1.05 - 1.1 = 8.1 ns, and 7.4 ns where
                                  launch and capture part at the trunk
Segmenter inputs (5.0 ns)         3.7 ns, since the capture register takes its early
                                  edge below the mean arrival that the budget starts from
``desc_ready`` (6.8 ns)           1.9 ns for its buffer tree and the load select of the
                                  66 output registers and the skid register
Descriptor outputs (6.8 ns)       2.85 ns for clock-to-output and wire, from registers
                                  at the south pins
Ring ports (20 ns, ``ring_clk``)  as in section 12.4
================================= ======================================================

A stage therefore carries about 6 ns of logic and the rest is wire. At 12.5
ns the segmenter inputs had 6.2 ns. The input rule of section 12.4 does not
hold for ``desc_ready``, which enables the output registers in its own cycle,
nor for the event labels, which reach the queue's count through the busy
test.

The classes of paths with least slack at 80 MHz were read at the grade's
first placement and after routing, with sign-off's extraction. The table
gives the routed grade (grade run 2, ``runs/grade_2.rst``).

=================================== ============ ==========================================
Class                               Setup, ss    Where
=================================== ============ ==========================================
``desc_ready`` enable tree          0.274 ns     Port to ``tda_desc_out`` registers
Event queue ready and count         0.389 ns     Segmenter labels through the busy test
Descriptor unit, internal           0.419 ns     Lanes and accumulators
Bank update loops (six banks)       0.804 ns     Forwarding mux and saturating add
Descriptor outputs                  0.833 ns     ``tda_desc_out`` to the south pins
Pair-count accumulators             0.835 ns     22-bit add in the lanes
Rounding of ECO 1                   0.868 ns     Normalizer's rounding and limit
SRAM read and write paths           over 1 ns
Crossings and resets                over 1 ns
=================================== ============ ==========================================

The bank update loop and the pair-count accumulator met the period as they
stand, so neither the carry-select bank adder nor the split pair count of
the plan was needed, and the traps that the review names for them (R25, R26)
do not arise. ``test=hazards`` and ``make saturation`` still pass on the
grade.

15.3 Event queue
----------------

At the first routed layout the only misses were the front queue's paths
from the label fields (``front_evt_a``) through the look-up ``busy_q[evt_a]``,
two four-input multiplexers of 1.1 ns each at the slow corner, and the push
into the held count, ``empty``, ``room_q`` and ``ready_q``, by 0.070 ns at
sign-off (grade run 1, ``runs/grade_1.rst``). In the grade the labels are
decoded and the look-up is an AND-OR over the decoded label. The held
count, ``empty``, ready and room are formed for both outcomes of the push
from the registered count, the mode and the pop, and the push selects
between them last. The registers and their next-state functions are those
of the second revision, and the synthesized netlist was proved equal to the
second revision's RTL. The busy test is still made in the transfer cycle
from the event's own labels, not registered, so ready falls in the cycle
after the sixth held event, two further events are taken, and a segmenter
that sees ready two cycles late offers no ninth event (review R24,
``test=queue_fill``).

15.4 Floorplan and clock tree as built
--------------------------------------

The grade keeps release 1.0's outline, pins, macro places and grid, since
the data flow of section 10 is the same. Its cells were placed anew. The
``clk`` tree is built by the same step and skew bound, and the table gives
its insertion delay and skew at each corner after routing (grade run 2).

=============== =========================== ======== ============================= ========
Corner          clk insertion, registers    clk skew clk insertion, SRAM pins      ring_clk
                and SRAMs (ns)              (ns)     (ns)                          skew (ns)
=============== =========================== ======== ============================= ========
ss, 1.60 V,     3.904 to 4.604              0.290    3.927 to 4.604                0.028
100 C
tt, 1.80 V,     2.165 to 2.525              0.133    2.174 to 2.525                0.015
25 C
ff, 1.95 V,     1.439 to 1.685              0.094    1.454 to 1.682                0.011
-40 C
=============== =========================== ======== ============================= ========

The grade's tree is about 1.2 ns longer at the slow corner than release
1.0's and than the grade's first layout, with the same settings and a
similar wire length (129 mm). The longer tree costs the port paths part of
their derate, and every class still meets. No useful skew is used. Section
16.3 gives the cause and revision B's tree, which replaces this one.

15.5 Power and drop
-------------------

Sign-off's power check on the grade's routed layout, with the activity of
``test=workload`` at 10 ns and the typical corner (grade run 3,
``runs/grade_3.rst``), gave the figures below. The SRAMs count at what their
view states plus the specification's 5 mW each, so both figures are
estimates.

=============================== ================ ================
Figure                          Base, 80 MHz     tda_100
=============================== ================ ================
Total power                     125.9 mW         144.9 mW
SRAM power                      88.7 mW          98.3 mW
Clock network                   12.4 mW          15.5 mW
Static drop, VDD / VSS          0.42% / 0.44%    0.48% / 0.50%
=============================== ================ ================

The worst point is the same SRAM, ``u_rear_bank_p90``. The grade takes 0.50%
of the 2% that the block and the chip's grid share (section 11.2), which
leaves 1.50% (27.0 mV) to the chip's grid for this grade.

15.6 Differences from release 1.0
---------------------------------

=================================== ========================= =========================
Item                                tda_eco2 (release 1.0)    tda_100
=================================== ========================= =========================
``clk`` period in func              12.5 ns                   10.0 ns
Event queue logic                   look-up by multiplexer    decoded look-up, push
                                                              selects last
Layout                              ECO of the base           own synthesis and layout
Outline, pins, macros, grid         as the base               unchanged
=================================== ========================= =========================

16. Revision B of the grade
===========================

The grade is the revision that goes on the next chip, so its layout carries
spare cells, and the first change after its tape-out is made in metal alone
(section 17). Revision B keeps the grade's name, limits, function and
floorplan. It is laid out again from synthesis with the spare cells and with
the clock tree of section 16.3 (``eco/tda_100/30-revision-b.patch``).

16.1 Spare cells
----------------

Each cluster holds the cells below and one tie cell. The types follow what
the first two ECOs added (NAND2, OAI21, OAI22, NOR2, the inverter and the
full adder were their commonest cells), plus what a metal-only change cannot
get from new cells: the design's scan flop with asynchronous reset, a
multiplexer, an XOR, a buffer that drives about 1 mm of wire and a delay
cell for hold.

================= ======== ===============================================
Cell              Count    Use
================= ======== ===============================================
``sdfrtp_1``      2        New register with reset, on a clk leaf and chain
``nand2_1``       2        General logic
``nor2_1``        1        General logic
``a21oi_1``       1        AND-OR-invert
``o21ai_0``       1        OR-AND-invert
``o22ai_1``       1        OR-AND-invert, two pairs
``xor2_1``        1        Compare, parity
``mux2_1``        1        Select, hold register with enable
``inv_1``         2        Polarity
``buf_8``         1        Drives about 1 mm of wire
``dlygate4sd3_1`` 1        Hold delay
``fa_1``          1        Adder bit
``conb_1``        1        Tie low for every spare input
================= ======== ===============================================

Every spare input is tied to its cluster's tie low output (net
``spare_NN_low``) and every output is left open. The spare flops' clock,
scan enable and scan input are therefore tied low, so in revision B they
are neither clock sinks nor in a chain.

The spacing follows from the wire that a metal-only change can afford at
10 ns. A spare gate has no resizing, so a 250 um route on met2 and met3
(about 50 fF) is driven by a NAND2 in about 0.35 ns at the slow corner. A
change of four gates with two such routes then takes under 3 ns, well
inside the 8.1 ns of a register-to-register stage (section 15.2), so no
register may lie more than about 250 um from a cluster. The clusters are
sited by ``flow/spares.tcl`` from the registers' places after global
placement:

1. One cluster at the centre of each unit that late changes are likely to
   touch: the ring, the status logic, the descriptor unit, each of its two
   lanes, the output unit, each event queue and each of the six bank ports
   (14 clusters).
2. Then, while a register lies more than 225 um (the reach less 10% for
   legalization and the cluster's own width) from every cluster, a cluster at
   the centre of the registers within 225 um of the farthest one (18
   clusters).

Each site is moved to the nearest register's place, so that no cluster
lands on a macro or in the notch. The cells are placed about the site before
legalization, then fixed and marked do-not-touch, so no repair, clock tree
or filler step moves, resizes or uses them. The settings state the cluster
count (32), and the placed check holds the layout to it.

=============================== ===================================
Figure (revision B)             Value
=============================== ===================================
Clusters                        32 (14 at units, 18 for reach)
Spare cells and ties            480 and 32
Area                            5,325 um2, 1.08% of the cell area
Largest cluster radius          26.9 um
Farthest register               221.5 um from a cluster (placed)
=============================== ===================================

The spares add only leakage, and nothing reads their outputs, so
equivalence is unaffected.

16.2 Checks of the spare plan
-----------------------------

``make check-spares`` holds a placed or routed DEF to the settings: the
cell count of each type in each cluster, one tie cell, the cluster count,
every spare fixed, every input on its cluster's tie net and every output
open, no spare pin on a clock net, no spare in a chain, each cluster within
60 um of its centre and every register within 250 um of a cluster.
``make check-spares-test`` shows it failing on copies with the highest
cluster removed, a spare input moved off the tie net, a spare left unfixed,
a spare clock pin on a register's clock net and a spare in the chain list.
The grade's checks run both on the placed layout and the first on the routed
one. The floorplan check, the placed check and the chain trace count spare
flops that are still tied off apart from the registers that they hold.

16.3 Clock tree
---------------

The grade's first layouts had a ``clk`` tree about 1.2 ns longer at the
slow corner than release 1.0's, with the same skew bound and a similar
wire length. The tree builder's log and the tree read level by level
(``flow/clock_levels.tcl``) showed the cause. Given no list of cells, the
builder kept the grade's tree to the clock buffer family, which its own log
reports as 23% more latency, and built it 11 to 16 levels deep of
``clkbuf_8`` and ``clkbuf_16``, about 0.4 ns a level at the slow corner. In
release 1.0 the same step had built the base's tree from inverters and
buffers, about 0.25 ns a level. The clock gates were rooted at levels 5 to
7 in both, so the gated branches were not the cause. Revision B gives the
builder the inverters and buffers of the base's tree (``TDA_CLOCK_CELLS``).
The table below gives insertion and skew after routing, with the SRAM
clock pins (grade run 4, ``runs/grade_4.rst``).

========================== ===================== =====================
clk at ss, 1.60 V, 100 C   Revision A            Revision B
========================== ===================== =====================
Insertion, registers       4.315 to 4.547 ns     2.853 to 3.014 ns
Insertion, SRAM clock pins 4.341 to 4.604 ns     2.806 to 2.969 ns
Mean insertion             4.413 ns              2.893 ns
Skew, registers            0.233 ns              0.161 ns
Skew with the SRAMs        0.290 ns              0.209 ns
========================== ===================== =====================

17. ECO 3 on revision B
=======================

ECO 3 (``tda_100_eco3``) adds the read-only ring register SATURATED at 0x04
and makes VERSION read 0x0101 (interface specification, sections 5.2 and
5.4). Its RTL is a patch of the grade (``eco/tda_100_eco3/10-rtl.patch``),
and its layout is a metal-only edit of revision B's routed database.

17.1 Logic
----------

The descriptor unit sends the OR of its header's bits 24 and 25
(``header_saturated``) to ``tda_status``. Each view's flag
(``u_status.saturated``) is set where the view's descriptor counter counts,
from the registered descriptor event and that OR, and is copied and cleared
with the counters. The copies are bits 192 and 193 of the snapshot data, so
the qualified crossing of the snapshot data covers them. The header's bits
hold from the end of the descriptor's pass to the next grant, at least ten
edges later, so they still belong to the descriptor that the counter counts
two edges after the pass. Flags and copies are clocked by ungated ``clk``.
The flags take the core reset, and their copies, like those of the counters,
have no reset (section 8).
The ring's read of 0x04 and VERSION's bit 0 are ORed into the byte-2 load of
``ring_out_data``. The change takes 4 flops and 20 gates and loads neither
the lanes, the bank ports nor the pair-count accumulators.

17.2 Metal-only edit
--------------------

``flow/eco_metal.tcl`` binds a gate table (``flow/eco3_table.tcl``) to
revision B's spare cells. The table is written in the spare types and reads
database nets that it finds by their function over named registers, proved
equal over every value of their leaves. Each gate takes the nearest free
spare of its type to a named place, and no spare moves. The rules are
these:

1. No cell is added, removed, resized or moved, and the filler cells stay,
   so only mcon, met1 to met4 and via1 to via3 may differ, and met4 only
   away from the grid's straps. Hold and slew are mended with spare buffers
   and delay cells alone, and no antenna diode is added.
2. A new flop's clock joins the nearest clk leaf whose path to the port
   holds no clock gate, since a gated leaf would miss the snapshot's copy
   and clear edges (review R28). The script stops on a gated path, and the
   leaf's existing sinks are timed again at ff for hold.
3. Each new flop joins the clk chain stitched nearest its cluster, the
   shorter chains first, so chains 0 to 6 stay within one flop (review R30).
4. Only the touched nets are routed again. met5 and its fill stay as
   revision B drew them.

The sign-off configuration ``signoff/tda_100_eco3.toml`` takes the grade's
limits, freezes revision B's base layers, ports, pins, pin order, outline
and clock tree (the joined spare flops excepted as new sinks), and keeps
met5 and via4. Its goals are no cell added and none moved.
``make mask-compare`` compares both GDS files flat on every layer below mcon
and on met5 and via4, and the grid's special wiring of both DEFs shape by
shape (review R31).

17.3 As built
-------------

The edit takes 31 of the 480 spares from 7 clusters: 20 gates, the 4 flops
and 7 buffers (``runs/eco_3.rst``). The 0x04 decode and the ring's OR sit
in clusters 00 and 01 beside the ring and status registers. The rear
view's flags sit in cluster 00 in ECO 3's own layout and in cluster 23 in
the delivered level, whose mend takes cluster 00's flops (section 18.2).
The front view's flags and their gates sit in cluster 07, 230 um east of
``tda_status``, beside chains 2 and 3. The balance rule sends the four
flops to chains 2 to 6, and from the status clusters, which hold one
``buf_8`` each, their scan hops would break the slew limit. Every flag is
clocked by an ungated ``clk`` leaf. The flags keep the core reset, and the
copies' reset pins are held high (section 18). Every net over 500 um is
driven by a spare ``buf_8``.

18. Mend of the reset-domain crossings
======================================

Every delivered revision carries the crossings of sections 7 and 8: a third
clk stage on the control request, snapshot copies without reset, and the
ring's copy of the clk side's armed flag with a third stage on the snapshot
acknowledge. The RTL is a patch on each revision's RTL (``eco/rdc`` and, on
the third ECO's function, ``eco/rdc_eco3``). Each level is that patch put as
the last edit onto the routed layout of its revision, so the layouts of the
base, both ECOs, revision B and ECO 3 stay as they are.

18.1 Functional edit of the 80 MHz revisions
--------------------------------------------

The base, ECO 1 and ECO 2 take the mend from their mended netlists with the
ECO script of the first two ECOs. Synthesis maps the copies to enable flops
without reset, while the layout holds scan flops with reset behind an enable
multiplexer, so the script compares such a register through a virtual
multiplexer of its own output and a reset pin that the new cell lacks with a
virtual tie. The 192 reset pins of the copies thus move to new tie cells,
one for each 50 um square. A new flop starts at the register behind its
data input, joins a clock leaf of at least eight sinks and the chain with
the shortest detour among the shortest chains, and the repair of the
mend's nets keeps 30% margin on slew and capacitance.

The table below gives the edits of ``runs/rdc_1.rst``.

========================== ============ ============ ============
Figure                     ``tda``      ``tda_eco1`` ``tda_eco2``
========================== ============ ============ ============
Cells added, removed       71, 36       68, 36       66, 36
Cells resized, moved       0, 0         0, 0         0, 0
New flops                  4            4            4
Tie cells                  20           20           20
========================== ============ ============ ============

18.2 Metal-only edit of the grade
---------------------------------

Revision B and ECO 3 take the mend on spare cells with the script of
section 17.2. Its table can also move a net's loads to a new net, hold
register pins high on the nearest clusters' tie outputs (at most 72 pins a
tie within 250 um), free spares that an earlier change bound, and join a
new flop to the clock and chains of the registers that it is named like
(``ring_clk`` and chain 7 for the ring's three flops). No chain begins or
ends on a synchronizer's first stage.

On revision B the mend takes 12 spares of clusters 00 and 01 and three
ties (``runs/rdc_1.rst``). On ECO 3 it needs the two flops of cluster 00,
the only cluster with two flops within 100 um of the ring and status
registers, which ECO 3's layout binds to the rear view's saturated flag and
its copy. A size-1 spare cannot drive the 220 um to the next free flops
within the 0.5 ns slew limit. The edit therefore frees ECO 3's rear-view
cells in cluster 00 and the two ``buf_8`` of their scan path, and builds
the same flags again in cluster 23, 80 um from an ungated clk leaf and
within a ``buf_8``'s span of the snapshot strobe's and the header flag's
buffers and of ``u_status.event_seen[9]``. The ``buf_8`` of clusters 00
and 23 carry the described flag out and the rear copy back to the ring's
read logic. Cluster 00's flops hold the control request and the
acknowledge stage, and cluster 01's the armed flag's synchronizer. The new
flops take the cheapest chain links, and five flops move between chains to
keep them within one flop of each other (``runs/rdc_2.rst``). On both
levels no cell is added, removed or moved, and every new or rewired net is
within the slew limit.

No spare flop and no free ``buf_8`` is left within 150 um of the ring and
status registers in the mended ECO 3, so a further metal-only change there
must reach farther. A later revision's spare plan would give the clusters
beside the ring and status logic more flops and a second ``buf_8``.

18.3 Verification
-----------------

A two-state simulation with ideal synchronizers cannot show either fault,
so ``make reset-crossing`` runs a directed bench of the ``tda`` top in the
simulator that forces them. Its three cases are a ring reset that meets a
load of the control word with the control toggle at 1, the ring reset
synchronizer resolving one edge late and the word forced mixed or unknown;
``rst_n`` alone 0.1 ns before the byte-2 edge of a FRONT_DESC read (and of
SATURATED in the third ECO's revision), with the reply's setup window
modelled at 0.5 ns; and ``rst_n`` alone while a SNAPSHOT write is pending,
in 22 trials. It runs on the five revisions before the mend, where every
case must fail on the check named for its fault, and on the five mended
copies, where every case must pass, and its test swaps the two. Sign-off's
crossing check holds the reasons of section 7 at every level.

