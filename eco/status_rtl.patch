--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -201,27 +201,35 @@
   logic ack_seen;
   logic output_held_seen;
 
+  // The synchronizers of the core's levels are kept out of hresetn. The
+  // core's state does not change at hresetn alone, so STATUS shows it,
+  // lagged, from the first transfer after hresetn rises, and never the
+  // synchronizers' reset value. hclk runs while hresetn is low, so both
+  // stages hold the core's levels well before the release.
   sync_cell u_core_reset_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (1'b1),
     .d     (core_rst_n),
     .q     (core_running_seen)
   );
 
   sync_cell u_busy_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (1'b1),
     .d     (core_busy),
     .q     (busy_seen)
   );
 
   sync_cell u_weights_valid_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (1'b1),
     .d     (core_weights_valid),
     .q     (weights_valid_seen)
   );
 
+  // The held flag's synchronizer keeps hresetn: OUTPUT_HELD is a sticky
+  // register that hresetn clears, and its reads after hresetn are 0, 0 and
+  // then 1 while the core's flag is 1.
   sync_cell u_output_held_sync (
     .clk   (hclk),
     .rst_n (hresetn),
