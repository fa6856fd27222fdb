=====================================================
Texture descriptor accumulator: interface
=====================================================

This document gives what the texture descriptor accumulator (``tda``) shows at
its ports and in its ring registers. The testbench and the reference model are
written from it. Every port is sampled or driven on the rising edge of its
clock, every input is registered at its pin and every output comes from a
register. No combinational path runs from an input port to an output port.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and test ports.

============== ===== ====================================================================
Port           Dir   Function
============== ===== ====================================================================
clk            in    Main clock, 80 MHz (12.5 ns), 100 MHz (10.0 ns) in tda_100
ring_clk       in    Ring clock, 20 MHz (50 ns), asynchronous to clk
rst_n          in    clk domain reset, active low, asserted asynchronously
ring_rst_n     in    ring_clk domain reset, active low, asserted asynchronously
test_mode      in    1 in scan test, bypasses the reset synchronizers
scan_en        in    1 shifts the scan chains, also enables every clock gate
scan_in[7:0]   in    Scan chain inputs, chain 7 on ring_clk
scan_out[7:0]  out   Scan chain outputs
============== ===== ====================================================================

In functional mode ``test_mode`` and ``scan_en`` are 0.

1.2 Pixel ports
---------------

Each view (prefix ``front_`` or ``rear_``) has the pixel ports below. They
have no ready: the stream never stalls.

===================== ===== ============================================================
Port                  Dir   Function
===================== ===== ============================================================
pix_valid             in    A pixel is transferred in this cycle
pix_sol               in    The pixel is the first of a line (column 0)
pix_gray[7:0]         in    Gray level
pix_label[3:0]        in    Object label of the pixel
pix_same_left         in    The pixel to the left belongs to the same object
pix_same_above        in    The pixel above belongs to the same object
pix_interior          in    The 3x3 window ending at this pixel lies within the object
===================== ===== ============================================================

``pix_valid`` is high in at most every other cycle. A line holds 1,024 pixels,
and a line period is 2,080 cycles (1,024 pixels at one every two cycles and
32 cycles of blanking). Fields other than ``pix_valid`` are read only when
``pix_valid`` is high.

1.3 Event ports
---------------

Each view has the event link below, a valid/ready link for merges and closes,
and the busy vector.

===================== ===== ============================================================
Port                  Dir   Function
===================== ===== ============================================================
evt_valid             in    An event is offered
evt_close             in    1 for a close of label ``evt_a``, 0 for a merge
evt_a[3:0]            in    Merge: the label that stays (A). Close: the closed label
evt_b[3:0]            in    Merge: the label that joins A and is freed (B). Close: unused
evt_ready             out   The view can take an event in this cycle (registered)
evt_busy[15:0]        out   Bit L is high while label L may not be used (registered)
===================== ===== ============================================================

An event is transferred in each cycle in which ``evt_valid`` and
``evt_ready`` are both high. In the second ECO revision the rule of
section 3.3 applies instead.

1.4 Descriptor link
-------------------

The descriptor link to the classifier is a 64-bit valid/ready link. A beat is
transferred in each cycle in which ``desc_valid`` and ``desc_ready`` are both
high. Once ``desc_valid`` is high it stays high, with the same data, until the
beat is transferred, except in a clk domain reset.

===================== ===== ============================================================
Port                  Dir   Function
===================== ===== ============================================================
desc_valid            out   A descriptor beat is offered
desc_last             out   The beat is the last of a descriptor
desc_data[63:0]       out   Beat data
desc_ready            in    The classifier takes the beat
===================== ===== ============================================================

1.5 Ring ports
--------------

The ring ports are on ``ring_clk``.

===================== ===== ============================================================
Port                  Dir   Function
===================== ===== ============================================================
ring_in_valid         in    A ring byte is present
ring_in_data[7:0]     in    Ring byte
ring_out_valid        out   ``ring_in_valid`` one ring_clk cycle later
ring_out_data[7:0]    out   ``ring_in_data`` one ring_clk cycle later, or reply data
===================== ===== ============================================================

2. Pixel processing
===================

2.1 Window and codes
--------------------

The block keeps, for each view, the two previous lines in line buffers and
forms a 3x3 window whose bottom-right pixel is the current pixel at column x
of line y. The column is the number of pixels since the last ``pix_sol``,
from 0. Window pixels left of column 0 read as gray 0.

The LBP code is formed at the window's center c = (x-1, y-1). Bit k of the
8-bit pattern is 1 when neighbour k is greater than or equal to the center,
with the neighbours in the order below.

