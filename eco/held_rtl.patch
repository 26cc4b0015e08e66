--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -6,7 +6,8 @@
 // word, gets the two-cycle ERROR response and sets the sticky BUS_ERROR flag.
 // A commit of a legal frame copies the live registers into the holding set
 // and offers it to config_sync with a request that stays high until the
-// synchronized acknowledge comes back.
+// synchronized acknowledge comes back. OUTPUT_HELD keeps the core's held
+// flag, seen through a synchronizer, until software clears it.
 module ahb_regs (
   input  logic             hclk,
   input  logic             hresetn,
@@ -36,7 +37,8 @@
   input  logic             config_ack,
   input  logic             core_rst_n,
   input  logic             core_busy,
-  input  logic             core_weights_valid
+  input  logic             core_weights_valid,
+  input  logic             core_output_held
 );
 
   localparam logic [9:0] INDEX_CTRL        = 10'd0;
@@ -51,8 +53,8 @@
   localparam logic [9:0] INDEX_BORDER      = 10'd17;
   localparam logic [9:0] INDEX_FILTER      = 10'd18;
   // ID: part number 0x4642, base-layer revision 0x20 (the base layers of
-  // release 2.0), metal revision 0x00
-  localparam logic [31:0] ID_VALUE         = 32'h4642_2000;
+  // release 2.0), metal revision 0x01 (release 2.1)
+  localparam logic [31:0] ID_VALUE         = 32'h4642_2001;
 
   localparam logic [8:0][31:0] HOMOGRAPHY_RESET = {
     32'h4000_0000, 32'h0000_0000, 32'h0000_0000,
@@ -197,6 +199,7 @@
   logic busy_seen;
   logic weights_valid_seen;
   logic ack_seen;
+  logic output_held_seen;
 
   sync_cell u_core_reset_sync (
     .clk   (hclk),
@@ -219,6 +222,13 @@
     .q     (weights_valid_seen)
   );
 
+  sync_cell u_output_held_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (core_output_held),
+    .q     (output_held_seen)
+  );
+
   // The acknowledge synchronizer is kept out of hresetn. An acknowledge
   // raised before the reset must still be seen falling, or a commit right
   // after the reset could change the holding set while the core acknowledges.
@@ -242,6 +252,8 @@
   logic commit_lost_next;
   logic bus_error;
   logic bus_error_next;
+  logic output_held;
+  logic output_held_next;
 
   assign size_legal = out_width[3:0] == 4'd0 && out_width >= 11'd16 && out_width <= 11'd1280
                    && out_height[3:0] == 4'd0 && out_height >= 11'd16 && out_height <= 11'd1024
@@ -257,6 +269,7 @@
   assign commit_lost_next = (commit_lost && !(write_status && hwdata[4]))
                          || (commit && handshake_open);
   assign bus_error_next = error_request || (bus_error && !(write_status && hwdata[6]));
+  assign output_held_next = output_held_seen || (output_held && !(write_status && hwdata[7]));
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -265,12 +278,14 @@
       size_error <= 1'b0;
       commit_lost <= 1'b0;
       bus_error <= 1'b0;
+      output_held <= 1'b0;
     end else begin
       copy_pending <= copy_pending_next;
       config_request <= copy_pending && !ack_seen;
       size_error <= size_error_next;
       commit_lost <= commit_lost_next;
       bus_error <= bus_error_next;
+      output_held <= output_held_next;
     end
   end
 
@@ -309,7 +324,8 @@
   assign read_index = haddr[11:2];
   assign read_homography = read_index - INDEX_H0;
 
-  assign status_next = {25'd0,
+  assign status_next = {24'd0,
+                        output_held_next,
                         bus_error_next,
                         weights_valid_seen,
                         commit_lost_next,
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -3,7 +3,8 @@
 // loaded into the shadow registers in one edge and acknowledged. The
 // acknowledge falls once the request is seen low. A set's FRAME_COUNT frames
 // are then started back to back, each after the previous frame's last output
-// pixel and last weight write.
+// pixel and last weight write. The held flag records that the sink held a
+// fused pixel, and falls when the next set is taken.
 module config_sync (
   input  logic             clk,
   input  logic             rst_n,
@@ -24,6 +25,8 @@
   output logic             busy,
   input  logic             frame_out_done,
   input  logic             frame_weights_done,
+  input  logic             out_valid,
+  input  logic             out_ready,
   output logic             frame_start,
   output logic [6:0]       cfg_width_blocks,
   output logic [6:0]       cfg_height_blocks,
@@ -43,7 +46,8 @@
   output logic [13:0]      cfg_border,
   output logic [4:0]       cfg_damp,
   output logic [7:0]       cfg_eps,
-  output logic             weights_valid
+  output logic             weights_valid,
+  output logic             output_held
 );
 
   // Request synchronizer
@@ -97,6 +101,7 @@
       busy <= 1'b0;
       config_ack <= 1'b0;
       weights_valid <= 1'b0;
+      output_held <= 1'b0;
     end else begin
       frame_running <= running_next;
       out_seen <= !start && (out_seen || frame_out_done);
@@ -114,6 +119,11 @@
       end else if (complete) begin
         weights_valid <= 1'b1;
       end
+      if (take) begin
+        output_held <= 1'b0;
+      end else if (out_valid && !out_ready) begin
+        output_held <= 1'b1;
+      end
     end
   end
 
@@ -179,4 +189,9 @@
   assert property (@(posedge clk) disable iff (!rst_n) !frame_out_done || (frame_running && !out_seen));
   assert property (@(posedge clk) disable iff (!rst_n) !frame_weights_done || (frame_running && !weights_seen));
 
+  // A set is taken only between frames, so never with a pixel waiting, and
+  // the held flag stays up at least three cycles, longer than an hclk period
+  assert property (@(posedge clk) disable iff (!rst_n) !(take && out_valid));
+  assert property (@(posedge clk) disable iff (!rst_n) !$fell(output_held) || ($past(output_held, 2) && $past(output_held, 3)));
+
 endmodule
--- a/rtl/fusion_blender.sv
+++ b/rtl/fusion_blender.sv
@@ -71,6 +71,7 @@
   logic             config_ack;
   logic             core_busy;
   logic             weights_valid;
+  logic             output_held;
 
   ahb_regs u_ahb_regs (
     .hclk                  (hclk),
@@ -101,7 +102,8 @@
     .config_ack            (config_ack),
     .core_rst_n            (core_rst_n),
     .core_busy             (core_busy),
-    .core_weights_valid    (weights_valid)
+    .core_weights_valid    (weights_valid),
+    .core_output_held      (output_held)
   );
 
   // Core configuration
@@ -147,6 +149,8 @@
     .busy                  (core_busy),
     .frame_out_done        (frame_out_done),
     .frame_weights_done    (frame_weights_done),
+    .out_valid             (out_valid),
+    .out_ready             (out_ready),
     .frame_start           (frame_start),
     .cfg_width_blocks      (cfg_width_blocks),
     .cfg_height_blocks     (cfg_height_blocks),
@@ -166,7 +170,8 @@
     .cfg_border            (cfg_border),
     .cfg_damp              (cfg_damp),
     .cfg_eps               (cfg_eps),
-    .weights_valid         (weights_valid)
+    .weights_valid         (weights_valid),
+    .output_held           (output_held)
   );
 
   // Warp front
