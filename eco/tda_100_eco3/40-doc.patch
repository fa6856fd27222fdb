Interface of the third ECO revision: the SATURATED register and VERSION 0x0101

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -425,7 +425,9 @@
                                              Read: bit 0 is 1 when the snapshot is complete,
                                              and a clk domain reset clears it.
                                              Bits [15:1] read 0
-0x03      VERSION         RO     0x0100      Design revision
+0x03      VERSION         RO     0x0101      Design revision
+0x04      SATURATED       RO     0x0000      Bit 0 front, bit 1 rear: a counted descriptor had
+                                             a saturated bin (section 5.4)
 0x10      FRONT_BUSY_PIX  RO     0           Front busy-label pixels
 0x11      FRONT_DISCARD   RO     0           Front discarded events
 0x12      FRONT_SMALL     RO     0           Front closes below MIN_COUNT
@@ -463,6 +465,49 @@
 both line buffers hold lines of the new period. Labels that were open when
 the view was disabled are therefore empty when it restarts.
 
+5.4 Saturated bins
+------------------
+
+SATURATED reads like the status counters. Its bit 0 is the front view's
+flag and bit 1 the rear view's, and bits [15:2] read 0. A view's flag is
+set at the clk edge at which the view's descriptor counter (FRONT_DESC or
+REAR_DESC) counts a descriptor whose header has bit 24 or bit 25 set. The
+flags are sticky, and a snapshot copies them at the edge at which it
+copies the counters and clears them there. A descriptor that is counted
+at the snapshot's edge counts in the new period, and so does its flag.
+The register reads the copies while SNAPSHOT bit 0 is 1, and 0 while it
+is 0.
+
+A snapshot's copy of a flag is therefore 1 exactly when one of the
+descriptors that its copy of FRONT_DESC or REAR_DESC counts had header
+bit 24 or 25 set. Per view, descriptors are counted in the order in which
+they are sent. A close below MIN_COUNT sends no descriptor and sets no
+flag, whatever its bins hold, and a snapshot taken after a period without
+such a descriptor reads 0 even if an earlier period set the flag.
+
+The flags and their copies are in the clk domain, where the view's clock
+gate does not reach them. The table below gives their state at a reset
+and at a view's disable.
+
+================================ ============================================
+Event                            Flags and copies
+================================ ============================================
+``rst_n``                        Flags are cleared and copies kept.
+                                 SATURATED reads 0 until a snapshot
+                                 completes after the release, as the
+                                 counters do (section 6.1).
+``ring_rst_n`` alone             Flags and copies are kept, and the flags go
+                                 on being set. SNAPSHOT bit 0 is 0 after the
+                                 reset, so SATURATED reads 0 until the next
+                                 snapshot completes. That snapshot copies the
+                                 flags set since the last snapshot before
+                                 the reset.
+A view's disable                 Descriptors of events already held are
+                                 sent and counted, and set the view's flag.
+                                 The flag is kept while the view is off and
+                                 is copied and cleared by the next snapshot.
+================================ ============================================
+
 6. Resets
 =========
 
@@ -478,9 +523,9 @@
 counters are cleared, and the descriptor sequence number restarts at 0.
 
 SNAPSHOT bit 0 reads 0 from four ring_clk cycles after ``rst_n`` falls until
-a snapshot completes after the release. A counter read whose byte 2 arrives
-within those four cycles returns the last copy taken before the reset or 0,
-and a later one returns 0 until then.
+a snapshot completes after the release. A counter or SATURATED read whose
+byte 2 arrives within those four cycles returns the last copy taken before
+the reset or 0, and a later one returns 0 until then.
 
 The first rising edge of ``clk`` that samples ``rst_n`` high is edge 1 of the
 release. ``evt_ready`` of both views is low at edges 1 to 517 and high at