=== ========= ==================
k   Position  Pixel
=== ========= ==================
0   east      (x, y-1)
1   northeast (x, y-2)
2   north     (x-1, y-2)
3   northwest (x-2, y-2)
4   west      (x-2, y-1)
5   southwest (x-2, y)
6   south     (x-1, y)
7   southeast (x, y)
=== ========= ==================

A pattern is uniform when it has at most two 0/1 transitions around the
circle (bit 7 to bit 0 included). The 58 uniform patterns, taken in
ascending order of their 8-bit value, get the codes 0 to 57. Every other
pattern gets code 58. LBP bins 59 to 63 are never incremented.

The co-occurrence levels are the three top bits of the gray level,
q = gray[7:5]. The 0 degree pair bin is 8 q(x-1, y) + q(x, y) and the
90 degree pair bin is 8 q(x, y-1) + q(x, y).

2.2 Counting
------------

A view counts pixels once it is enabled and its bank clear has ended, from
its third ``pix_sol`` after that point (section 5.3). A ``pix_sol``
transferred two cycles before ``evt_ready`` rises at the end of the clear, or
later, is after that point. A counted pixel with label L updates the
histograms of L as follows.

============================= ===============================================
Condition                     Update
============================= ===============================================
``pix_interior``              LBP bin of the window's code +1, and N(L) +1
``pix_same_left``             0 degree pair bin +1
``pix_same_above``            90 degree pair bin +1
============================= ===============================================

Bins are 16 bits and saturate at 65,535. The interior-pixel count N is
20 bits and saturates at 1,048,575.

