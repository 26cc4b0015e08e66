--- a/tb/Makefile.inc
+++ b/tb/Makefile.inc
@@ -13,11 +13,11 @@
   RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
 RTL_FILES = $(shell cat rtl/files_ihp.f)
 TB_FILES = tb/fusion_blender_tb_pkg.sv tb/ahb_master.sv tb/frame_store_model.sv tb/sv_source.sv \
-  tb/out_sink.sv tb/port_monitor.sv tb/fusion_blender_harness.sv
+  tb/out_sink.sv tb/port_monitor.sv tb/fusion_blender_harness.sv tb/held_checks.sv
 MODEL_FILES = tb/sg13g2_slgcp_1.sv $(SRAM_MODELS)
 
 VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) \
-  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL \
+  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DHELD_CHECKS \
   --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
 
 RUNS ?= $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
@@ -83,7 +83,8 @@
   hrdata:+test=registers:read_0x \
   error_dropped:+test=bus_errors:OKAY_response,_expected_ERROR \
   bus_error_flag:+test=bus_errors:expected_0x00000040 \
-  id_word:+test=bus_errors,+part=id:OKAY_with_0x46422001,_expected_OKAY_with_0x46422000 \
+  held_flag:+test=output_held:gave_0x00000020,_expected_0x000000a0 \
+  id_word:+test=bus_errors,+part=id:OKAY_with_0x46422000,_expected_OKAY_with_0x46422001 \
   pixel:+test=frame256:frame_0_pixel_1000: \
   stuck_output:+test=frame256:no_output_for \
   five_bursts:+test=frame256:bursts_outstanding \
--- a/tb/fault_injection_tb.sv
+++ b/tb/fault_injection_tb.sv
@@ -87,7 +87,8 @@
                            hresp = 1'b0;
                          end
       "bus_error_flag":  hrdata = block_hrdata & ~32'h40;
