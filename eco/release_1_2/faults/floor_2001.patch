deliberate test bug: a quotient under the bound is raised to 0x2001
Planted in the release 1.2 RTL patch, which make eco-rtl applies to its copy of rtl/.

--- a/eco/release_1_2/rtl.patch
+++ b/eco/release_1_2/rtl.patch
@@ -23,7 +23,7 @@
  
 +    // Surge weight bounded below at one quarter
 +    wire        below_bound      = quotient < 16'h2000;
-+    wire [15:0] bounded_quotient = below_bound ? 16'h2000 : quotient;
++    wire [15:0] bounded_quotient = below_bound ? 16'h2001 : quotient;
 +
      always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
