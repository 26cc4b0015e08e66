--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -53,8 +53,8 @@
   localparam logic [9:0] INDEX_BORDER      = 10'd17;
   localparam logic [9:0] INDEX_FILTER      = 10'd18;
   // ID: part number 0x4642, base-layer revision 0x20 (the base layers of
-  // release 2.0), metal revision 0x01 (release 2.1)
-  localparam logic [31:0] ID_VALUE         = 32'h4642_2001;
+  // release 2.0), metal revision 0x02 (release 2.2)
+  localparam logic [31:0] ID_VALUE         = 32'h4642_2002;
 
   localparam logic [8:0][31:0] HOMOGRAPHY_RESET = {
     32'h4000_0000, 32'h0000_0000, 32'h0000_0000,
