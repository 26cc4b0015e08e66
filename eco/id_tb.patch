--- a/tb/Makefile.inc
+++ b/tb/Makefile.inc
@@ -83,6 +83,7 @@
   hrdata:+test=registers:read_0x \
   error_dropped:+test=bus_errors:OKAY_response,_expected_ERROR \
   bus_error_flag:+test=bus_errors:expected_0x00000040 \
+  id_word:+test=bus_errors,+part=id:ID_read_0x008_size_0:_RESPONSE_OKAY_with_0x46421300 \
   pixel:+test=frame256:frame_0_pixel_1000: \
   stuck_output:+test=frame256:no_output_for \
   five_bursts:+test=frame256:bursts_outstanding \
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -73,8 +73,9 @@
     reset_seen = hresetn !== 1'b1;
 
     forever begin
-      // Address phase; IDLE after the list and in place of a cancelled transfer
-      presented = next < list.size() && !replaced;
+      // Address phase; IDLE after the list and in place of a cancelled
+      // transfer, unless the next one is early
+      presented = next < list.size() && (!replaced || list[next].early);
       trailing = next >= list.size() && !replaced;
       if (presented) begin
         hsel   = list[next].select;
--- a/tb/fault_injection_tb.sv
+++ b/tb/fault_injection_tb.sv
@@ -87,6 +87,7 @@
                            hresp = 1'b0;
                          end
       "bus_error_flag":  hrdata = block_hrdata & ~32'h40;
