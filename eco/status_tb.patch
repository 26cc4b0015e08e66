--- a/tb/Makefile.inc
+++ b/tb/Makefile.inc
@@ -84,7 +84,7 @@
   error_dropped:+test=bus_errors:OKAY_response,_expected_ERROR \
   bus_error_flag:+test=bus_errors:expected_0x00000040 \
   held_flag:+test=output_held:gave_0x00000020,_expected_0x000000a0 \
-  id_word:+test=bus_errors,+part=id:OKAY_with_0x46422000,_expected_OKAY_with_0x46422001 \
+  id_word:+test=bus_errors,+part=id:OKAY_with_0x46422001,_expected_OKAY_with_0x46422002 \
   pixel:+test=frame256:frame_0_pixel_1000: \
   stuck_output:+test=frame256:no_output_for \
   five_bursts:+test=frame256:bursts_outstanding \
--- a/tb/fault_injection_tb.sv
+++ b/tb/fault_injection_tb.sv
@@ -88,7 +88,7 @@
                          end
       "bus_error_flag":  hrdata = block_hrdata & ~32'h40;
       "held_flag":       hrdata = block_hrdata & ~32'h80;
-      "id_word":         if (block_hrdata == 32'h4642_2001) hrdata = 32'h4642_2000;
+      "id_word":         if (block_hrdata == 32'h4642_2002) hrdata = 32'h4642_2001;
       "pixel":           if (outputs == 1000) out_data = block_out_data ^ 16'h1;
       "stuck_output":    if (outputs >= 5000) out_valid = 1'b0;
       "five_bursts":     if (forged_request) begin
--- a/tb/fusion_blender_harness.sv
+++ b/tb/fusion_blender_harness.sv
@@ -827,6 +827,68 @@
 
     // Width change between frames
     run_case("small_ab");
+
+    // hresetn alone in the second of three frames, STATUS read at once
+    status_after_fabric_reset();
+  endtask
+
+  // Set A of commit_ab runs three frames, and hresetn alone falls in the
+  // second. The core does not see hresetn, so every STATUS read from the
+  // first cycle after the release shows it running. No pixel is held, so
+  // OUTPUT_HELD stays 0 and the whole word is compared.
+  localparam int unsigned STATUS_READS = 4;
+
+  task automatic status_after_fabric_reset();
+    string what = "hresetn alone in frame 1 of 3";
+    logic [31:0] running = 32'h1 << STATUS_BUSY | 32'h1 << STATUS_WEIGHTS_VALID;
+    longint unsigned held_start;
+    realtime released;
+    int unsigned edges;
+    transfer_t list[$];
+
+    both_resets();
+    load_case("commit_ab");
+    check_commit_case();
+    held_start = u_monitor.out_held_cycles;
+    u_source.start(first_sv[0], 3 * frame_sv[0]);
+    u_sink.arm({what, ", frames 0 and 1"}, first_out[0], 2 * frame_out[0], frame_out[0]);
+    add_phase_writes(0, list);
+    list.push_back(write_op(REG_FRAME_COUNT, 32'd3));
+    list.push_back(write_op(REG_CTRL, 32'h1));
+    u_ahb.run(list);
+    wait_received(frame_out[0] + frame_out[0] / 4, what);
+    expect_status(running, 32'hFFFF_FFFF, {what, ", STATUS before hresetn"});
+
+    // The first read's address phase ends on the first hclk edge after the
+    // release. With no wait state the run ends one edge after the last.
+    u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
+    released = $realtime;
+    list.delete();
+    repeat (STATUS_READS) list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list, 1'b1);
+    edges = $rtoi(($realtime - released) / hclk_period + 0.5);
+    if (rst_n !== 1'b1) fail($sformatf("%s: rst_n is %b", what, rst_n));
+    if (edges != STATUS_READS + 1)
+      fail($sformatf("%s: %0d STATUS reads took %0d hclk edges after the release, expected %0d", what,
+                     STATUS_READS, edges, STATUS_READS + 1));
+    foreach (list[i])
+      if (list[i].response != RESPONSE_OKAY)
+        fail($sformatf("STATUS read %0d after %s: %s, expected OKAY", i + 1, what, list[i].response.name()));
+      else if (list[i].data !== running)
+        fail($sformatf("STATUS read %0d after %s: gave 0x%08h, expected 0x%08h", i + 1, what, list[i].data, running));
+    $display("%s: hresetn released at %t, STATUS reads on edges 1 to %0d after it gave 0x%08h 0x%08h 0x%08h 0x%08h",
+             what, released, STATUS_READS, list[0].data, list[1].data, list[2].data, list[3].data);
+
+    // The frames run to their end as if nothing had happened
+    wait_output({what, ", frames 0 and 1"});
+    u_sink.arm({what, ", frame 2"}, first_out[0], frame_out[0], frame_out[0], 2);
+    wait_output({what, ", frame 2"});
+    wait_idle(what);
+    expect_status(32'h1 << STATUS_WEIGHTS_VALID, 32'hFFFF_FFFF, {what, ", STATUS after the last frame"});
+    if (u_source.remaining() != 0)
+      fail($sformatf("%s: %0d SV pixels never taken", what, u_source.remaining()));
+    if (u_monitor.out_held_cycles != held_start)
+      fail($sformatf("%s: %0d cycles with a pixel held", what, u_monitor.out_held_cycles - held_start));
   endtask
 
   // Test: resets and a write across the register copy of set B over set A
@@ -1041,10 +1103,8 @@
   endtask
 
   // The whole STATUS word; the core idles out of reset, so only the slave's
-  // own flags can be set. CORE_RESET shows right after hresetn, until its
-  // synchronizer has passed the core's state again.
-  localparam logic [31:0] AFTER_FABRIC_RESET = ~(32'h1 << STATUS_CORE_RESET);
-
+  // own flags can be set. hresetn alone leaves CORE_RESET at 0 from the
+  // first read after the release.
   task automatic expect_bus_status(logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
     u_ahb.expect_read(REG_STATUS, expected, what, mask);
   endtask
@@ -1391,7 +1451,7 @@
     repeat (6) @(posedge hclk);
     expect_bus_status(flag, "BUS_ERROR after rst_n");
     u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
-    expect_bus_status(32'h0, "BUS_ERROR after hresetn", AFTER_FABRIC_RESET);
+    expect_bus_status(32'h0, "BUS_ERROR after hresetn");
   endtask
 
   // hresetn in the address phase and in each cycle of the ERROR, then a
@@ -1416,8 +1476,7 @@
         list.push_back(read_op(REG_STATUS));
         u_ahb.run(list, 1'b1);
         expect_responses(list, what);
-        if ((list[write].data & AFTER_FABRIC_RESET) !== (write ? 32'h1 << STATUS_BUS_ERROR : 32'h0)
-            || (list[write + 2].data & AFTER_FABRIC_RESET) !== 32'h0)
+        if (list[write].data !== (write ? 32'h1 << STATUS_BUS_ERROR : 32'h0) || list[write + 2].data !== 32'h0)
           fail($sformatf("%s: STATUS 0x%08h after the release, 0x%08h after W1C", what, list[write].data,
                          list[write + 2].data));
       end
@@ -1530,7 +1589,7 @@
       expect_responses(list, what);
       if ((!write && list[0].data !== ID_VALUE) || list[1].data !== ID_VALUE)
         fail($sformatf("%s: ID 0x%08h, then 0x%08h", what, list[0].data, list[1].data));
-      if ((list[2].data & AFTER_FABRIC_RESET) !== (write ? flag : 32'h0))
+      if (list[2].data !== (write ? flag : 32'h0))
         fail($sformatf("%s: STATUS 0x%08h", what, list[2].data));
       if (rst_n !== 1'b1)
         fail($sformatf("%s: rst_n is %b", what, rst_n));
@@ -1602,18 +1661,21 @@
     fail($sformatf("%s: COPY_PENDING still set, STATUS 0x%08h", what, status));
   endtask
 
-  // hresetn alone, then STATUS read in the first three cycles after it
-  task automatic held_fabric_reset(logic [2:0] expected, string what);
+  // hresetn alone, then STATUS read in the first three cycles after it.
+  // The core's levels show from the first read, bit 7 as given.
+  task automatic held_fabric_reset(logic [2:0] expected, logic [31:0] levels, string what);
     transfer_t list[$];
     u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
     repeat (3) list.push_back(read_op(REG_STATUS));
     u_ahb.run(list, 1'b1);
     if (rst_n !== 1'b1) fail($sformatf("%s: rst_n is %b", what, rst_n));
-    foreach (list[i])
-      if (list[i].response != RESPONSE_OKAY || list[i].data[31:8] !== '0
-          || list[i].data[STATUS_OUTPUT_HELD] !== expected[i])
-        fail($sformatf("%s: read %0d after hresetn got %s with STATUS 0x%08h, expected bit 7 %b", what, i + 1,
-                       list[i].response.name(), list[i].data, expected[i]));
+    foreach (list[i]) begin
+      logic [31:0] status;
+      status = levels | 32'(expected[i]) << STATUS_OUTPUT_HELD;
+      if (list[i].response != RESPONSE_OKAY || list[i].data !== status)
+        fail($sformatf("%s: read %0d after hresetn got %s with STATUS 0x%08h, expected 0x%08h", what, i + 1,
+                       list[i].response.name(), list[i].data, status));
+    end
   endtask
 
   // Three frames in a row, one set each, every set committed while the frame
@@ -1722,7 +1784,7 @@
       fail($sformatf("output held, W1C while held is 1: STATUS 0x%08h", list[1].data));
 
     // hresetn alone while held is 1: bit 7 reads 0, 0, then 1
-    held_fabric_reset(3'b100, "output held, hresetn with held 1");
+    held_fabric_reset(3'b100, IDLE_STATUS, "output held, hresetn with held 1");
     repeat (4) @(posedge hclk);
     expect_status(IDLE_STATUS | HELD, 32'hFFFF_FFFF, "output held, after hresetn with held 1");
 
@@ -1738,7 +1800,7 @@
     join
     repeat (6) @(posedge hclk);
     expect_status(HELD, 32'hFFFF_FFFF, "output held, after rst_n");
-    held_fabric_reset(3'b000, "output held, hresetn with held 0");
+    held_fabric_reset(3'b000, '0, "output held, hresetn with held 0");
     repeat (8) @(posedge hclk);
     expect_status('0, 32'hFFFF_FFFF, "output held, after hresetn with held 0");
 
--- a/tb/fusion_blender_tb_pkg.sv
+++ b/tb/fusion_blender_tb_pkg.sv
@@ -26,8 +26,8 @@
   localparam int STATUS_BUS_ERROR     = 6;
   localparam int STATUS_OUTPUT_HELD   = 7;
 
-  // ID: part 0x4642, base layers of release 2.0, metal revision 1
-  localparam logic [31:0] ID_VALUE = 32'h4642_2001;
+  // ID: part 0x4642, base layers of release 2.0, metal revision 2
+  localparam logic [31:0] ID_VALUE = 32'h4642_2002;
 
   // Live registers: offset, reset value, implemented bits
   typedef struct packed {
