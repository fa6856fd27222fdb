Specification of the event link with ready at six held events

diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -67,13 +67,13 @@
 evt_close             in    1 for a close of label ``evt_a``, 0 for a merge
 evt_a[3:0]            in    Merge: the label that stays (A). Close: the closed label
 evt_b[3:0]            in    Merge: the label that joins A and is freed (B). Close: unused
-evt_ready             out   The view can take an event in this cycle (registered)
+evt_ready             out   Room for events in this cycle and the next two (registered)
 evt_busy[15:0]        out   Bit L is high while label L may not be used (registered)
 ===================== ===== ============================================================
 
-An event is transferred in each cycle in which ``evt_valid`` and
-``evt_ready`` are both high. In the second ECO revision the rule of
-section 3.3 applies instead.
+An event is transferred in each cycle in which ``evt_valid`` is high and
+the view has room for it (section 3.3). ``evt_ready`` falls two events before
+the room runs out.
 
 1.4 Descriptor link
 -------------------
@@ -235,22 +235,21 @@
 
 Each view holds up to eight accepted events that have not started, in
 addition to the one being executed. ``evt_ready`` is high when fewer than
-eight are held, counting an event transferred in the same cycle. It is low
-during a clk domain reset, while the view's banks are being cleared, and in
-the first cycle after a clear ends, since it is registered from the cycle
-before; an event offered in that cycle is not transferred.
-While the view is off ``evt_ready`` is high however many events are held,
-since every event is then discarded. An event transferred in the first
-cycle of a bank clear that follows an enable is still discarded and counted
-as taken while off. The segmenter must sample ``evt_ready`` in the cycle of
-the transfer, since
-the base revision has no room beyond eight events. In the second ECO
-revision ``evt_ready`` falls when six events are held, counting an event
-transferred in the same cycle, and an event is transferred in each cycle in
-which ``evt_valid`` is high and fewer than eight events are held or the view
-is off, whatever ``evt_ready``. A segmenter that stops offering within two
-cycles after ``evt_ready`` falls thus has every event taken (the
-integration notes).
+six are held, counting an event transferred in the same cycle. An event is
+transferred in each cycle in which ``evt_valid`` is high and fewer than
+eight events are held or the view is off, whatever ``evt_ready``. A
+segmenter that stops offering within two cycles after ``evt_ready`` falls
+therefore has every event taken (the integration notes).
+
+During a clk domain reset, while the view's banks are being cleared, and in
+the first cycle after a clear ends, ``evt_ready`` is low and no event is
+transferred; in that first cycle both are still formed from the clear. The room for two further
+events ends together with ``evt_ready`` there, so an event offered in the
+two cycles after a reset or a clear begins is not transferred. While the
+view is off ``evt_ready`` is high however many events are held, since every
+event is then discarded. An event transferred in the first cycle of a bank
+clear that follows an enable is still discarded and counted as taken while
+off.
 
 3.4 Colliding requests
 ----------------------
@@ -264,7 +263,8 @@
                                                     at any distance between them.
 Pixel of a label that a merge is adding into (A)    Counted, on top of the merged counts
 Events that name busy labels                        Section 3.2
-Event offered while eight are held                  Not transferred (``evt_ready`` low) unless the view is off
+Event offered while six or seven are held           Transferred, although ``evt_ready`` is low
+Event offered while eight are held                  Not transferred unless the view is off
 Closes of both views wanting the descriptor unit    Taken one at a time. The order between the views is free,
                                                     and neither waits for more than one descriptor of the other
 View disabled during a close                        The close and every held event of the view finish,
