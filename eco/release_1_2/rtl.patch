# ============================================================================
# rtl.patch : release 1.2 change to the statistics unit and register file
# ============================================================================
# Made by diff -u from edited copies of the release 1.1 files, and applied to
# a copy of rtl/ by make eco-rtl (patch -p2 inside that copy).

--- a/rtl/fsp_apb_regs.v
+++ b/rtl/fsp_apb_regs.v
@@ -31,7 +31,7 @@
     input  wire [31:0] last_word
 );
 
-    localparam [31:0] DESIGN_ID = 32'h4653_5001;
+    localparam [31:0] DESIGN_ID = 32'h4653_5002;
 
     localparam [9:0] REG_ID         = 10'd0;
     localparam [9:0] REG_CTRL       = 10'd1;
--- a/rtl/fsp_statistics.v
+++ b/rtl/fsp_statistics.v
@@ -143,6 +143,10 @@
     wire        fits      = shifted >= {1'b0, percentile};
     wire        surge_now = full && ({1'b0, percentile, 3'd0} > limit);
 
+    // Surge weight bounded below at one quarter
+    wire        below_bound      = quotient < 16'h2000;
+    wire [15:0] bounded_quotient = below_bound ? 16'h2000 : quotient;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state   <= IDLE;
@@ -238,7 +242,7 @@
             mean      <= 8'd0;
         end else if (state == FINISH) begin
             done_slot <= slot;
-            weight    <= frame_surge ? quotient : 16'h8000;
+            weight    <= frame_surge ? bounded_quotient : 16'h8000;
             surge     <= frame_surge;
             p95       <= percentile;
             mean      <= full ? sum[10:3] : 8'd0;