+      "id_word":         if (block_hrdata == 32'h4642_1301) hrdata = 32'h4642_1300;
       "pixel":           if (outputs == 1000) out_data = block_out_data ^ 16'h1;
       "stuck_output":    if (outputs >= 5000) out_valid = 1'b0;
       "five_bursts":     if (forged_request) begin
--- a/tb/fusion_blender_harness.sv
+++ b/tb/fusion_blender_harness.sv
@@ -534,7 +534,7 @@
   // Test: register map, illegal sizes and refused commits
   task automatic test_registers();
     transfer_t list[$];
-    logic [11:0] unmapped [4] = '{12'h008, 12'h04C, 12'h100, 12'hFFC};
+    logic [11:0] unmapped [4] = '{12'h04C, 12'h050, 12'h100, 12'hFFC};
     logic [31:0] illegal [7][2] = '{
       '{32'h0040_0510, 32'h0050_0120},   // W 1296
       '{32'h0410_0100, 32'h0050_0120},   // H 1040
@@ -550,6 +550,7 @@
     expect_registers_default("reset value");
     expect_status('0, 32'hFFFF_FFFF, "STATUS after reset");
     u_ahb.expect_read(REG_CTRL, '0, "CTRL");
+    u_ahb.expect_read(REG_ID, ID_VALUE, "ID after reset");
     foreach (unmapped[i]) u_ahb.expect_read(unmapped[i], '0, "unmapped address");
 
     // Implemented bits
@@ -565,6 +566,7 @@
     for (int i = 0; i < LIVE_REGISTERS; i++)
       list.push_back(write_op(LIVE[i].offset, distinct_value(i)));
     foreach (unmapped[i]) list.push_back(write_op(unmapped[i], 32'hFFFF_FFFF));
+    list.push_back(write_op(REG_ID, 32'hFFFF_FFFF));
     list.push_back(write_op(12'h024, 32'hFFFF_FFFF, 3'd0));
     list.push_back(write_op(12'h024, 32'hFFFF_FFFF, 3'd1));
     list.push_back(write_op(12'h026, 32'hFFFF_FFFF, 3'd1));
@@ -584,6 +586,7 @@
     u_ahb.run(list);
     for (int i = 0; i < LIVE_REGISTERS; i++)
       u_ahb.expect_read(LIVE[i].offset, distinct_value(i) & LIVE[i].mask, "after ignored writes");
+    u_ahb.expect_read(REG_ID, ID_VALUE, "ID after ignored writes");
 
     // Narrow reads return the word; a read right after a write sees it
     list.delete();
@@ -802,6 +805,15 @@
     join
     u_ahb.expect_read(REG_H2, 32'h0, "write during hresetn");
 
+    // hresetn alone once more, frames running: a read of ID in its first cycle
+    u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
+    list.delete();
+    list.push_back(read_op(REG_ID));
+    u_ahb.run(list, 1'b1);
+    if (list[0].response != RESPONSE_OKAY || list[0].data !== ID_VALUE || rst_n !== 1'b1)
+      fail($sformatf("ID read in the first cycle after hresetn: %s with 0x%08h, rst_n %b", list[0].response.name(),
+                     list[0].data, rst_n));
+
     // Both resets in frame 2
     wait_received(2 * frame_out[2] + frame_out[2] / 2, "resets phase 2");
     both_resets();
@@ -1015,6 +1027,7 @@
 
   // Word that a read of a mapped address returns, STATUS aside
   function automatic logic [31:0] live_word(logic [11:0] address);
+    if ({address[11:2], 2'b00} == REG_ID) return ID_VALUE;
     for (int i = 0; i < LIVE_REGISTERS; i++)
       if (LIVE[i].offset == {address[11:2], 2'b00}) return live_values[i];
     return 32'h0;
@@ -1024,6 +1037,7 @@
     for (int i = 0; i < LIVE_REGISTERS; i++)
       u_ahb.expect_read(LIVE[i].offset, live_values[i], what);
     u_ahb.expect_read(REG_CTRL, 32'h0, what);
+    u_ahb.expect_read(REG_ID, ID_VALUE, what);
   endtask
 
   // The whole STATUS word; the core idles out of reset, so only the slave's
@@ -1066,7 +1080,7 @@
   // Error reads with no write before or after, each from hresetn: the flag
   // and the response must work with the register clock gate shut
   task automatic bus_isolated();
-    logic [11:0] addresses [6] = '{12'h008, 12'h04C, 12'hFFC, 12'h00B, 12'hFFF, 12'h04E};
+    logic [11:0] addresses [6] = '{12'h050, 12'h04C, 12'hFFC, 12'h053, 12'hFFF, 12'h04E};
     logic [2:0] sizes [6] = '{3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd1};
     foreach (addresses[i]) begin
       transfer_t list[$];
@@ -1092,8 +1106,8 @@
 
     load_live_values(32'h0);
 
-    // Unmapped words, 0x008 and every word above FILTER, as NONSEQ and SEQ
-    for (int index = 2; index < 1024; index = index == 2 ? 19 : index + 1) begin
+    // Every word above FILTER, as NONSEQ and SEQ
+    for (int index = 19; index < 1024; index++) begin
       transfer_t op = read_op(12'(index * 4) | 12'(index % 4), 3'(index % 3));
       if (index % 2) op.trans = TRANS_SEQ;
       list.push_back(op);
@@ -1103,6 +1117,7 @@
     expect_read_data(list, "unmapped reads");
     expect_bus_status(32'h1 << STATUS_BUS_ERROR, "after unmapped reads");
 
+    // Writes of the same words and a word write of ID
     list.delete();
     for (int index = 2; index < 1024; index = index == 2 ? 19 : index + 1) begin
       transfer_t op = write_op(12'(index * 4), 32'hFFFF_FFFF, 3'(index % 3));
@@ -1115,14 +1130,14 @@
     expect_live_values("after unmapped writes");
 
     // Narrow, unaligned and wide writes of all ones to every mapped word,
-    // CTRL and STATUS included, each followed by a read of its word
+    // CTRL, STATUS and ID included, and the word write of ID, each followed
+    // by a read of its word
     list.delete();
     for (int word = 0; word < 19; word++) begin
       logic [11:0] base = 12'(word * 4);
-      if (word == 2) continue;
       for (int size = 0; size < 8; size++)
         for (int offset = 0; offset < 4; offset++) begin
-          if (size == 2 && offset == 0) continue;
+          if (size == 2 && offset == 0 && base != REG_ID) continue;
           if (size > 2 && offset != 0 && offset != 2) continue;
           list.push_back(write_op(base | 12'(offset), 32'hFFFF_FFFF, 3'(size)));
           list.push_back(read_op(base));
@@ -1153,26 +1168,26 @@
   task automatic bus_okay();
     transfer_t list[$];
     transfer_t op;
-    logic [11:0] holes [4] = '{12'h008, 12'h04C, 12'h800, 12'hFFC};
+    logic [11:0] targets [4] = '{REG_ID, 12'h04C, 12'h800, 12'hFFC};
 
     load_live_values(32'h5A5A_A5A5);
 
-    // Reads of every size at every byte of every mapped word
+    // Reads of every size at every byte of every mapped word, ID included
     for (int word = 0; word < 19; word++)
       for (int size = 0; size < 8; size++)
         for (int offset = 0; offset < 4; offset++)
-          if (word != 2) list.push_back(read_op(12'(word * 4 + offset), 3'(size)));
+          list.push_back(read_op(12'(word * 4 + offset), 3'(size)));
     u_ahb.run(list);
     expect_responses(list, "reads of mapped words");
     expect_read_data(list, "reads of mapped words");
 
-    // IDLE, BUSY, no select and a fabric wait state, to holes and as
-    // narrow or unaligned writes of live registers
+    // IDLE, BUSY, no select and a fabric wait state, to ID and holes and
+    // as narrow or unaligned writes of live registers
     list.delete();
-    foreach (holes[i]) begin
+    foreach (targets[i]) begin
       for (int kind = 0; kind < 4; kind++) begin
         for (int write = 0; write < 2; write++) begin
-          op = write ? write_op(holes[i], 32'hFFFF_FFFF, 3'(kind)) : read_op(holes[i], 3'(kind));
+          op = write ? write_op(targets[i], 32'hFFFF_FFFF, 3'(kind)) : read_op(targets[i], 3'(kind));
           case (kind)
             0: op.trans = TRANS_IDLE;
             1: op.trans = TRANS_BUSY;
@@ -1230,7 +1245,7 @@
       list.delete();
       h2 = ~h2;
       list.push_back(read_op(REG_H1));
-      list.push_back(write ? write_op(12'h008, 32'hFFFF_FFFF) : read_op(12'h008));
+      list.push_back(write ? write_op(REG_ID, 32'hFFFF_FFFF) : read_op(12'h04C));
       list.push_back(write_op(REG_H2, h2));
       list.push_back(read_op(REG_H2));
       list.push_back(read_op(REG_STATUS));
@@ -1258,7 +1273,7 @@
 
     // Three errors in a row, then a read of STATUS
     list.delete();
-    list.push_back(read_op(12'h008));
+    list.push_back(read_op(12'h050));
     list.push_back(write_op(12'hFFC, 32'h0));
     list.push_back(write_op(REG_H1, 32'h0, 3'd1));
     list.push_back(read_op(REG_STATUS));
@@ -1291,12 +1306,12 @@
     // A commit replaced by IDLE starts nothing; held, it is refused for the
     // reset frame size
     list.delete();
-    list.push_back(read_op(12'h008));
+    list.push_back(read_op(12'h050));
     op = write_op(REG_CTRL, 32'h1);
     op.cancel = 1'b1;
     list.push_back(op);
     list.push_back(read_op(REG_STATUS));
-    list.push_back(read_op(12'h008));
+    list.push_back(read_op(12'h050));
     list.push_back(write_op(REG_CTRL, 32'h1));
     list.push_back(read_op(REG_STATUS));
     u_ahb.run(list);
@@ -1323,7 +1338,7 @@
     logic [31:0] size_error = 32'h1 << STATUS_SIZE_ERROR;
 
     expect_bus_status(32'h0, "BUS_ERROR after reset");
-    list.push_back(write_op(12'h008, 32'h0, 3'd0));
+    list.push_back(write_op(REG_ID, 32'h0, 3'd0));
     u_ahb.run(list);
     expect_bus_status(flag, "BUS_ERROR set");
 
@@ -1371,7 +1386,7 @@
     expect_bus_status(32'h0, "both flags cleared");
 
     // rst_n leaves the flag alone, hresetn clears it
-    u_ahb.expect_read(12'h008, 32'h0, "read of 0x008");
+    u_ahb.expect_read(12'h050, 32'h0, "read of 0x050");
     core_reset();
     repeat (6) @(posedge hclk);
     expect_bus_status(flag, "BUS_ERROR after rst_n");
@@ -1395,7 +1410,7 @@
           fail($sformatf("%s: answered %s", what, list[0].response.name()));
 
         list.delete();
-        if (write) list.push_back(read_op(12'h008));
+        if (write) list.push_back(read_op(12'h04C));
         list.push_back(read_op(REG_STATUS));
         list.push_back(write_op(REG_STATUS, 32'h1 << STATUS_BUS_ERROR));
         list.push_back(read_op(REG_STATUS));
@@ -1408,8 +1423,122 @@
       end
   endtask
 
+  // ID: reads of each size, writes of each kind, and ID beside an ERROR and
+  // after hresetn alone
+  task automatic bus_id();
+    transfer_t list[$];
+    transfer_t op;
+    logic [31:0] flag = 32'h1 << STATUS_BUS_ERROR;
+    logic [11:0] read_addresses [7] = '{12'h008, 12'h009, 12'h00A, 12'h00B, 12'h008, 12'h00A, 12'h008};
+    logic [2:0] read_sizes [7] = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2};
+    logic [11:0] write_addresses [12] = '{12'h008, 12'h009, 12'h00A, 12'h00B, 12'h008, 12'h00A, 12'h008,
+                                          12'h009, 12'h00A, 12'h00B, 12'h009, 12'h008};
+    logic [2:0] write_sizes [12] = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd2, 3'd1, 3'd3};
+    longint unsigned requests = u_store.requests;
+
+    load_live_values(32'h0F0F_F0F0);
+
+    // Reads of each size at each byte, as NONSEQ and SEQ
+    foreach (read_addresses[i]) begin
+      op = read_op(read_addresses[i], read_sizes[i]);
+      list.push_back(op);
+      op.trans = TRANS_SEQ;
+      list.push_back(op);
+    end
+    u_ahb.run(list);
+    foreach (list[i])
+      if (list[i].response != RESPONSE_OKAY || list[i].data !== ID_VALUE)
+        fail($sformatf("ID read 0x%03h size %0d: %s with 0x%08h, expected OKAY with 0x%08h", list[i].address,
+                       list[i].size, list[i].response.name(), list[i].data, ID_VALUE));
+    expect_bus_status(32'h0, "ID reads, STATUS after");
+
+    // Each write on its own gets ERROR and sets BUS_ERROR. A read of ID
+    // follows in the ERROR's first cycle, and another the W1C at once.
+    foreach (write_addresses[i]) begin
+      string what = $sformatf("ID write 0x%03h size %0d", write_addresses[i], write_sizes[i]);
+      list.delete();
+      list.push_back(write_op(write_addresses[i], ~ID_VALUE, write_sizes[i]));
+      list.push_back(read_op(REG_ID));
+      list.push_back(read_op(REG_STATUS));
+      list.push_back(write_op(REG_STATUS, flag));
+      list.push_back(read_op(REG_ID, 3'(i % 3)));
+      list.push_back(read_op(REG_STATUS));
+      u_ahb.run(list);
+      expect_responses(list, what);
+      if (list[0].response != RESPONSE_ERROR)
+        fail($sformatf("%s: %s response, expected ERROR", what, list[0].response.name()));
+      if (list[1].data !== ID_VALUE || list[4].data !== ID_VALUE)
+        fail($sformatf("%s: ID read 0x%08h in the ERROR, 0x%08h after the W1C", what, list[1].data, list[4].data));
+      if (list[2].data !== flag || list[5].data !== 32'h0)
+        fail($sformatf("%s: STATUS 0x%08h after the write, 0x%08h after the W1C", what, list[2].data,
+                       list[5].data));
+    end
+    expect_live_values("after ID writes");
+    if (u_store.requests != requests)
+      fail($sformatf("%0d bursts requested after ID writes", u_store.requests - requests));
+
+    // A read of ID in the first cycle of a read's ERROR is held, and taken
+    // in the second cycle. Taken in the first, it would put the word on
+    // hrdata during the ERROR.
+    list.delete();
+    list.push_back(read_op(12'h04C));
+    list.push_back(read_op(REG_ID));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    expect_responses(list, "ID read in the first ERROR cycle");
+    if (list[1].response != RESPONSE_OKAY || list[1].data !== ID_VALUE || list[2].data !== flag)
+      fail($sformatf("ID read in the first ERROR cycle: %s with 0x%08h, STATUS 0x%08h", list[1].response.name(),
+                     list[1].data, list[2].data));
+
+    // In the second cycle, in place of a withdrawn write of H1: a read of ID
+    // is taken, and a write of ID gets its own ERROR at once
+    for (int write = 0; write < 2; write++) begin
+      string what = $sformatf("ID %s in the second ERROR cycle", direction(write));
+      list.delete();
+      list.push_back(read_op(12'h04C));
+      op = write_op(REG_H1, ~live_word(REG_H1));
+      op.cancel = 1'b1;
+      list.push_back(op);
+      op = write ? write_op(REG_ID, ~ID_VALUE) : read_op(REG_ID);
+      op.early = 1'b1;
+      list.push_back(op);
+      list.push_back(read_op(REG_STATUS));
+      list.push_back(read_op(REG_ID));
+      list.push_back(read_op(REG_H1));
+      u_ahb.run(list);
+      expect_responses(list, what);
+      if (list[1].response != RESPONSE_NONE)
+        fail($sformatf("%s: the withdrawn write got %s", what, list[1].response.name()));
+      if (list[2].response != (write ? RESPONSE_ERROR : RESPONSE_OKAY) || (!write && list[2].data !== ID_VALUE))
+        fail($sformatf("%s: %s with 0x%08h", what, list[2].response.name(), list[2].data));
+      if (list[3].data !== flag || list[4].data !== ID_VALUE || list[5].data !== live_word(REG_H1))
+        fail($sformatf("%s: STATUS 0x%08h, ID 0x%08h, H1 0x%08h after it", what, list[3].data, list[4].data,
+                       list[5].data));
+    end
+
+    // The first transfers after hresetn alone, with BUS_ERROR set before it:
+    // a read of ID, then a write of ID
+    for (int write = 0; write < 2; write++) begin
+      string what = $sformatf("ID %s in the first cycle after hresetn", direction(write));
+      u_ahb.write(REG_ID, ~ID_VALUE);
+      u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
+      list.delete();
+      list.push_back(write ? write_op(REG_ID, ~ID_VALUE) : read_op(REG_ID));
+      list.push_back(read_op(REG_ID, 3'd0));
+      list.push_back(read_op(REG_STATUS));
+      u_ahb.run(list, 1'b1);
+      expect_responses(list, what);
+      if ((!write && list[0].data !== ID_VALUE) || list[1].data !== ID_VALUE)
+        fail($sformatf("%s: ID 0x%08h, then 0x%08h", what, list[0].data, list[1].data));
+      if ((list[2].data & AFTER_FABRIC_RESET) !== (write ? flag : 32'h0))
+        fail($sformatf("%s: STATUS 0x%08h", what, list[2].data));
+      if (rst_n !== 1'b1)
+        fail($sformatf("%s: rst_n is %b", what, rst_n));
+    end
+  endtask
+
   task automatic test_bus_errors();
-    string parts [6] = '{"isolated", "classes", "okay", "back_to_back", "flag", "resets"};
+    string parts [7] = '{"isolated", "classes", "okay", "back_to_back", "flag", "resets", "id"};
     string only = "";
     bit found = 1'b0;
     void'($value$plusargs("part=%s", only));
@@ -1425,6 +1554,7 @@
         "back_to_back": bus_back_to_back();
         "flag":         bus_flag();
         "resets":       bus_resets();
+        "id":           bus_id();
       endcase
       $display("bus errors, %s: %0d errors", parts[i], errors - errors_before);
     end
--- a/tb/fusion_blender_tb_pkg.sv
+++ b/tb/fusion_blender_tb_pkg.sv
@@ -6,6 +6,7 @@
   // Register offsets
   localparam logic [11:0] REG_CTRL        = 12'h000;
   localparam logic [11:0] REG_STATUS      = 12'h004;
+  localparam logic [11:0] REG_ID          = 12'h008;
   localparam logic [11:0] REG_FRAME_COUNT = 12'h00C;
   localparam logic [11:0] REG_OUT_SIZE    = 12'h010;
   localparam logic [11:0] REG_SRC_SIZE    = 12'h014;
@@ -24,6 +25,9 @@
   localparam int STATUS_WEIGHTS_VALID = 5;
   localparam int STATUS_BUS_ERROR     = 6;
 
+  // ID: part 0x4642, base layers of release 1.3, metal revision 1
+  localparam logic [31:0] ID_VALUE = 32'h4642_1301;
+
   // Live registers: offset, reset value, implemented bits
   typedef struct packed {
     logic [11:0] offset;
@@ -63,7 +67,9 @@
 
   // One address phase a cycle, held while the slave stretches the data phase
   // before it. A transfer marked cancel is replaced by IDLE when it meets the
-  // first cycle of an ERROR. After a run, data holds the read data.
+  // first cycle of an ERROR; the one after it, when marked early, is
+  // presented in that IDLE's place in the second cycle. After a run, data
+  // holds the read data.
   typedef struct {
     logic        select;
     logic [1:0]  trans;
@@ -73,24 +79,25 @@
     logic [31:0] data;
     logic        ready;
     bit          cancel;
+    bit          early;
     response_t   response;
   } transfer_t;
 
   function automatic transfer_t write_op(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
     transfer_t op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b1, address: address, size: size, data: data,
-                      ready: 1'b1, cancel: 1'b0, response: RESPONSE_NONE};
+                      ready: 1'b1, cancel: 1'b0, early: 1'b0, response: RESPONSE_NONE};
     return op;
   endfunction
 
   function automatic transfer_t read_op(logic [11:0] address, logic [2:0] size = 3'd2);
     transfer_t op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b0, address: address, size: size, data: '0,
-                      ready: 1'b1, cancel: 1'b0, response: RESPONSE_NONE};
+                      ready: 1'b1, cancel: 1'b0, early: 1'b0, response: RESPONSE_NONE};
     return op;
   endfunction
 
   function automatic transfer_t idle_op();
     transfer_t op = '{select: 1'b0, trans: TRANS_IDLE, write: 1'b0, address: '0, size: 3'd2, data: '0,
-                      ready: 1'b1, cancel: 1'b0, response: RESPONSE_NONE};
+                      ready: 1'b1, cancel: 1'b0, early: 1'b0, response: RESPONSE_NONE};
     return op;
   endfunction
 
@@ -105,16 +112,16 @@
     return "OKAY";
   endfunction
 
-  // Register map: CTRL, STATUS and FRAME_COUNT to FILTER; 0x008 is a hole
+  // Register map: every word from CTRL to FILTER, the read-only ID included
   function automatic bit mapped_word(logic [11:0] address);
-    logic [11:0] word = {address[11:2], 2'b00};
-    return word == REG_CTRL || word == REG_STATUS || (word >= REG_FRAME_COUNT && word <= REG_FILTER);
+    return {address[11:2], 2'b00} <= REG_FILTER;
   endfunction
 
-  // The slave answers ERROR to any taken transfer outside the map, and to a
-  // write that is not a word-aligned word
+  // The slave answers ERROR to any taken transfer outside the map, to a
+  // write that is not a word-aligned word, and to every write of ID
   function automatic bit error_expected(logic [11:0] address, logic write, logic [2:0] size);
-    return !mapped_word(address) || (write && (size != 3'd2 || address[1:0] != 2'b00));
+    return !mapped_word(address)
+        || (write && (size != 3'd2 || address[1:0] != 2'b00 || {address[11:2], 2'b00} == REG_ID));
   endfunction
 
   // Error count of the run
