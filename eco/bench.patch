diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,6 +66,7 @@
    "tb/models/sky130_fd_sc_hd__mux2_2.v",
    "tb/models/sky130_fd_sc_hd__clkdlybuf4s50_1.v",
    "tb/models/sky130_fd_sc_hd__sdlclkp_4.sv",
+   "tb/models/sky130_fd_sc_hd__conb_1.v",
    "tb/result_stream_checker.sv",
    "tb/sts_combiner_tb.sv"
   ],
diff -ruN a/tb/models/sky130_fd_sc_hd__conb_1.v b/tb/models/sky130_fd_sc_hd__conb_1.v
--- a/tb/models/sky130_fd_sc_hd__conb_1.v
+++ b/tb/models/sky130_fd_sc_hd__conb_1.v
@@ -0,0 +1,10 @@
+// Simulation model of the kit's tie cell, without power pins
+module sky130_fd_sc_hd__conb_1 (
+  output wire HI,
+  output wire LO
+);
+
+  assign HI = 1'b1;
+  assign LO = 1'b0;
+
+endmodule
diff -ruN a/tb/sts_combiner_tb.sv b/tb/sts_combiner_tb.sv
--- a/tb/sts_combiner_tb.sv
+++ b/tb/sts_combiner_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [7:0] REG_CHECKS      = 8'h2C;
   localparam logic [7:0] REG_FREQ_EST    = 8'h30;
   localparam logic [7:0] REG_IRQ_STATUS  = 8'h34;
+  localparam logic [7:0] REG_ID          = 8'h38;
 
   localparam int CONFIG_REGS = 7;
   localparam logic [31:0] CONFIG_RESET [CONFIG_REGS] = '{32'h0000_0006, 32'h0000_0040, 32'h0000_0000, 32'h1000_6000,
@@ -31,6 +32,7 @@
   localparam logic [31:0] FLAG_DROPPED = 32'h200;
 
   localparam logic [31:0] STATUS_VALID = 32'h8;
+  localparam logic [31:0] ID_VALUE     = 32'h5354_0100;
   localparam logic [1:0]  PHASE_IDLE = 2'd0, PHASE_RECEIVE = 2'd1, PHASE_TRACK = 2'd2, PHASE_COMBINE = 2'd3;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00, HTRANS_BUSY = 2'b01, HTRANS_NONSEQ = 2'b10, HTRANS_SEQ = 2'b11;
@@ -751,6 +753,7 @@
   bit inject_tap = 1'b1;
   logic [7:0]  first_access_addr = REG_BLOCKS;
   logic [31:0] first_access_data;
+  int          reset_pulses = 0;
 
   task automatic assert_resets(input bit core, input bit ahb);
     if (core) begin
@@ -764,16 +767,19 @@
   endtask
 
   // Each reset at its minimum length. A tap and an AHB read follow in the first cycle after a release, the read
-  // only after hresetn where both are given, since the two releases are closer than one transfer.
+  // only after hresetn where both are given, since the two releases are closer than one transfer. That read takes
+  // BLOCKS and ID in turn.
   task automatic pulse_resets(input bit core, input bit ahb);
     assert_resets(core, ahb);
