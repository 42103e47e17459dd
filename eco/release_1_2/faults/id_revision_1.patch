deliberate test bug: ID keeps the revision byte of release 1.1
Planted in the release 1.2 RTL patch, which make eco-rtl applies to its copy of rtl/.

--- a/eco/release_1_2/rtl.patch
+++ b/eco/release_1_2/rtl.patch
@@ -11,7 +11,7 @@
  );
  
 -    localparam [31:0] DESIGN_ID = 32'h4653_5001;
-+    localparam [31:0] DESIGN_ID = 32'h4653_5002;
++    localparam [31:0] DESIGN_ID = 32'h4653_5001;
  
      localparam [9:0] REG_ID         = 10'd0;
      localparam [9:0] REG_CTRL       = 10'd1;
