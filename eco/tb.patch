--- a/tb/Makefile.inc
+++ b/tb/Makefile.inc
@@ -81,6 +81,8 @@
   ready_in_reset:+test=frame256:core_in_reset_but \
   hresp:+test=frame256:hreadyout_1_hresp_1 \
   hrdata:+test=registers:read_0x \
+  error_dropped:+test=bus_errors:OKAY_response,_expected_ERROR \
+  bus_error_flag:+test=bus_errors:expected_0x00000040 \
   pixel:+test=frame256:frame_0_pixel_1000: \
   stuck_output:+test=frame256:no_output_for \
   five_bursts:+test=frame256:bursts_outstanding \
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -19,6 +19,12 @@
 
   logic [31:0] random_state = 32'h1234_5678;
 
+  // hready is this slave's hreadyout, pulled low as well in a cycle that the
+  // list gives to another slave's wait state
+  logic fabric_ready;
+
+  assign hready = fabric_ready && hreadyout !== 1'b0;
+
   // hresetn falls at 1 ns as rst_n does, and the first reset pulse releases it
   initial begin
     hresetn = 1'b1;
@@ -28,38 +34,60 @@
     hwrite  = 1'b0;
     hsize   = 3'd2;
     hwdata  = '0;
-    hready  = 1'b1;
+    fabric_ready = 1'b1;
     #1 hresetn = 1'b0;
   end
 
+  // A reset pulse between two edges drops the data phase in flight
+  bit reset_seen = 1'b0;
+
+  always @(negedge hresetn) reset_seen = 1'b1;
+
   // Outputs change this long after the hclk edge, like a flop's clock to
   // output delay. Verilator runs a task's nonblocking assignments as
   // blocking ones, which would race the block's own sampling at the edge.
   localparam realtime DRIVE_DELAY = 1.0;
 
+  // An ERROR takes two cycles and an OKAY none, so a data phase still open
+  // after this many cycles means a hung bus
+  localparam int unsigned RESPONSE_LIMIT = 8;
+
   // Runs the list one address phase a cycle, from the next hclk edge, or at
