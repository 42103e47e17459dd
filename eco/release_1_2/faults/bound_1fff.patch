deliberate test bug: the bound moved down by one, to 0x1FFF, in its comparison and value
Planted in the release 1.2 RTL patch, which make eco-rtl applies to its copy of rtl/.

--- a/eco/release_1_2/rtl.patch
+++ b/eco/release_1_2/rtl.patch
@@ -22,8 +22,8 @@
      wire        surge_now = full && ({1'b0, percentile, 3'd0} > limit);
  
 +    // Surge weight bounded below at one quarter
-+    wire        below_bound      = quotient < 16'h2000;
-+    wire [15:0] bounded_quotient = below_bound ? 16'h2000 : quotient;
++    wire        below_bound      = quotient < 16'h1FFF;
++    wire [15:0] bounded_quotient = below_bound ? 16'h1FFF : quotient;
 +
      always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
