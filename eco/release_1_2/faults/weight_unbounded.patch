deliberate test bug: the surge weight takes the quotient without its bound
Planted in the release 1.2 RTL patch, which make eco-rtl applies to its copy of rtl/.

--- a/eco/release_1_2/rtl.patch
+++ b/eco/release_1_2/rtl.patch
@@ -33,7 +33,7 @@
          end else if (state == FINISH) begin
              done_slot <= slot;
 -            weight    <= frame_surge ? quotient : 16'h8000;
-+            weight    <= frame_surge ? bounded_quotient : 16'h8000;
++            weight    <= frame_surge ? quotient : 16'h8000;
              surge     <= frame_surge;
              p95       <= percentile;
              mean      <= full ? sum[10:3] : 8'd0;