A pixel whose label is busy (``evt_busy[L]`` high in the pixel's cycle)
is not counted at all, and the view's busy-pixel counter is incremented if
the view is counting. While the view is not counting no pixel is checked.

2.3 Line check
--------------

A ``pix_sol`` that does not follow exactly 1,024 pixels since the previous
one, and a 1,025th pixel without ``pix_sol``, each increment the view's
line-error counter, so one missing ``pix_sol`` counts twice. Further pixels
without ``pix_sol`` add no error until the next one. The column restarts at
every ``pix_sol`` and wraps after 1,023. The first ``pix_sol`` after a reset
or enable is not checked, and lines are not checked while the view is off or
clearing.

The LBP codes and pair bins of a line that does not hold exactly 1,024
pixels, and of the two lines after it, are free. N and the pair counts still
follow section 2.2.

3. Events and labels
====================

3.1 Event order
---------------

Events of one view are executed one at a time, in the order in which they
were transferred. An event takes effect after every pixel transferred before
it, or in the same cycle, has been counted. Pixels transferred after it are
counted after it, except that pixels of labels it frees are not counted
(section 2.2).

A merge (B joins A) adds every bin of B into the same bin of A, saturating,
adds N(B) into N(A), saturating, and clears B. A close of label L reads and
clears the histograms and N of L. When N(L) is at least the ring's minimum
count, a descriptor follows (section 4). Otherwise no descriptor follows and
the view's small-close counter is incremented. N is compared with MIN_COUNT
as the clk domain holds it two cycles after the close starts executing.

3.2 Busy labels
---------------

Bit L of ``evt_busy`` rises in the cycle after the transfer of an event that
frees L (the B label of a merge, or the closed label), and falls in the cycle
after that event's bank and count work has ended. For a close that is before
the descriptor is sent. The segmenter must treat L as busy from the transfer
until it has sampled ``evt_busy[L]`` low at least two cycles after the
transfer. At most nine labels of a view are busy at once.

An event is checked against ``evt_busy`` as driven in its transfer cycle.
The outcomes are given below. A discarded event increments the view's discarded-event counter and takes no queue entry, except a merge discarded for a busy A, which takes one entry to read and clear B.

======================================= =====================================================
Event                                   Outcome
======================================= =====================================================
Merge, A and B not busy, A differs B    Executed, B busy until done
Merge with A equal to B                 Discarded
Merge with B busy                       Discarded
Merge with A busy, B not busy           Counted as discarded. B is still read and cleared,
                                        without adding it anywhere, and B is busy until then
Close of a label that is not busy       Executed, the label busy until its banks are cleared
Close of a busy label                   Discarded
======================================= =====================================================

A pixel of label L in the cycle of the transfer of an event that frees L is
counted before the event. A pixel of L in the next cycle is not counted
(``evt_busy[L]`` is then high).

3.3 Ready and the queue
-----------------------

Each view holds up to eight accepted events that have not started, in
addition to the one being executed. ``evt_ready`` is high when fewer than
eight are held, counting an event transferred in the same cycle. It is low
during a clk domain reset, while the view's banks are being cleared, and in
the first cycle after a clear ends, since it is registered from the cycle
before; an event offered in that cycle is not transferred.
While the view is off ``evt_ready`` is high however many events are held,
since every event is then discarded. An event transferred in the first
cycle of a bank clear that follows an enable is still discarded and counted
as taken while off. The segmenter must sample ``evt_ready`` in the cycle of
the transfer, since
the base revision has no room beyond eight events. In the second ECO
revision ``evt_ready`` falls when six events are held, counting an event
transferred in the same cycle, and an event is transferred in each cycle in
which ``evt_valid`` is high and fewer than eight events are held or the view
is off, whatever ``evt_ready``. A segmenter that stops offering within two
cycles after ``evt_ready`` falls thus has every event taken (the
integration notes).

3.4 Colliding requests
----------------------

The cases below are where requests meet on one address or resource.

=================================================== ===========================================================
Case                                                Outcome
=================================================== ===========================================================
Pixel and sequencer operations on one bank word     Both take effect in issue order. No count is lost
                                                    at any distance between them.
Pixel of a label that a merge is adding into (A)    Counted, on top of the merged counts
Events that name busy labels                        Section 3.2
Event offered while eight are held                  Not transferred (``evt_ready`` low) unless the view is off
Closes of both views wanting the descriptor unit    Taken one at a time. The order between the views is free,
                                                    and neither waits for more than one descriptor of the other
View disabled during a close                        The close and every held event of the view finish,
                                                    the descriptor included
View enabled while its disable is still draining    The enable takes effect when the drain has ended
Ring frame to another block                         Forwarded unchanged
clk domain reset during a descriptor                The packet ends without ``desc_last``. The next
                                                    descriptor starts with a header beat
=================================================== ===========================================================

4. Descriptor
=============

4.1 Beats
---------

A descriptor is eleven beats, in the order below, with ``desc_last`` on the
last. Descriptors of one view leave in the order of their closes.

====== ======================================================================
Beat   Content
====== ======================================================================
0      Header
1-7    LBP fractions of codes 0 to 55, eight a beat, code 8(b-1)+i in bits
       [8i+7:8i] of beat b
8      LBP fractions of codes 56, 57 and 58 in bits [7:0], [15:8] and
       [23:16], the 0 degree pair count C0 in bits [43:24] and the
       90 degree pair count C90 in bits [63:44]
9      0 degree features
10     90 degree features
====== ======================================================================

The header beat has the fields below. Reserved bits are 0.

=========== ===================================================================
Bits        Field
=========== ===================================================================
[63:56]     Marker, 0xD5
[55]        View, 0 front and 1 rear
[54:52]     Reserved
[51:48]     Label
[47:28]     N, the interior-pixel count
[27]        Reserved
[26]        N saturated (N = 1,048,575)
[25]        A pair bin (0 or 90 degree) read as 65,535
[24]        An LBP bin read as 65,535
[23:16]     Sequence number, counting descriptors from 0 after a clk domain
            reset, modulo 256
[15:0]      Reserved
=========== ===================================================================

A feature beat holds four 16-bit unsigned fields: contrast in [15:0],
energy in [31:16], homogeneity in [47:32] and entropy in [63:48].

4.2 Arithmetic
--------------

The pair count C of a direction is the sum of its 64 bins as read (up to
22 bits). The header's C0 and C90 are C limited to 1,048,575. The features
use the unlimited C.

The LBP fraction of a bin b is exactly floor(256 b / N), limited to 255,
and 0 when N is 0.

The features use the scaled quotient Q(x, D, k), an estimate of
x 2^k / D defined bit for bit as follows, with every step in unsigned
integers.

1. Q = 0 when D = 0.
2. e is the bit length of D (2^(e-1) <= D < 2^e), and the reciprocal is
   R = floor(2^(24+e) / D), so that 2^24 < R <= 2^25.
3. s = max(0, L(x) - 26), where L(x) is the bit length of x, and
   x' = floor(x / 2^s).
4. Q = floor(x' R 2^(k+s) / 2^(24+e)).

The log2 estimate G(v), in units of 1/256, is 0 for v = 0. For v >= 1, with
e = floor(log2 v) and the six bits below the leading one
i = floor(64 (v / 2^e - 1)), it is G(v) = 256 e + T(i), where
T(i) = round(256 log2(1 + (2i + 1) / 128)), rounded half up.

For each direction, with c(i, j) the bin of levels i (reference) and j
(current) and d = ``|i - j|``, the block forms the sums below.

=========== ===============================================================
Sum         Definition
=========== ===============================================================
S_con       sum of d^2 c
S_ene       sum of c^2
S_hom       sum of c floor(65536 / (1 + d))
S_ent       sum of c G(c)
=========== ===============================================================

The features, each limited to 65,535, are then as follows.

=============== ========================================== ================
Feature         Value                                      Unit
=============== ========================================== ================
Contrast        Q(S_con, C, 10)                            1/1024
Energy          Q(Q(S_ene, C, 16), C, 0)                   1/65536
Homogeneity     Q(S_hom, C, 0)                             1/65536
Entropy         max(0, G(C) - Q(S_ent, C, 0))              1/256 bit
=============== ========================================== ================

The reference model (``model/``) computes these values from the bins.

4.3 Latency
-----------

With no other event ahead in either view, the descriptor unit idle and
``desc_ready`` high, the last beat of a close's descriptor is transferred at
most 180 cycles after the close's transfer (240 at one descriptor lane).

5. Ring
=======

5.1 Frames
----------

The ring is a daisy chain of byte-wide registers. Every byte is forwarded
to ``ring_out_*`` one ring_clk cycle after it arrives. Bytes with
``ring_in_valid`` high form frames of four bytes: a block address, a
command, and the low and high data bytes. A frame starts at the first valid
byte after a cycle without one, after a ring reset, or after the fourth
byte of a frame.

============ ============================================================
Byte         Content
============ ============================================================
0            Block address. This block answers to 0x2A
1            Command: bit 7 is 1 to write and 0 to read, bits [6:0] the
             register address
2            Data bits [7:0]
3            Data bits [15:8]
============ ============================================================

A write to this block takes effect when byte 3 arrives, and the frame is
forwarded unchanged. For a read from this block, bytes 2 and 3 leave with
the register's value in place of the data that arrived. A write to a
read-only or unused address is ignored, and a read of an unused address
gives 0. The value of a read is taken once, when byte 2 arrives, and
gives both reply bytes.

5.2 Registers
-------------

The registers are 16 bits wide.

========= =============== ====== =========== =====================================================
Address   Name            Access Reset       Function
========= =============== ====== =========== =====================================================
0x00      CONTROL         RW     0x0003      Bit 0 front view enable, bit 1 rear view enable.
                                             Bits [15:2] read 0
0x01      MIN_COUNT       RW     0x0001      Least N for which a close gives a descriptor
0x02      SNAPSHOT        RW     0x0000      Write with bit 0 set: take a snapshot.
                                             Read: bit 0 is 1 when the snapshot is complete,
                                             and a clk domain reset clears it.
                                             Bits [15:1] read 0
0x03      VERSION         RO     0x0100      Design revision
0x10      FRONT_BUSY_PIX  RO     0           Front busy-label pixels
0x11      FRONT_DISCARD   RO     0           Front discarded events
0x12      FRONT_SMALL     RO     0           Front closes below MIN_COUNT
0x13      FRONT_DESC      RO     0           Front descriptors
0x14      FRONT_LINE_ERR  RO     0           Front line errors
0x15      FRONT_OFF_EVT   RO     0           Front events taken while the view was off
0x18-0x1D REAR_*          RO     0           The same counters for the rear view
========= =============== ====== =========== =====================================================

The status counters count in the clk domain, are 16 bits wide and saturate
at 65,535. A snapshot copies all twelve counters at one clk edge and clears
them, so each snapshot gives the counts since the previous one. The counter
registers read the copies while SNAPSHOT bit 0 is 1, and 0 while it is 0. A
snapshot write while a snapshot is in progress is held and started when that
one completes, so bit 0 is next set by a snapshot taken after the last write.
A snapshot request that the clk domain has not taken when ``rst_n`` falls is
taken after the release (section 6.1). One that it has taken may complete,
and the reset then clears bit 0, so a controller that finds bit 0 clear
after a clk domain reset writes SNAPSHOT again. A write of SNAPSHOT with bit
0 clear does nothing. A descriptor is counted when its header is formed.

5.3 View enable
---------------

A CONTROL or MIN_COUNT write reaches the clk domain within 250 ns of the end
of its frame. A value that stands for less than that may have no effect, and
the clk domain ends with the last value written.
A disable stops counting the view's pixels at its next ``pix_sol`` and
takes effect on events at once: from then on the view's events are
transferred, discarded without touching labels or ``evt_busy``, and counted
as events taken while off. Events already held, and the one running, finish,
and their descriptors are sent. The view's pipelines then drain and its
clock gate stops.

An enable clears the view's banks and label counts (``evt_ready`` is then low
for 514 cycles), and the view then counts from its third ``pix_sol``, once
both line buffers hold lines of the new period. Labels that were open when
the view was disabled are therefore empty when it restarts.

6. Resets
=========

6.1 clk domain
--------------

``rst_n`` alone returns the clk domain to its reset state while the ring
keeps running. During the reset ``evt_ready``, ``evt_busy`` and
``desc_valid`` are 0. After its release every bank word is cleared, which
takes 512 cycles, and the clk domain takes the ring's CONTROL and MIN_COUNT
values, those written during the reset included, within 275 ns. Each view
then counts from its third ``pix_sol``. Label counts, queues and status
counters are cleared, and the descriptor sequence number restarts at 0.

SNAPSHOT bit 0 reads 0 from four ring_clk cycles after ``rst_n`` falls until
a snapshot completes after the release. A counter read whose byte 2 arrives
within those four cycles returns the last copy taken before the reset or 0,
and a later one returns 0 until then.

The first rising edge of ``clk`` that samples ``rst_n`` high is edge 1 of the
release. ``evt_ready`` of both views is low at edges 1 to 517 and high at
edge 518, so the first event is transferred at edge 518 at the earliest. The
count includes the two edges of the reset synchronizer and the 512-cycle bank
clear, and holds for ``rst_n`` alone and for both resets together. A release
that meets a clk edge may be taken at that edge or the next, as for any
asynchronous input.

6.2 ring_clk domain
-------------------

``ring_rst_n`` alone returns the ring registers to their reset values while
the clk domain keeps running. The ring's reset synchronizer releases the
ring logic at the second ring_clk edge after ``ring_rst_n`` rises, so the ring
is in reset until then. ``ring_out_valid`` is 0 during the reset, and bytes
sampled at the first two ring_clk edges after the release are neither
forwarded nor taken. The first byte that the ring takes is the one sampled
at the third edge. The
clk domain ignores the control handshake while it sees the ring reset, then
takes the ring's reset values within 300 ns of the release of ``ring_rst_n``. No false write or
snapshot follows a reset of either domain.

6.3 Minimum length
------------------

Both resets must be held for at least eight ring_clk periods (400 ns), alone
or together, with both clocks running. An access may follow in the first
cycle after the release. On the event links it is refused by ``evt_ready``
up to edge 517 of the release of ``rst_n`` (section 6.1), pixels are not
counted before the third
line start after the clear, and ring bytes are taken from the third ring_clk
edge after the release (section 6.2).

7. Pin order
============

The pins of each edge are placed in the order below, one row after another
and each bus in rising bit order. The notch edges are listed from the
notch's inner corner outward, the south edge from west to east and the west
edge from south to north. The pin placement script reads these tables.

7.1 Notch edge facing west
--------------------------

The front view's pins stand on the notch edge facing west, pixels first.

=== =========================
#   Pins
=== =========================
1   front_pix_valid
2   front_pix_sol
3   front_pix_gray[7:0]
4   front_pix_label[3:0]
5   front_pix_same_left
6   front_pix_same_above
7   front_pix_interior
8   front_evt_valid
9   front_evt_close
10  front_evt_a[3:0]
11  front_evt_b[3:0]
12  front_evt_ready
13  front_evt_busy[15:0]
=== =========================

7.2 Notch edge facing south
---------------------------

The rear view's pins stand on the notch edge facing south, in the same order.

=== =========================
#   Pins
=== =========================
1   rear_pix_valid
2   rear_pix_sol
3   rear_pix_gray[7:0]
4   rear_pix_label[3:0]
5   rear_pix_same_left
6   rear_pix_same_above
7   rear_pix_interior
8   rear_evt_valid
9   rear_evt_close
10  rear_evt_a[3:0]
11  rear_evt_b[3:0]
12  rear_evt_ready
13  rear_evt_busy[15:0]
=== =========================

7.3 South edge
--------------

The descriptor link stands on the south edge.

=== =========================
#   Pins
=== =========================
1   desc_ready
2   desc_valid
3   desc_last
4   desc_data[63:0]
=== =========================

7.4 West edge
-------------

The ring, clock, reset and scan pins stand on the west edge.

=== =========================
#   Pins
=== =========================
1   ring_in_valid
2   ring_in_data[7:0]
3   ring_out_valid
4   ring_out_data[7:0]
5   ring_rst_n
6   ring_clk
7   clk
8   rst_n
9   test_mode
10  scan_en
11  scan_in[7:0]
12  scan_out[7:0]
=== =========================