+    first_access_addr = reset_pulses % 2 == 0 ? REG_BLOCKS : REG_ID;
+    reset_pulses++;
     fork
       begin
         if (ahb) begin
           #(ahb_reset_ns);
           hresetn = 1'b1;
           if (inject_tap && !core) first_tap(1'b0);
-          first_access(1'b0);
+          first_access();
         end
       end
       begin
@@ -781,7 +787,7 @@
           #(core_reset_ns);
           rst_n = 1'b1;
           if (inject_tap) first_tap(1'b1);
-          if (!ahb) first_access(1'b1);
+          if (!ahb) first_access();
         end
       end
     join
@@ -803,13 +809,18 @@
     join_none
   endtask
 
-  // After hresetn the slave may still hold its own synchronized reset, so only the response is judged
-  task automatic first_access(input bit check_value);
+  // The slave holds its own synchronized reset for two hclk edges after hresetn, yet the read must return the
+  // addressed register. The other of BLOCKS and ID is read next.
+  task automatic first_access();
     logic [7:0] addr = first_access_addr;
     ahb_start(1'b0, addr, 3'd2, 32'h0, 1'b0, 1'b1);
     first_access_data = reply_data;
-    if (check_value)
-      check_word("AHB read in the first cycle after rst_n", first_access_data, config_shadow[addr[4:2]]);
+    check_word($sformatf("AHB read of %02h in the first cycle after a reset", addr), first_access_data,
+               addr == REG_ID ? ID_VALUE : config_shadow[addr[4:2]]);
+    if (addr == REG_ID)
+      ahb_expect(REG_BLOCKS, config_shadow[1], "BLOCKS read after a reset");
+    else
+      ahb_expect(REG_ID, ID_VALUE, "ID read after a reset");
   endtask
 
   task automatic reset_both();
@@ -947,12 +958,21 @@
     return STATUS_VALID | {24'h0, 4'(done_since_reset), 1'b0, armed, phase};
   endfunction
 
-  // One packet of the loaded case, start to finish
+  // One packet of the loaded case, start to finish, with an ID read while the stream runs
   task automatic run_packet(input int packet, input int scope = CHECK_ALL);
     int offset = count_offset(packet);
     extend_watchdog(packet_cycles[packet] + 4 * RESULT_TIMEOUT);
     expect_packet(packet);
-    drive_steps(packet_step_first[packet], packet_step_end[packet]);
+    hook_step = quiet_step(packet);
+    hook_hit = 1'b0;
+    fork
+      drive_steps(packet_step_first[packet], packet_step_end[packet]);
+      begin
+        wait (hook_hit);
+        ahb_expect(REG_ID, ID_VALUE, $sformatf("ID during %s packet %0d", case_name, packet));
+      end
+    join
+    hook_step = -1;
     wait_results();
     check_expects(packet, scope, offset);
   endtask
@@ -1010,6 +1030,22 @@
     return -1;
   endfunction
 
+  // Tap 32 of STS window 0, else of the preamble, with no bus step of the stream in the 16 steps from there, so that a
+  // read at that tap never meets the stream's own writes. -1 if there is none, and the hook then fires at the end.
+  function automatic int quiet_step(input int packet);
+    int index;
+    bit quiet;
+    for (int window = 0; window >= -1; window--) begin
+      index = tap_step(packet, window, 32);
+      if (index < 0 || index >= packet_step_end[packet] || case_steps[index].kind != STEP_TAP) continue;
+      quiet = 1'b1;
+      for (int next = index; next < index + 16 && next < packet_step_end[packet]; next++)
+        if (case_steps[next].kind inside {STEP_CFG, STEP_ARM}) quiet = 1'b0;
+      if (quiet) return index;
+    end
+    return -1;
+  endfunction
+
   // Tests
   bit irq_before = 1'b0;
 
@@ -1403,6 +1439,7 @@
       ahb_expect(8'(4 * index), CONFIG_RESET[index], "reset value");
     for (logic [7:0] addr = REG_STATUS; addr <= REG_IRQ_STATUS; addr += 4)
       ahb_expect(addr, 32'h0, "status register with the core in reset");
+    ahb_expect(REG_ID, ID_VALUE, "ID with the core in reset");
     if (irq !== 1'b0) fail("irq after reset");
     if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB outputs not idle after reset");
 
@@ -1412,12 +1449,15 @@
     ahb_expect(REG_CTRL, 32'h6, "CTRL after writes refused in core reset");
     ahb_write(REG_CTRL, 32'h7, 3'd0, 1'b1);
     ahb_expect(REG_CTRL, 32'h6, "CTRL after a byte write refused in core reset");
+    ahb_write(REG_ID, ~ID_VALUE, 3'd2, 1'b1);
+    ahb_expect(REG_ID, ID_VALUE, "ID after a write refused in core reset");
 
     rst_n = 1'b1;
     wait_status_valid(status);
     check_word("STATUS after reset", status, STATUS_VALID);
     for (logic [7:0] addr = REG_ERROR; addr <= REG_IRQ_STATUS; addr += 4)
       ahb_expect(addr, 32'h0, "status register after the first copy");
+    ahb_expect(REG_ID, ID_VALUE, "ID after the first copy");
     if (irq !== 1'b0) fail("irq after the first status copy");
   endtask
 
@@ -1438,19 +1478,27 @@
   endtask
 
   task automatic check_errors();
-    logic [7:0]  unmapped [8] = '{8'h1C, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};
+    logic [7:0]  unmapped [8] = '{8'h1C, 8'h3C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hC4, 8'hFC};
     logic [31:0] data;
     foreach (unmapped[index]) begin
       ahb_write(unmapped[index], next_random(test_random), 3'd2, 1'b1);
       ahb_read(unmapped[index], data, 3'd2, 1'b1);
     end
     ahb_write(8'h1D, 32'hFF, 3'd0, 1'b1);
-    ahb_write(8'h3A, 32'hFFFF, 3'd1, 1'b1);
+    ahb_write(8'h3E, 32'hFFFF_0000, 3'd1, 1'b1);
     for (logic [7:0] addr = REG_STATUS; addr <= REG_FREQ_EST; addr += 4) begin
       ahb_write(addr, 32'hFFFF_FFFF, 3'd2, 1'b1);
       ahb_write(addr + 8'd1, 32'hFF00, 3'd0, 1'b1);
       ahb_expect(addr, addr == REG_STATUS ? STATUS_VALID : 32'h0, "read-only register after a refused write");
     end
+
+    // ID refuses writes of every size and lane, each carrying the inverse of its value
+    ahb_expect(REG_ID, ID_VALUE, "ID");
+    for (int size = 0; size < 3; size++)
+      for (int offset = 0; offset < 4; offset += 1 << size) begin
+        ahb_write(REG_ID + 8'(offset), ~ID_VALUE, 3'(size), 1'b1);
+        ahb_expect(REG_ID, ID_VALUE, $sformatf("ID after a refused size %0d write at %02h", size, REG_ID + offset));
+      end
     check_config_registers("after ERROR responses");
   endtask
 
@@ -1800,6 +1848,7 @@
     check_word("formatter saturations in test mode", data & 32'hFFFF,
                packet_expect(packet, REG_SATURATION, 32'h0) & 32'hFFFF);
     ahb_expect(REG_FREQ_EST, packet_expect(packet, REG_FREQ_EST, 32'h0), "FREQ_EST after a packet in test mode");
+    ahb_expect(REG_ID, ID_VALUE, "ID after a packet in test mode");
     check_config_registers("after both resets in test mode");
   endtask
 