-      "id_word":         if (block_hrdata == 32'h4642_2000) hrdata = 32'h4642_2001;
+      "held_flag":       hrdata = block_hrdata & ~32'h80;
+      "id_word":         if (block_hrdata == 32'h4642_2001) hrdata = 32'h4642_2000;
       "pixel":           if (outputs == 1000) out_data = block_out_data ^ 16'h1;
       "stuck_output":    if (outputs >= 5000) out_valid = 1'b0;
       "five_bursts":     if (forged_request) begin
--- a/tb/fusion_blender_harness.sv
+++ b/tb/fusion_blender_harness.sv
@@ -1561,6 +1561,233 @@
     if (!found) fail($sformatf("no part %s of the bus error test", only));
   endtask
 
+  // Test: the OUTPUT_HELD flag, on single frames of commit_ab's set A.
+  // DAMP 16 makes every frame of that set alike, whatever ran before.
+  localparam logic [31:0] HELD = 32'h1 << STATUS_OUTPUT_HELD;
+  localparam logic [31:0] IDLE_STATUS = 32'h1 << STATUS_WEIGHTS_VALID;
+  localparam int unsigned MIDDLE_HOLD = 40;
+  localparam int unsigned LONG_PIN = 300;
+
+  task automatic commit_single_frame();
+    transfer_t list[$];
+    add_phase_writes(0, list);
+    list.push_back(write_op(REG_FRAME_COUNT, 32'h1));
+    list.push_back(write_op(REG_CTRL, 32'h1));
+    u_ahb.run(list);
+  endtask
+
+  // One frame from idle. With hold set the output is held for a while from
+  // the frame's middle; without it, out_ready is low only before the first
+  // pixel, which no hold is. Returns the cycles in which a pixel was held.
+  task automatic held_frame(string what, bit hold, output longint unsigned held);
+    longint unsigned held_start = u_monitor.out_held_cycles;
+    u_source.start(first_sv[0], frame_sv[0]);
+    u_sink.arm(what, first_out[0], frame_out[0], frame_out[0]);
+    commit_single_frame();
+    if (hold) wait_received(frame_out[0] / 2, what);
+    u_sink.hold(MIDDLE_HOLD);
+    wait_output(what);
+    wait_idle(what);
+    held = u_monitor.out_held_cycles - held_start;
+    if (hold && held == 0) fail($sformatf("%s: no pixel was held", what));
+    if (!hold && held != 0) fail($sformatf("%s: %0d cycles with a pixel held", what, held));
+  endtask
+
+  // Poll until the core has taken the committed set
+  task automatic wait_taken(string what, output logic [31:0] status);
+    for (int i = 0; i < 50; i++) begin
+      read_status(status);
+      if (!status[STATUS_COPY_PENDING]) return;
+    end
+    fail($sformatf("%s: COPY_PENDING still set, STATUS 0x%08h", what, status));
+  endtask
+
+  // hresetn alone, then STATUS read in the first three cycles after it
+  task automatic held_fabric_reset(logic [2:0] expected, string what);
+    transfer_t list[$];
+    u_ahb.reset_pulse(FABRIC_RESET_CYCLES);
+    repeat (3) list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list, 1'b1);
+    if (rst_n !== 1'b1) fail($sformatf("%s: rst_n is %b", what, rst_n));
+    foreach (list[i])
+      if (list[i].response != RESPONSE_OKAY || list[i].data[31:8] !== '0
+          || list[i].data[STATUS_OUTPUT_HELD] !== expected[i])
+        fail($sformatf("%s: read %0d after hresetn got %s with STATUS 0x%08h, expected bit 7 %b", what, i + 1,
+                       list[i].response.name(), list[i].data, expected[i]));
+  endtask
+
+  // Three frames in a row, one set each, every set committed while the frame
+  // before it runs. The middle frame's last pixel is held for pin cycles, and
+  // the take of the third set follows its acceptance by two cycles. With
+  // early set, bit 7 is also written while that pixel is held.
+  task automatic held_sets_in_row(int unsigned pin, bit early);
+    string what = $sformatf("output held, sets in a row with the last pixel held %0d cycles", pin);
+    longint unsigned held_start;
+    logic [31:0] status;
+    transfer_t list[$];
+
+    expect_status('0, HELD, {what, ", before"});
+    u_source.start(first_sv[0], 3 * frame_sv[0]);
+    held_start = u_monitor.out_held_cycles;
+
+    // Frame 0 without a hold, set 1 committed during it
+    u_sink.arm({what, ", frame 0"}, first_out[0], frame_out[0], frame_out[0]);
+    commit_single_frame();
+    wait_received(frame_out[0] / 2, what);
+    commit_single_frame();
+    wait_output({what, ", frame 0"});
+    u_sink.arm({what, ", frame 1"}, first_out[0], frame_out[0], frame_out[0]);
+    wait_taken({what, ", set 1"}, status);
+    if (status[STATUS_OUTPUT_HELD] !== 1'b0 || status[STATUS_COMMIT_LOST] || u_monitor.out_held_cycles != held_start)
+      fail($sformatf("%s: STATUS 0x%08h after frame 0, %0d cycles held", what, status,
+                     u_monitor.out_held_cycles - held_start));
+
+    // Frame 1, set 2 committed in its middle and its last pixel held
+    wait_received(frame_out[0] / 2, what);
+    commit_single_frame();
+    read_status(status);
+    if (!status[STATUS_COPY_PENDING] || status[STATUS_COMMIT_LOST])
+      fail($sformatf("%s: STATUS 0x%08h after the commit of set 2", what, status));
+    u_sink.pin(frame_out[0] - 1, pin);
+    if (early) begin
+      // W1C while held is 1, before the take: the set wins
+      wait_received(frame_out[0] - 1, what);
+      for (int i = 0; i < 20; i++) begin
+        read_status(status);
+        if (status[STATUS_OUTPUT_HELD]) break;
+      end
+      list.push_back(write_op(REG_STATUS, HELD));
+      list.push_back(read_op(REG_STATUS));
+      u_ahb.run(list);
+      if (!status[STATUS_OUTPUT_HELD] || list[1].data[STATUS_OUTPUT_HELD] !== 1'b1
+          || list[1].data[STATUS_COPY_PENDING] !== 1'b1 || u_sink.received >= frame_out[0])
+        fail($sformatf("%s: STATUS 0x%08h before the W1C, 0x%08h after it, %0d of %0d pixels taken", what,
+                       status, list[1].data, u_sink.received, frame_out[0]));
+    end
+    wait_output({what, ", frame 1"});
+    u_sink.arm({what, ", frame 2"}, first_out[0], frame_out[0], frame_out[0]);
+    if (u_monitor.out_held_cycles - held_start != pin)
+      fail($sformatf("%s: %0d cycles held in frame 1", what, u_monitor.out_held_cycles - held_start));
+
+    // The take of set 2 has cleared held, and bit 7 keeps frame 1's hold
+    wait_taken({what, ", set 2"}, status);
+    if (status[STATUS_OUTPUT_HELD] !== 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h after the take that followed the hold", what, status));
+    $display("%s: STATUS 0x%08h after the take of set 2", what, status);
+    read_status(status);
+    if (status[STATUS_OUTPUT_HELD] !== 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h at the second read after the take", what, status));
+
+    // W1C after the take sticks, and frame 2 has no hold
+    list.delete();
+    list.push_back(write_op(REG_STATUS, HELD));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    if (list[1].data[STATUS_OUTPUT_HELD] !== 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h after the W1C that followed the take", what, list[1].data));
+    held_start = u_monitor.out_held_cycles;
+    wait_output({what, ", frame 2"});
+    wait_idle({what, ", frame 2"});
+    if (u_monitor.out_held_cycles != held_start)
+      fail($sformatf("%s: %0d cycles held in frame 2", what, u_monitor.out_held_cycles - held_start));
+    expect_status(IDLE_STATUS, 32'hFFFF_FFFF, {what, ", after frame 2"});
+  endtask
+
+  task automatic test_output_held();
+    transfer_t list[$];
+    longint unsigned held;
+
+    both_resets();
+    load_case("commit_ab");
+    check_commit_case();
+    expect_status('0, 32'hFFFF_FFFF, "output held, STATUS after reset");
+
+    // No hold, no flag, also with out_ready low while idle
+    held_frame("output held, frame without a hold", 1'b0, held);
+    expect_status(IDLE_STATUS, 32'hFFFF_FFFF, "output held, after a frame without a hold");
+    u_sink.hold(MIDDLE_HOLD);
+    repeat (2 * MIDDLE_HOLD) @(posedge clk);
+    if (u_monitor.out_held_cycles != 0)
+      fail($sformatf("output held: %0d cycles with a pixel held while idle", u_monitor.out_held_cycles));
+    expect_status(IDLE_STATUS, 32'hFFFF_FFFF, "output held, after out_ready low while idle");
+
+    // A held pixel sets the flag. The core's held stays 1 with no take after
+    // it, so a W1C does not stick.
+    held_frame("output held, frame held in its middle", 1'b1, held);
+    expect_status(IDLE_STATUS | HELD, 32'hFFFF_FFFF, "output held, after a held frame");
+    list.push_back(write_op(REG_STATUS, HELD));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    if (list[1].data !== (IDLE_STATUS | HELD))
+      fail($sformatf("output held, W1C while held is 1: STATUS 0x%08h", list[1].data));
+
+    // hresetn alone while held is 1: bit 7 reads 0, 0, then 1
+    held_fabric_reset(3'b100, "output held, hresetn with held 1");
+    repeat (4) @(posedge hclk);
+    expect_status(IDLE_STATUS | HELD, 32'hFFFF_FFFF, "output held, after hresetn with held 1");
+
+    // rst_n alone leaves bit 7 and clears held. hresetn then clears bit 7,
+    // and nothing sets it again.
+    fork
+      core_reset();
+      begin
+        wait (!rst_n);
+        repeat (4) @(posedge hclk);
+        expect_status(32'h1 << STATUS_CORE_RESET | HELD, 32'hFFFF_FF81, "output held, in rst_n");
+      end
+    join
+    repeat (6) @(posedge hclk);
+    expect_status(HELD, 32'hFFFF_FFFF, "output held, after rst_n");
+    held_fabric_reset(3'b000, "output held, hresetn with held 0");
+    repeat (8) @(posedge hclk);
+    expect_status('0, 32'hFFFF_FFFF, "output held, after hresetn with held 0");
+
+    // After rst_n only a word write to STATUS with bit 7 set clears the
+    // flag, and that sticks
+    held_frame("output held, frame held before rst_n", 1'b1, held);
+    expect_status(IDLE_STATUS | HELD, 32'hFFFF_FFFF, "output held, held frame before rst_n");
+    core_reset();
+    repeat (6) @(posedge hclk);
+    list.delete();
+    list.push_back(read_op(REG_STATUS));
+    list.push_back(write_op(REG_STATUS, ~HELD));
+    list.push_back(write_op(REG_STATUS, HELD, 3'd0));
+    list.push_back(write_op(REG_BORDER, HELD));
+    list.push_back(write_op(REG_CTRL, HELD));
+    list.push_back(read_op(REG_STATUS));
+    list.push_back(write_op(REG_STATUS, 32'h1 << STATUS_BUS_ERROR));
+    list.push_back(read_op(REG_STATUS));
+    list.push_back(write_op(REG_STATUS, HELD));
+    list.push_back(read_op(REG_STATUS));
+    u_ahb.run(list);
+    expect_responses(list, "output held, writes after rst_n");
+    if (list[0].data !== HELD || list[5].data !== (HELD | 32'h1 << STATUS_BUS_ERROR) || list[7].data !== HELD
+        || list[9].data !== 32'h0)
+      fail($sformatf("output held, writes after rst_n: STATUS 0x%08h, then 0x%08h, 0x%08h and 0x%08h", list[0].data,
+                     list[5].data, list[7].data, list[9].data));
+    repeat (8) @(posedge hclk);
+    expect_status('0, 32'hFFFF_FFFF, "output held, some cycles after the W1C that followed rst_n");
+
+    // The hold at a frame's end, one cycle long and then long enough for a
+    // W1C before the take
+    held_sets_in_row(1, 1'b0);
+    held_sets_in_row(LONG_PIN, 1'b1);
+
+    // The bound checks must have watched takes and a rising held
+    if (held_checks_bound != 0) begin
+      if (takes_seen == 0 || held_rises_seen == 0)
+        fail($sformatf("output held: the bound checks saw %0d takes and %0d rises of held", takes_seen,
+                       held_rises_seen));
+      $display("output held: the bound checks saw %0d takes and %0d rises of held", takes_seen, held_rises_seen);
+    end else begin
+`ifdef HELD_CHECKS
+      fail("output held: the checks of the held flag are not bound");
+`else
+      $display("output held: no bound checks of the held flag in this build");
+`endif
+    end
+  endtask
+
   // Test: a short run for the four-state simulator
   task automatic test_xcheck();
     run_case("small_a");
@@ -1606,10 +1833,16 @@
       "warp":         test_warp(seed);
       "damping":      test_damping();
       "out_stall":    test_out_stall();
-      "registers":    test_registers();
+      // The registers' run carries the held flag's cases too, since the
+      // sign-off bench takes at most 12 runs
+      "registers":    begin
+                        test_registers();
+                        test_output_held();
+                      end
       "bus_errors":   test_bus_errors();
       "resets":       test_resets();
       "commit_sweep": test_commit_sweep();
+      "output_held":  test_output_held();
       "xcheck":       test_xcheck();
       "case":         test_case();
       default:        fail($sformatf("unknown test %s", test));
--- a/tb/fusion_blender_tb_pkg.sv
+++ b/tb/fusion_blender_tb_pkg.sv
@@ -24,9 +24,10 @@
   localparam int STATUS_COMMIT_LOST   = 4;
   localparam int STATUS_WEIGHTS_VALID = 5;
   localparam int STATUS_BUS_ERROR     = 6;
+  localparam int STATUS_OUTPUT_HELD   = 7;
 
-  // ID: part 0x4642, base layers of release 2.0, metal revision 0
-  localparam logic [31:0] ID_VALUE = 32'h4642_2000;
+  // ID: part 0x4642, base layers of release 2.0, metal revision 1
+  localparam logic [31:0] ID_VALUE = 32'h4642_2001;
 
   // Live registers: offset, reset value, implemented bits
   typedef struct packed {
@@ -124,6 +125,12 @@
         || (write && (size != 3'd2 || address[1:0] != 2'b00 || {address[11:2], 2'b00} == REG_ID));
   endfunction
 
+  // What the bound checks of the held flag saw. They exist in RTL runs only,
+  // since a netlist has neither the take nor the flag by name.
+  int unsigned held_checks_bound = 0;
+  longint unsigned takes_seen = 0;
+  longint unsigned held_rises_seen = 0;
+
   // Error count of the run
   int unsigned errors = 0;
   localparam int unsigned ERROR_LIMIT = 40;
--- a/tb/held_checks.sv
+++ b/tb/held_checks.sv
@@ -0,0 +1,35 @@
+// Checks on the core's held flag and the take of a set, bound into the RTL
+module held_checks (
+  input logic clk,
+  input logic rst_n,
+  input logic out_valid,
+  input logic take,
+  input logic held
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+  import fusion_blender_tb_pkg::*;
+
+  initial held_checks_bound++;
+
+  // Activity counts, so that a run that never takes a set or never holds
+  // the output can be told from one that passed the checks
+  logic held_last = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && take === 1'b1) takes_seen++;
+    if (rst_n === 1'b1 && held === 1'b1 && held_last !== 1'b1) held_rises_seen++;
+    held_last <= held;
+  end
+
+  take_between_pixels: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> !out_valid)
+    else fail($sformatf("%m: a set taken in a cycle with out_valid %b", out_valid));
+
+  // Once set, held stays 1 for three cycles at the least
+  held_three_cycles: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                      $fell(held) |-> $past(held, 2) && $past(held, 3))
+    else fail($sformatf("%m: held fell less than three cycles after it was set"));
+
+endmodule
+
+bind config_sync held_checks u_held_checks (.clk, .rst_n, .out_valid, .take, .held (output_held));
--- a/tb/out_sink.sv
+++ b/tb/out_sink.sv
@@ -33,6 +33,13 @@
 
   int ready_percent = 100;
   longint unsigned hold_cycles = 0;
+
+  // One pixel of the armed range held for a number of cycles in which it is
+  // offered: out_ready is low from the edge at which it becomes the next
+  // pixel until it has been offered that often
+  int pinned_pixel = -1;
+  int unsigned pinned_cycles = 0;
+  int unsigned pinned_seen = 0;
   logic [31:0] random_state = 32'h0D15_EA5E;
 
   realtime last_accept = 0.0;
@@ -94,6 +101,12 @@
     hold_cycles = cycles;
   endtask
 
+  task automatic pin(int unsigned index, int unsigned cycles);
+    pinned_pixel = index;
+    pinned_cycles = cycles;
+    pinned_seen = 0;
+  endtask
+
   function automatic void report(int unsigned index, logic [15:0] data);
     mismatches++;
     if (mismatches > REPORT_LIMIT) return;
@@ -139,7 +152,11 @@
         last_accept = $realtime;
         take(out_data);
       end
-      if (hold_cycles != 0) begin
+      if (pinned_pixel >= 0 && received == pinned_pixel) begin
+        if (out_valid && !out_ready) pinned_seen++;
+        out_ready <= pinned_seen >= pinned_cycles;
+        if (pinned_seen >= pinned_cycles) pinned_pixel = -1;
+      end else if (hold_cycles != 0) begin
         hold_cycles--;
         out_ready <= 1'b0;
       end else begin
