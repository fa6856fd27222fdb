Specification of the rounded LBP fraction

diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -326,8 +326,11 @@
 22 bits). The header's C0 and C90 are C limited to 1,048,575. The features
 use the unlimited C.
 
-The LBP fraction of a bin b is exactly floor(256 b / N), limited to 255,
-and 0 when N is 0.
+The LBP fraction of a bin b is the integer nearest to 256 b / N, limited to
+255, and 0 when N is 0. A tie is rounded up, so the fraction is exactly
+floor((512 b + N) / 2N), limited to 255. Ties occur only when N is a multiple
+of 512 (N = 1,024 and b = 2 give 1). With N = 1 the fraction is 0 for b = 0
+and 255 for any other b.
 
 The features use the scaled quotient Q(x, D, k), an estimate of
 x 2^k / D defined bit for bit as follows, with every step in unsigned
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -249,12 +249,14 @@
 (How SRT Division Uses Lookup Tables in Binary, section Quotient Selection via
 Lookup Tables), and takes 14 cycles. The three banks of the view are then read
 and cleared in one pass. The LBP bins pass through the normalizing multiplier,
-which holds a reciprocal of at least 25 significant bits and corrects its
-quotient by one step, so that each fraction is exactly floor(256 b / N),
-limited to 255. The pair bins go to the lanes, which accumulate the sums of
-the interface specification, section 4.2. After the pass the divider forms the
-reciprocals of the two pair counts, and the descriptor unit forms the features
-and the eleven beats.
+which holds a reciprocal of at least 25 significant bits. Its first quotient
+q0 is floor(256 b / N) or one below, so the remainder r0 = 256 b - q0 N lies
+below 2N. The output stage adds one to q0 for each of N and 3N that 2 r0
+reaches and limits the sum to 255, so that each fraction is the nearest
+integer to 256 b / N with a tie rounded up. The pair bins go to the lanes,
+which accumulate the sums of the interface specification, section 4.2. After
+the pass the divider forms the reciprocals of the two pair counts, and the
+descriptor unit forms the features and the eleven beats.
 
 A close whose N is below the ring's minimum count clears the label without a
 descriptor, and N = 0 starts no division. Closes of both views are taken one
