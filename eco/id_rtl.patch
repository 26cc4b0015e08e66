--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -2,10 +2,11 @@
 // state, a write lands at the end of its data phase, and read data is
 // registered at the end of the address phase from the registers' next values,
 // so a read right after a write sees the new value. A transfer to an unmapped
-// word, or a write that is not an aligned word, gets the two-cycle ERROR
-// response and sets the sticky BUS_ERROR flag. A commit of a legal frame copies
-// the live registers into the holding set and offers it to config_sync with
-// a request that stays high until the synchronized acknowledge comes back.
+// word, a write that is not an aligned word, or any write to the read-only ID
+// word, gets the two-cycle ERROR response and sets the sticky BUS_ERROR flag.
+// A commit of a legal frame copies the live registers into the holding set
+// and offers it to config_sync with a request that stays high until the
+// synchronized acknowledge comes back.
 module ahb_regs (
   input  logic             hclk,
   input  logic             hresetn,
@@ -40,6 +41,7 @@
 
   localparam logic [9:0] INDEX_CTRL        = 10'd0;
   localparam logic [9:0] INDEX_STATUS      = 10'd1;
+  localparam logic [9:0] INDEX_ID          = 10'd2;
   localparam logic [9:0] INDEX_FRAME_COUNT = 10'd3;
   localparam logic [9:0] INDEX_OUT_SIZE    = 10'd4;
   localparam logic [9:0] INDEX_SRC_SIZE    = 10'd5;
@@ -48,6 +50,9 @@
   localparam logic [9:0] INDEX_H0          = 10'd8;
   localparam logic [9:0] INDEX_BORDER      = 10'd17;
   localparam logic [9:0] INDEX_FILTER      = 10'd18;
+  // ID: part number 0x4642, base-layer revision 0x13 (the base layers of
+  // release 1.3), metal revision 0x01 (release 1.4)
+  localparam logic [31:0] ID_VALUE         = 32'h4642_1301;
 
   localparam logic [8:0][31:0] HOMOGRAPHY_RESET = {
     32'h4000_0000, 32'h0000_0000, 32'h0000_0000,
@@ -67,8 +72,8 @@
   logic write_legal;
   logic error_request;
 
-  assign mapped = haddr[11:2] <= INDEX_FILTER && haddr[11:2] != 10'd2;
-  assign write_legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
+  assign mapped = haddr[11:2] <= INDEX_FILTER;
+  assign write_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[11:2] != INDEX_ID;
   assign error_request = transfer && (!mapped || (hwrite && !write_legal));
 
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -317,6 +322,7 @@
     read_value = '0;
     case (read_index)
       INDEX_STATUS:      read_value = status_next;
+      INDEX_ID:          read_value = ID_VALUE;
       INDEX_FRAME_COUNT: read_value = {16'd0, frame_count_next};
       INDEX_OUT_SIZE:    read_value = {5'd0, out_height_next, 5'd0, out_width_next};
       INDEX_SRC_SIZE:    read_value = {5'd0, src_height_next, 5'd0, src_width_next};