-  // once when the caller is just past an edge. Outside a write data phase
-  // hwdata carries noise with bit 0 set, so a slave that samples it at the
-  // wrong cycle stores garbage or commits twice.
+  // once when the caller is just past an edge. An address phase is held
+  // while hreadyout is low. Outside a write data phase hwdata carries noise
+  // with bit 0 set, so a slave that samples it at the wrong cycle stores
+  // garbage or commits twice. Every response is checked against the map.
   task automatic run(ref transfer_t list[$], input bit at_edge = 1'b0);
     int pending = -1;
+    int next = 0;
+    int unsigned stretched = 0;
+    bit first_error = 1'b0;
+    bit replaced = 1'b0;
+    bit presented, trailing, ready;
+
+    foreach (list[i]) list[i].response = RESPONSE_NONE;
     if (!at_edge) begin
       @(posedge hclk);
       #(DRIVE_DELAY);
     end
-    for (int i = 0; i <= list.size(); i++) begin
-      if (i < list.size()) begin
-        hsel   = list[i].select;
-        haddr  = list[i].address;
-        htrans = list[i].trans;
-        hwrite = list[i].write;
-        hsize  = list[i].size;
-        hready = list[i].ready;
+    reset_seen = hresetn !== 1'b1;
+
+    forever begin
+      // Address phase; IDLE after the list and in place of a cancelled transfer
+      presented = next < list.size() && !replaced;
+      trailing = next >= list.size() && !replaced;
+      if (presented) begin
+        hsel   = list[next].select;
+        haddr  = list[next].address;
+        htrans = list[next].trans;
+        hwrite = list[next].write;
+        hsize  = list[next].size;
+        fabric_ready = list[next].ready;
       end else begin
         hsel   = 1'b0;
         htrans = TRANS_IDLE;
         hwrite = 1'b0;
-        hready = 1'b1;
+        fabric_ready = 1'b1;
       end
       if (pending >= 0 && list[pending].write)
         hwdata = list[pending].data;
@@ -67,18 +95,75 @@
         hwdata = next_random(random_state) | 32'h1;
 
       @(posedge hclk);
-      if (pending >= 0) begin
-        if (hreadyout !== 1'b1 || hresp !== 1'b0)
-          fail($sformatf("AHB %s 0x%03h: hreadyout %b hresp %b at the end of the data phase",
-                         list[pending].write ? "write" : "read", list[pending].address, hreadyout, hresp));
-        if (!list[pending].write) begin
-          list[pending].data = hrdata;
-          if ($isunknown(hrdata))
-            fail($sformatf("AHB read 0x%03h: hrdata 0x%08h unknown", list[pending].address, hrdata));
+      ready = fabric_ready && hreadyout !== 1'b0;
+
+      // Data phase, dropped when hresetn fell during it
+      if (pending >= 0 && (reset_seen || hresetn !== 1'b1)) begin
+        pending = -1;
+      end else if (pending >= 0 && hreadyout === 1'b0) begin
+        if (hresp !== 1'b1 || first_error)
+          fail($sformatf("AHB %s 0x%03h: hreadyout 0 hresp %b in cycle %0d of the data phase",
+                         direction(list[pending].write), list[pending].address, hresp, stretched + 1));
+        first_error = 1'b1;
+      end else if (pending >= 0) begin
+        check_response(list[pending], first_error, list[pending].response, list[pending].data);
+        pending = -1;
+      end
+      reset_seen = 1'b0;
+
+      if (hreadyout === 1'b0 && hresetn === 1'b1) begin
+        if (++stretched >= RESPONSE_LIMIT) begin
+          fail($sformatf("AHB: hreadyout low for %0d cycles", stretched));
+          $display("BENCH FAIL: %0d errors", errors);
+          $fatal(1, "AHB bus hung");
         end
+      end else begin
+        stretched = 0;
       end
-      pending = (i < list.size() && list[i].select && list[i].ready && list[i].trans[1]) ? i : -1;
-      if (i < list.size()) #(DRIVE_DELAY);
+
+      // The address phase is taken when hready is high and dropped in a
+      // wait state of the list's own. While the slave holds hready low it
+      // is presented again, or replaced by IDLE after an ERROR's first cycle.
+      if (ready || !fabric_ready || hresetn !== 1'b1) begin
+        if (presented && ready && hresetn === 1'b1 && list[next].select && list[next].trans[1]) begin
+          pending = next;
+          first_error = 1'b0;
+        end
+        if (presented) next++;
+        replaced = 1'b0;
+      end else if (presented && list[next].cancel && hresp === 1'b1) begin
+        replaced = 1'b1;
+        next++;
+      end
+
+      if (trailing && pending < 0) break;
+      #(DRIVE_DELAY);
+    end
+  endtask
+
+  // Response and read data at the end of a data phase
+  task automatic check_response(input transfer_t op, input bit first_error, output response_t response,
+                                output logic [31:0] data);
+    string what = $sformatf("AHB %s 0x%03h size %0d", direction(op.write), op.address, op.size);
+    bit error = error_expected(op.address, op.write, op.size);
+
+    response = RESPONSE_NONE;
+    data = op.data;
+    if (hreadyout !== 1'b1 || $isunknown(hresp)) begin
+      fail($sformatf("%s: hreadyout %b hresp %b at the end of the data phase", what, hreadyout, hresp));
+      return;
+    end
+    response = hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
+    if (hresp && !first_error)
+      fail($sformatf("%s: hreadyout 1 hresp 1 without the first ERROR cycle", what));
+    if (hresp !== error)
+      fail($sformatf("%s: %s response, expected %s", what, response_name(hresp), response_name(error)));
+    if (!op.write) begin
+      data = hrdata;
+      if ($isunknown(hrdata))
+        fail($sformatf("%s: hrdata 0x%08h unknown", what, hrdata));
+      else if (error && hrdata !== 32'h0)
+        fail($sformatf("%s: erroneous read returned 0x%08h", what, hrdata));
     end
   endtask
 
--- a/tb/fault_injection_tb.sv
+++ b/tb/fault_injection_tb.sv
@@ -82,6 +82,11 @@
       "ready_in_reset":  sv_ready = block_sv_ready | !rst_n;
       "hresp":           hresp = block_hresp | (fabric_cycles == 300);
       "hrdata":          hrdata = block_hrdata ^ 32'h100;
+      "error_dropped":   begin
+                           hreadyout = 1'b1;
+                           hresp = 1'b0;
+                         end
+      "bus_error_flag":  hrdata = block_hrdata & ~32'h40;
       "pixel":           if (outputs == 1000) out_data = block_out_data ^ 16'h1;
       "stuck_output":    if (outputs >= 5000) out_valid = 1'b0;
       "five_bursts":     if (forged_request) begin
--- a/tb/fusion_blender_harness.sv
+++ b/tb/fusion_blender_harness.sv
@@ -560,7 +560,8 @@
       u_ahb.expect_read(LIVE[i].offset, 32'h0, "zero written");
     end
 
-    // Distinct values, then accesses that must change nothing
+    // Distinct values, then accesses that must change nothing. All but the
+    // last three are answered with ERROR.
     for (int i = 0; i < LIVE_REGISTERS; i++)
       list.push_back(write_op(LIVE[i].offset, distinct_value(i)));
     foreach (unmapped[i]) list.push_back(write_op(unmapped[i], 32'hFFFF_FFFF));
@@ -692,6 +693,9 @@
     u_sink.disarm();
     u_source.start(first_sv[0], frame_sv[0]);
     expect_no_frame(3000, "after a commit over a wait state");
+
+    // Error responses of the register slave
+    test_bus_errors();
   endtask
 
   // No frame starts: no burst, and the SV input stops taking pixels. The
@@ -995,6 +999,438 @@
     foreach (outcomes[name]) $display("commit sweep: %s %0d", name, outcomes[name]);
   endtask
 
+  // Test: ERROR responses of the AHB slave and the sticky BUS_ERROR flag.
+  // Each part starts from both resets; +part=NAME runs one part alone.
+  logic [31:0] live_values [LIVE_REGISTERS];
+
+  // Distinct values in every live register, remembered for the checks
+  task automatic load_live_values(logic [31:0] salt);
+    transfer_t list[$];
+    for (int i = 0; i < LIVE_REGISTERS; i++) begin
+      live_values[i] = (distinct_value(i) ^ salt) & LIVE[i].mask;
+      list.push_back(write_op(LIVE[i].offset, distinct_value(i) ^ salt));
+    end
+    u_ahb.run(list);
+  endtask
+
+  // Word that a read of a mapped address returns, STATUS aside
+  function automatic logic [31:0] live_word(logic [11:0] address);
+    for (int i = 0; i < LIVE_REGISTERS; i++)
+      if (LIVE[i].offset == {address[11:2], 2'b00}) return live_values[i];
+    return 32'h0;
+  endfunction
+
+  task automatic expect_live_values(string what);
+    for (int i = 0; i < LIVE_REGISTERS; i++)
+      u_ahb.expect_read(LIVE[i].offset, live_values[i], what);
+    u_ahb.expect_read(REG_CTRL, 32'h0, what);
+  endtask
+
+  // The whole STATUS word; the core idles out of reset, so only the slave's
+  // own flags can be set. CORE_RESET shows right after hresetn, until its
+  // synchronizer has passed the core's state again.
+  localparam logic [31:0] AFTER_FABRIC_RESET = ~(32'h1 << STATUS_CORE_RESET);
+
+  task automatic expect_bus_status(logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
+    u_ahb.expect_read(REG_STATUS, expected, what, mask);
+  endtask
+
+  // Every transfer of the list answered as the map says; cancelled ones are
+  // left to the caller
+  function automatic void expect_responses(ref transfer_t list[$], input string what);
+    foreach (list[i]) begin
+      response_t expected = RESPONSE_NONE;
+      if (list[i].cancel) continue;
+      if (list[i].select && list[i].ready && list[i].trans[1])
+        expected = error_expected(list[i].address, list[i].write, list[i].size) ? RESPONSE_ERROR : RESPONSE_OKAY;
+      if (list[i].response != expected)
+        fail($sformatf("%s: transfer %0d (%s 0x%03h size %0d) got %s, expected %s", what, i,
+                       direction(list[i].write), list[i].address, list[i].size,
+                       list[i].response.name(), expected.name()));
+    end
+  endfunction
+
+  // Read data of the list's reads of live registers and of unmapped words
+  function automatic void expect_read_data(ref transfer_t list[$], input string what);
+    foreach (list[i]) begin
+      logic [31:0] expected;
+      if (list[i].write || list[i].response == RESPONSE_NONE) continue;
+      if ({list[i].address[11:2], 2'b00} == REG_STATUS) continue;
+      expected = mapped_word(list[i].address) ? live_word(list[i].address) : 32'h0;
+      if (list[i].data !== expected)
+        fail($sformatf("%s: read 0x%03h size %0d gave 0x%08h, expected 0x%08h", what, list[i].address,
+                       list[i].size, list[i].data, expected));
+    end
+  endfunction
+
+  // Error reads with no write before or after, each from hresetn: the flag
+  // and the response must work with the register clock gate shut
+  task automatic bus_isolated();
+    logic [11:0] addresses [6] = '{12'h008, 12'h04C, 12'hFFC, 12'h00B, 12'hFFF, 12'h04E};
+    logic [2:0] sizes [6] = '{3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd1};
+    foreach (addresses[i]) begin
+      transfer_t list[$];
+      string what = $sformatf("error read of 0x%03h alone", addresses[i]);
+      u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
+      repeat (4) @(posedge hclk);
+      expect_bus_status(32'h0, {what, ", STATUS before"});
+      repeat (4) @(posedge hclk);
+      list.push_back(read_op(addresses[i], sizes[i]));
+      u_ahb.run(list);
+      if (list[0].response != RESPONSE_ERROR)
+        fail($sformatf("%s: response %s", what, list[0].response.name()));
+      repeat (4) @(posedge hclk);
+      expect_bus_status(32'h1 << STATUS_BUS_ERROR, {what, ", STATUS after"});
+      u_ahb.expect_read(addresses[i] & 12'hFFC, 32'h0, {what, ", read again"});
+    end
+  endtask
+
+  // Each ERROR class, with the word read back at once after each write
+  task automatic bus_classes();
+    transfer_t list[$];
+    longint unsigned requests = u_store.requests;
+
+    load_live_values(32'h0);
+
+    // Unmapped words, 0x008 and every word above FILTER, as NONSEQ and SEQ
+    for (int index = 2; index < 1024; index = index == 2 ? 19 : index + 1) begin
+      transfer_t op = read_op(12'(index * 4) | 12'(index % 4), 3'(index % 3));
+      if (index % 2) op.trans = TRANS_SEQ;
+      list.push_back(op);
+    end
+    u_ahb.run(list);
+    expect_responses(list, "unmapped reads");
+    expect_read_data(list, "unmapped reads");
+    expect_bus_status(32'h1 << STATUS_BUS_ERROR, "after unmapped reads");
+
+    list.delete();
+    for (int index = 2; index < 1024; index = index == 2 ? 19 : index + 1) begin
+      transfer_t op = write_op(12'(index * 4), 32'hFFFF_FFFF, 3'(index % 3));
+      if (index % 2) op.trans = TRANS_SEQ;
+      list.push_back(op);
+    end
+    u_ahb.run(list);
+    expect_responses(list, "unmapped writes");
+    expect_bus_status(32'h1 << STATUS_BUS_ERROR, "after unmapped writes");
+    expect_live_values("after unmapped writes");
+
+    // Narrow, unaligned and wide writes of all ones to every mapped word,
+    // CTRL and STATUS included, each followed by a read of its word
+    list.delete();
+    for (int word = 0; word < 19; word++) begin
+      logic [11:0] base = 12'(word * 4);
+      if (word == 2) continue;
+      for (int size = 0; size < 8; size++)
+        for (int offset = 0; offset < 4; offset++) begin
+          if (size == 2 && offset == 0) continue;
+          if (size > 2 && offset != 0 && offset != 2) continue;
+          list.push_back(write_op(base | 12'(offset), 32'hFFFF_FFFF, 3'(size)));
+          list.push_back(read_op(base));
+        end
+    end
+    u_ahb.run(list);
+    expect_responses(list, "illegal writes to mapped words");
+    expect_read_data(list, "illegal writes to mapped words");
+    foreach (list[i])
+      if (!list[i].write && list[i].address == REG_STATUS && list[i].data !== 32'h1 << STATUS_BUS_ERROR)
+        fail($sformatf("STATUS 0x%08h after an illegal write to 0x%03h", list[i].data, list[i - 1].address));
+    expect_live_values("after illegal writes");
+    expect_bus_status(32'h1 << STATUS_BUS_ERROR, "after illegal writes");
+
+    // A word write to 0x00E leaves FRAME_COUNT as it was
+    list.delete();
+    list.push_back(write_op(12'h00E, ~live_word(REG_FRAME_COUNT)));
+    u_ahb.run(list);
+    if (list[0].response != RESPONSE_ERROR)
+      fail($sformatf("word write to 0x00E: response %s", list[0].response.name()));
+    u_ahb.expect_read(REG_FRAME_COUNT, live_word(REG_FRAME_COUNT), "FRAME_COUNT after a word write to 0x00E");
+    expect_bus_status(32'h1 << STATUS_BUS_ERROR, "after the word write to 0x00E");
+    if (u_store.requests != requests)
+      fail($sformatf("%0d bursts requested after illegal writes of CTRL", u_store.requests - requests));
+  endtask
+
+  // Transfers that are never erroneous
+  task automatic bus_okay();
+    transfer_t list[$];
+    transfer_t op;
+    logic [11:0] holes [4] = '{12'h008, 12'h04C, 12'h800, 12'hFFC};
+
+    load_live_values(32'h5A5A_A5A5);
+
+    // Reads of every size at every byte of every mapped word
+    for (int word = 0; word < 19; word++)
+      for (int size = 0; size < 8; size++)
+        for (int offset = 0; offset < 4; offset++)
+          if (word != 2) list.push_back(read_op(12'(word * 4 + offset), 3'(size)));
+    u_ahb.run(list);
+    expect_responses(list, "reads of mapped words");
+    expect_read_data(list, "reads of mapped words");
+
+    // IDLE, BUSY, no select and a fabric wait state, to holes and as
+    // narrow or unaligned writes of live registers
+    list.delete();
+    foreach (holes[i]) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        for (int write = 0; write < 2; write++) begin
+          op = write ? write_op(holes[i], 32'hFFFF_FFFF, 3'(kind)) : read_op(holes[i], 3'(kind));
+          case (kind)
+            0: op.trans = TRANS_IDLE;
+            1: op.trans = TRANS_BUSY;
+            2: op.select = 1'b0;
+            3: op.ready = 1'b0;
+          endcase
+          list.push_back(op);
+          op = write_op(LIVE[i].offset | 12'(kind), ~live_values[i], 3'(write));
+          case (kind)
+            0: op.trans = TRANS_IDLE;
+            1: op.trans = TRANS_BUSY;
+            2: op.select = 1'b0;
+            3: op.ready = 1'b0;
+          endcase
+          list.push_back(op);
+        end
+      end
+    end
+    u_ahb.run(list);
+    expect_responses(list, "IDLE, BUSY and unselected transfers");
+    expect_bus_status(32'h0, "after IDLE, BUSY and unselected transfers");
+    expect_live_values("after IDLE, BUSY and unselected transfers");
+
+    // Aligned word writes to every mapped word, each read back at once
+    list.delete();
+    for (int i = 0; i < LIVE_REGISTERS; i++) begin
+      live_values[i] = ~live_values[i] & LIVE[i].mask;
+      list.push_back(write_op(LIVE[i].offset, live_values[i] | ~LIVE[i].mask));
+      list.push_back(read_op(LIVE[i].offset, 3'(i % 3)));
+    end
+    list.push_back(write_op(REG_CTRL, 32'h0));
+    list.push_back(read_op(REG_CTRL));
+    list.push_back(write_op(REG_STATUS, 32'hFFFF_FFFF));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    expect_responses(list, "word writes, each read at once");
+    expect_read_data(list, "word writes, each read at once");
+    if (list[list.size() - 1].data !== 32'h0)
+      fail($sformatf("STATUS 0x%08h after word writes", list[list.size() - 1].data));
+    expect_bus_status(32'h0, "after word writes");
+  endtask
+
+  // Transfers on both sides of an ERROR
+  task automatic bus_back_to_back();
+    transfer_t list[$];
+    transfer_t op;
+    logic [31:0] h1 = 32'h1111_2222, h2 = 32'h3333_4444;
+
+    list.push_back(write_op(REG_H1, h1));
+    list.push_back(write_op(REG_H2, h2));
+    u_ahb.run(list);
+
+    // The next address phase is held through the first cycle, then taken
+    for (int write = 0; write < 2; write++) begin
+      list.delete();
+      h2 = ~h2;
+      list.push_back(read_op(REG_H1));
+      list.push_back(write ? write_op(12'h008, 32'hFFFF_FFFF) : read_op(12'h008));
+      list.push_back(write_op(REG_H2, h2));
+      list.push_back(read_op(REG_H2));
+      list.push_back(read_op(REG_STATUS));
+      u_ahb.run(list);
+      expect_responses(list, "held after an ERROR");
+      if (list[0].data !== h1 || list[3].data !== h2 || list[4].data !== 32'h1 << STATUS_BUS_ERROR)
+        fail($sformatf("held after an ERROR: read H1 0x%08h, H2 0x%08h, STATUS 0x%08h", list[0].data,
+                       list[3].data, list[4].data));
+    end
+
+    // Replaced by IDLE: the write never lands, the read after it is taken
+    list.delete();
+    list.push_back(read_op(REG_H1));
+    list.push_back(read_op(12'h04C));
+    op = write_op(REG_H2, ~h2);
+    op.cancel = 1'b1;
+    list.push_back(op);
+    list.push_back(read_op(REG_H2));
+    u_ahb.run(list);
+    expect_responses(list, "replaced by IDLE");
+    if (list[2].response != RESPONSE_NONE)
+      fail($sformatf("replaced by IDLE: the write got %s", list[2].response.name()));
+    if (list[0].data !== h1 || list[3].data !== h2)
+      fail($sformatf("replaced by IDLE: read H1 0x%08h, H2 0x%08h", list[0].data, list[3].data));
+
+    // Three errors in a row, then a read of STATUS
+    list.delete();
+    list.push_back(read_op(12'h008));
+    list.push_back(write_op(12'hFFC, 32'h0));
+    list.push_back(write_op(REG_H1, 32'h0, 3'd1));
+    list.push_back(read_op(REG_STATUS));
+    list.push_back(read_op(REG_H1));
+    u_ahb.run(list);
+    expect_responses(list, "errors in a row");
+    if (list[3].data !== 32'h1 << STATUS_BUS_ERROR || list[4].data !== h1)
+      fail($sformatf("errors in a row: STATUS 0x%08h, H1 0x%08h", list[3].data, list[4].data));
+
+    // W1C held over an ERROR clears the flag after the error set it; W1C
+    // replaced by IDLE leaves it set
+    list.delete();
+    list.push_back(read_op(12'h100));
+    list.push_back(write_op(REG_STATUS, 32'h1 << STATUS_BUS_ERROR));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    expect_responses(list, "W1C after an ERROR");
+    if (list[2].data !== 32'h0)
+      fail($sformatf("W1C after an ERROR: STATUS 0x%08h", list[2].data));
+    list.delete();
+    list.push_back(read_op(12'h100));
+    op = write_op(REG_STATUS, 32'h1 << STATUS_BUS_ERROR);
+    op.cancel = 1'b1;
+    list.push_back(op);
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    if (list[1].response != RESPONSE_NONE || list[2].data !== 32'h1 << STATUS_BUS_ERROR)
+      fail($sformatf("W1C replaced by IDLE: response %s, STATUS 0x%08h", list[1].response.name(), list[2].data));
+
+    // A commit replaced by IDLE starts nothing; held, it is refused for the
+    // reset frame size
+    list.delete();
+    list.push_back(read_op(12'h008));
+    op = write_op(REG_CTRL, 32'h1);
+    op.cancel = 1'b1;
+    list.push_back(op);
+    list.push_back(read_op(REG_STATUS));
+    list.push_back(read_op(12'h008));
+    list.push_back(write_op(REG_CTRL, 32'h1));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    if (list[2].data !== 32'h1 << STATUS_BUS_ERROR)
+      fail($sformatf("commit replaced by IDLE: STATUS 0x%08h", list[2].data));
+    if (list[5].data !== (32'h1 << STATUS_BUS_ERROR | 32'h1 << STATUS_SIZE_ERROR))
+      fail($sformatf("commit held over an ERROR: STATUS 0x%08h", list[5].data));
+
+    // A W1C whose data phase ends as an error is taken leaves the flag set
+    list.delete();
+    list.push_back(write_op(REG_STATUS, 32'hFFFF_FFFF));
+    list.push_back(read_op(12'hFFC, 3'd0));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    expect_responses(list, "W1C meeting a new ERROR");
+    if (list[2].data !== 32'h1 << STATUS_BUS_ERROR)
+      fail($sformatf("W1C meeting a new ERROR: STATUS 0x%08h", list[2].data));
+  endtask
+
+  // BUS_ERROR set, kept and cleared
+  task automatic bus_flag();
+    transfer_t list[$];
+    logic [31:0] flag = 32'h1 << STATUS_BUS_ERROR;
+    logic [31:0] size_error = 32'h1 << STATUS_SIZE_ERROR;
+
+    expect_bus_status(32'h0, "BUS_ERROR after reset");
+    list.push_back(write_op(12'h008, 32'h0, 3'd0));
+    u_ahb.run(list);
+    expect_bus_status(flag, "BUS_ERROR set");
+
+    // Kept through legal writes that have bit 6 set elsewhere or clear here
+    list.delete();
+    list.push_back(write_op(REG_FRAME_COUNT, 32'hFFFF_FFFF));
+    list.push_back(write_op(REG_H1, flag));
+    list.push_back(write_op(REG_STATUS, ~flag));
+    list.push_back(write_op(REG_STATUS, 32'h0));
+    list.push_back(write_op(REG_CTRL, flag));
+    u_ahb.run(list);
+    expect_bus_status(flag, "BUS_ERROR after writes that must keep it");
+
+    // Kept through erroneous writes of ones to STATUS
+    list.delete();
+    list.push_back(write_op(REG_STATUS, 32'hFFFF_FFFF, 3'd0));
+    list.push_back(write_op(REG_STATUS, 32'hFFFF_FFFF, 3'd1));
+    list.push_back(write_op(REG_STATUS, 32'hFFFF_FFFF, 3'd3));
+    list.push_back(write_op(12'h005, 32'hFFFF_FFFF));
+    list.push_back(write_op(12'h006, 32'hFFFF_FFFF));
+    u_ahb.run(list);
+    expect_responses(list, "erroneous writes of STATUS");
+    expect_bus_status(flag, "BUS_ERROR after erroneous writes of ones");
+    u_ahb.write(REG_STATUS, flag);
+    expect_bus_status(32'h0, "BUS_ERROR cleared by W1C");
+    repeat (8) @(posedge hclk);
+    expect_bus_status(32'h0, "BUS_ERROR stays clear");
+
+    // Beside SIZE_ERROR, each W1C clears its own flag alone
+    commit();
+    expect_bus_status(size_error, "SIZE_ERROR from a commit of the reset set");
+    u_ahb.expect_read(12'h7FC, 32'h0, "unmapped read beside SIZE_ERROR");
+    expect_bus_status(size_error | flag, "both flags");
+    list.delete();
+    list.push_back(write_op(REG_STATUS, size_error, 3'd0));
+    list.push_back(write_op(12'h007, size_error));
+    u_ahb.run(list);
+    expect_bus_status(size_error | flag, "both flags after erroneous W1C of SIZE_ERROR");
+    u_ahb.write(REG_STATUS, flag);
+    expect_bus_status(size_error, "SIZE_ERROR alone");
+    u_ahb.expect_read(12'h800, 32'h0, "unmapped read beside SIZE_ERROR");
+    u_ahb.write(REG_STATUS, size_error);
+    expect_bus_status(flag, "BUS_ERROR alone");
+    u_ahb.write(REG_STATUS, size_error | flag);
+    expect_bus_status(32'h0, "both flags cleared");
+
+    // rst_n leaves the flag alone, hresetn clears it
+    u_ahb.expect_read(12'h008, 32'h0, "read of 0x008");
+    core_reset();
+    repeat (6) @(posedge hclk);
+    expect_bus_status(flag, "BUS_ERROR after rst_n");
+    u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
+    expect_bus_status(32'h0, "BUS_ERROR after hresetn", AFTER_FABRIC_RESET);
+  endtask
+
+  // hresetn in the address phase and in each cycle of the ERROR, then a
+  // transfer in the first cycle after the release
+  task automatic bus_resets();
+    for (int write = 0; write < 2; write++)
+      for (int cycle = 0; cycle < 3; cycle++) begin
+        transfer_t list[$];
+        string what = $sformatf("hresetn in cycle %0d of an erroneous %s", cycle, direction(write));
+        list.push_back(write ? write_op(12'h00A, 32'hFFFF_FFFF, 3'd1) : read_op(12'hFF8));
+        fork
+          u_ahb.run(list);
+          u_ahb.reset_pulse(FABRIC_RESET_CYCLES, cycle);
+        join
+        if (list[0].response != RESPONSE_NONE)
+          fail($sformatf("%s: answered %s", what, list[0].response.name()));
+
+        list.delete();
+        if (write) list.push_back(read_op(12'h008));
+        list.push_back(read_op(REG_STATUS));
+        list.push_back(write_op(REG_STATUS, 32'h1 << STATUS_BUS_ERROR));
+        list.push_back(read_op(REG_STATUS));
+        u_ahb.run(list, 1'b1);
+        expect_responses(list, what);
+        if ((list[write].data & AFTER_FABRIC_RESET) !== (write ? 32'h1 << STATUS_BUS_ERROR : 32'h0)
+            || (list[write + 2].data & AFTER_FABRIC_RESET) !== 32'h0)
+          fail($sformatf("%s: STATUS 0x%08h after the release, 0x%08h after W1C", what, list[write].data,
+                         list[write + 2].data));
+      end
+  endtask
+
+  task automatic test_bus_errors();
+    string parts [6] = '{"isolated", "classes", "okay", "back_to_back", "flag", "resets"};
+    string only = "";
+    bit found = 1'b0;
+    void'($value$plusargs("part=%s", only));
+    foreach (parts[i]) begin
+      int unsigned errors_before = errors;
+      if (only != "" && only != parts[i]) continue;
+      found = 1'b1;
+      both_resets();
+      case (parts[i])
+        "isolated":     bus_isolated();
+        "classes":      bus_classes();
+        "okay":         bus_okay();
+        "back_to_back": bus_back_to_back();
+        "flag":         bus_flag();
+        "resets":       bus_resets();
+      endcase
+      $display("bus errors, %s: %0d errors", parts[i], errors - errors_before);
+    end
+    if (!found) fail($sformatf("no part %s of the bus error test", only));
+  endtask
+
   // Test: a short run for the four-state simulator
   task automatic test_xcheck();
     run_case("small_a");
@@ -1041,6 +1477,7 @@
       "damping":      test_damping();
       "out_stall":    test_out_stall();
       "registers":    test_registers();
+      "bus_errors":   test_bus_errors();
       "resets":       test_resets();
       "commit_sweep": test_commit_sweep();
       "xcheck":       test_xcheck();
--- a/tb/fusion_blender_tb_pkg.sv
+++ b/tb/fusion_blender_tb_pkg.sv
@@ -10,8 +10,10 @@
   localparam logic [11:0] REG_OUT_SIZE    = 12'h010;
   localparam logic [11:0] REG_SRC_SIZE    = 12'h014;
   localparam logic [11:0] REG_H0          = 12'h020;
+  localparam logic [11:0] REG_H1          = 12'h024;
   localparam logic [11:0] REG_H2          = 12'h028;
   localparam logic [11:0] REG_BORDER      = 12'h044;
+  localparam logic [11:0] REG_FILTER      = 12'h048;
 
   // STATUS bits
   localparam int STATUS_CORE_RESET    = 0;
@@ -20,6 +22,7 @@
   localparam int STATUS_SIZE_ERROR    = 3;
   localparam int STATUS_COMMIT_LOST   = 4;
   localparam int STATUS_WEIGHTS_VALID = 5;
+  localparam int STATUS_BUS_ERROR     = 6;
 
   // Live registers: offset, reset value, implemented bits
   typedef struct packed {
@@ -52,8 +55,15 @@
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
   localparam logic [1:0] TRANS_BUSY   = 2'b01;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
+  localparam logic [1:0] TRANS_SEQ    = 2'b11;
 
-  // One address phase a cycle; data holds the read data after a run
+  // Slave response of a transfer; NONE when it was never taken, or when
+  // hresetn cut its data phase
+  typedef enum logic [1:0] {RESPONSE_NONE, RESPONSE_OKAY, RESPONSE_ERROR} response_t;
+
+  // One address phase a cycle, held while the slave stretches the data phase
+  // before it. A transfer marked cancel is replaced by IDLE when it meets the
+  // first cycle of an ERROR. After a run, data holds the read data.
   typedef struct {
     logic        select;
     logic [1:0]  trans;
@@ -62,23 +72,51 @@
     logic [2:0]  size;
     logic [31:0] data;
     logic        ready;
+    bit          cancel;
+    response_t   response;
   } transfer_t;
 
   function automatic transfer_t write_op(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
-    transfer_t op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b1, address: address, size: size, data: data, ready: 1'b1};
+    transfer_t op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b1, address: address, size: size, data: data,
+                      ready: 1'b1, cancel: 1'b0, response: RESPONSE_NONE};
     return op;
   endfunction
 
   function automatic transfer_t read_op(logic [11:0] address, logic [2:0] size = 3'd2);
-    transfer_t op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b0, address: address, size: size, data: '0, ready: 1'b1};
+    transfer_t op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b0, address: address, size: size, data: '0,
+                      ready: 1'b1, cancel: 1'b0, response: RESPONSE_NONE};
     return op;
   endfunction
 
   function automatic transfer_t idle_op();
-    transfer_t op = '{select: 1'b0, trans: TRANS_IDLE, write: 1'b0, address: '0, size: 3'd2, data: '0, ready: 1'b1};
+    transfer_t op = '{select: 1'b0, trans: TRANS_IDLE, write: 1'b0, address: '0, size: 3'd2, data: '0,
+                      ready: 1'b1, cancel: 1'b0, response: RESPONSE_NONE};
     return op;
   endfunction
 
+  // A literal pair in ?: would be padded to the longer one's width
+  function automatic string direction(logic write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  function automatic string response_name(logic error);
+    if (error) return "ERROR";
+    return "OKAY";
+  endfunction
+
+  // Register map: CTRL, STATUS and FRAME_COUNT to FILTER; 0x008 is a hole
+  function automatic bit mapped_word(logic [11:0] address);
+    logic [11:0] word = {address[11:2], 2'b00};
+    return word == REG_CTRL || word == REG_STATUS || (word >= REG_FRAME_COUNT && word <= REG_FILTER);
+  endfunction
+
+  // The slave answers ERROR to any taken transfer outside the map, and to a
+  // write that is not a word-aligned word
+  function automatic bit error_expected(logic [11:0] address, logic write, logic [2:0] size);
+    return !mapped_word(address) || (write && (size != 3'd2 || address[1:0] != 2'b00));
+  endfunction
+
   // Error count of the run
   int unsigned errors = 0;
   localparam int unsigned ERROR_LIMIT = 40;
--- a/tb/port_monitor.sv
+++ b/tb/port_monitor.sv
@@ -16,7 +16,14 @@
   input logic [15:0] out_data,
   input logic        hclk,
   input logic        hresetn,
+  input logic        hsel,
+  input logic [11:0] haddr,
+  input logic [1:0]  htrans,
+  input logic        hwrite,
+  input logic [2:0]  hsize,
+  input logic        hready,
   input logic        hreadyout,
+  input logic [31:0] hrdata,
   input logic        hresp,
   input logic [7:0]  scan_out
 );
@@ -101,13 +108,43 @@
     if (out_held) out_held_cycles++;
   end
 
-  // AHB slave answers: no wait state, always OKAY
+  // AHB slave answers: OKAY with no wait state, or the two-cycle ERROR
+  // exactly where the register map asks for it
+  typedef enum {ANSWER_OKAY, ANSWER_FIRST, ANSWER_SECOND} answer_t;
+
   bit fabric_reset_seen = 1'b0;
   bit fabric_armed = 1'b0;
+  bit fabric_cut = 1'b0;
+  answer_t answer = ANSWER_OKAY;
+  bit error_read = 1'b0;
+  logic [11:0] error_address;
+
+  always @(negedge hresetn) fabric_cut = 1'b1;
 
   always @(posedge hclk) begin
-    if (fabric_armed && (hreadyout !== 1'b1 || hresp !== 1'b0))
-      fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
+    bit taken;
+    logic expected_ready, expected_resp;
+
+    if (fabric_cut || !hresetn) answer = ANSWER_OKAY;
+    expected_ready = answer != ANSWER_FIRST;
+    expected_resp = answer != ANSWER_OKAY;
+    if (fabric_armed && (hreadyout !== expected_ready || hresp !== expected_resp))
+      fail($sformatf("hreadyout %b hresp %b, expected %b %b (%s)", hreadyout, hresp, expected_ready, expected_resp,
+                     answer == ANSWER_OKAY ? "OKAY" : $sformatf("ERROR cycle %0d of 0x%03h", answer, error_address)));
+    if (fabric_armed && answer != ANSWER_OKAY && error_read && hrdata !== 32'h0)
+      fail($sformatf("hrdata 0x%08h in ERROR cycle %0d of a read of 0x%03h", hrdata, answer, error_address));
+
+    // Transfer taken at this edge, and the answer it gets
+    taken = hresetn === 1'b1 && hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1;
+    if (answer == ANSWER_FIRST) answer = ANSWER_SECOND;
+    else answer = ANSWER_OKAY;
+    if (taken && error_expected(haddr, hwrite, hsize)) begin
+      answer = ANSWER_FIRST;
+      error_read = !hwrite;
+      error_address = haddr;
+    end
+
+    fabric_cut = 1'b0;
     if (!hresetn) fabric_reset_seen = 1'b1;
     else if (fabric_reset_seen) fabric_armed = 1'b1;
   end
