--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -1,7 +1,9 @@
-// AHB-Lite register file on hclk. Every transfer takes no wait state, a
-// write lands at the end of its data phase, and read data is registered at
-// the end of the address phase from the registers' next values, so a read
-// right after a write sees the new value. A commit of a legal frame copies
+// AHB-Lite register file on hclk. A transfer to a mapped word takes no wait
+// state, a write lands at the end of its data phase, and read data is
+// registered at the end of the address phase from the registers' next values,
+// so a read right after a write sees the new value. A transfer to an unmapped
+// word, or a write that is not an aligned word, gets the two-cycle ERROR
+// response and sets the sticky BUS_ERROR flag. A commit of a legal frame copies
 // the live registers into the holding set and offers it to config_sync with
 // a request that stays high until the synchronized acknowledge comes back.
 module ahb_regs (
@@ -60,6 +62,15 @@
 
   assign transfer = hsel && hready && htrans[1];
 
+  // Transfers answered with ERROR
+  logic mapped;
+  logic write_legal;
+  logic error_request;
+
+  assign mapped = haddr[11:2] <= INDEX_FILTER && haddr[11:2] != 10'd2;
+  assign write_legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
+  assign error_request = transfer && (!mapped || (hwrite && !write_legal));
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       write_pending <= 1'b0;
@@ -224,6 +235,8 @@
   logic size_error_next;
   logic commit_lost;
   logic commit_lost_next;
+  logic bus_error;
+  logic bus_error_next;
 
   assign size_legal = out_width[3:0] == 4'd0 && out_width >= 11'd16 && out_width <= 11'd1280
                    && out_height[3:0] == 4'd0 && out_height >= 11'd16 && out_height <= 11'd1024
@@ -238,6 +251,7 @@
                         || (commit && !handshake_open && !size_legal);
   assign commit_lost_next = (commit_lost && !(write_status && hwdata[4]))
                          || (commit && handshake_open);
+  assign bus_error_next = error_request || (bus_error && !(write_status && hwdata[6]));
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -245,11 +259,13 @@
       config_request <= 1'b0;
       size_error <= 1'b0;
       commit_lost <= 1'b0;
+      bus_error <= 1'b0;
     end else begin
       copy_pending <= copy_pending_next;
       config_request <= copy_pending && !ack_seen;
       size_error <= size_error_next;
       commit_lost <= commit_lost_next;
+      bus_error <= bus_error_next;
     end
   end
 
@@ -288,7 +304,8 @@
   assign read_index = haddr[11:2];
   assign read_homography = read_index - INDEX_H0;
 
-  assign status_next = {26'd0,
+  assign status_next = {25'd0,
+                        bus_error_next,
                         weights_valid_seen,
                         commit_lost_next,
                         size_error_next,
@@ -315,7 +332,11 @@
     endcase
   end
 
-  // Every output of the block leaves a flop, the constant ones included.
+  // Every output of the block leaves a flop. An unmapped word reads as zero
+  // through the default of the read case, so an erroneous read returns 0.
+  // The response runs from (1, 0) through (0, 1) to (1, 1) in (hreadyout,
+  // hresp), and the address phase of its first cycle is not taken, since
+  // hready is low then.
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       hrdata <= '0;
@@ -323,8 +344,8 @@
       hresp <= 1'b0;
     end else begin
       hrdata <= (transfer && !hwrite) ? read_value : 32'd0;
-      hreadyout <= 1'b1;
-      hresp <= 1'b0;
+      hreadyout <= !error_request;
+      hresp <= error_request || !hreadyout;
     end
   end
 
