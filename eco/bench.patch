diff --git a/tb/ldl_preprocessor_tb.sv b/tb/ldl_preprocessor_tb.sv
--- a/tb/ldl_preprocessor_tb.sv
+++ b/tb/ldl_preprocessor_tb.sv
@@ -26,12 +26,14 @@ module ldl_preprocessor_tb;
   localparam logic [11:0] REG_INT_ENABLE = 12'h014;
   localparam logic [11:0] REG_PACKETS = 12'h018;
   localparam logic [11:0] REG_TONES = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_4C02;
 
   localparam logic [31:0] INT_PULLED = 32'h1;
   localparam logic [31:0] INT_PUSH_LOST = 32'h2;
   localparam logic [31:0] INT_PIVOT = 32'h4;
   localparam logic [31:0] INT_SEQUENCE = 32'h8;
+  localparam logic [31:0] INT_SATURATION = 32'h10;
+  localparam logic [31:0] INT_ALL = 32'h1F;
   localparam int STATUS_WAITING = 2;
   localparam int STATUS_BUSY = 3;
   localparam int STATUS_CORE_RESET = 4;
@@ -402,11 +404,11 @@ module ldl_preprocessor_tb;
     $display("");
   endtask
 
-  function automatic logic [1:0] packet_flags(input int first, input int count);
-    logic [1:0] flags;
-    flags = 2'b00;
+  function automatic logic [2:0] packet_flags(input int first, input int count);
+    logic [2:0] flags;
+    flags = 3'b000;
     for (int p = first; p < first + count; p++) begin
-      flags |= flag_mem[p][1:0];
+      flags |= flag_mem[p][2:0];
     end
     return flags;
   endfunction
@@ -560,6 +562,8 @@ module ldl_preprocessor_tb;
     logic valid_before;
     if (ready_mode == 0) begin
       ready_next = 1'b1;
+    end else if (ready_mode == 2) begin
+      ready_next = 1'b0;
     end else if (long_stall_left > 0) begin
       ready_next = 1'b0;
       long_stall_left--;
@@ -818,14 +822,14 @@ module ldl_preprocessor_tb;
   endtask
 
   // Counters, flags and an idle block at the end of a run
-  task automatic final_checks(input logic [1:0] flags);
+  task automatic final_checks(input logic [2:0] flags);
     logic [31:0] status;
     if (out_index != out_limit) begin
       fail($sformatf("%0d of %0d factor beats arrived", out_index - out_first_index, out_limit - out_first_index));
     end
     ahb_read(REG_INT_STATUS, status);
-    if (status[3:2] !== flags) begin
-      fail($sformatf("INT_STATUS 0x%08h: sequence_error and pivot_nonpositive %b, expected %b", status, status[3:2], flags));
+    if (status[4:2] !== flags) begin
+      fail($sformatf("INT_STATUS 0x%08h: gram_saturated, sequence_error and pivot_nonpositive %b, expected %b", status, status[4:2], flags));
     end
     if (status[0] !== 1'b0) begin
       fail($sformatf("INT_STATUS 0x%08h: config pulled left set", status));
@@ -1194,7 +1198,7 @@ module ldl_preprocessor_tb;
 
     // Registers away from their reset values
     ahb_write(REG_CONTROL, 32'h1);
-    ahb_write(REG_INT_ENABLE, 32'hF);
+    ahb_write(REG_INT_ENABLE, INT_ALL);
     expect_register(REG_STATUS, 32'h17, 32'h4, {"STATUS ahead of a QUEUE write cut in its ", phase});
 
     // QUEUE write on the bus
@@ -1427,7 +1431,7 @@ module ldl_preprocessor_tb;
     logic [31:0] status;
     pulse_core_reset();
     ahb_write(REG_CONTROL, 32'h0);
-    ahb_write(REG_INT_STATUS, 32'hF);
+    ahb_write(REG_INT_STATUS, INT_ALL);
     ahb_write(REG_QUEUE, cfg_mem[0]);
     if (kind == WATCH_LEVEL || kind == PUSH_AT_PULL) begin
       ahb_write(REG_QUEUE, cfg_mem[1]);
@@ -1616,7 +1620,7 @@ module ldl_preprocessor_tb;
     ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
     expect_register(REG_CONTROL, '1, 32'h0, "CONTROL after clearing bit 0");
     ahb_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
-    expect_register(REG_INT_ENABLE, '1, 32'hF, "INT_ENABLE after writing ones");
+    expect_register(REG_INT_ENABLE, '1, INT_ALL, "INT_ENABLE after writing ones");
     ahb_write(REG_INT_ENABLE, 32'h0);
     expect_register(REG_INT_ENABLE, '1, 32'h0, "INT_ENABLE after writing zero");
 
@@ -1664,9 +1668,9 @@ module ldl_preprocessor_tb;
     expect_irq(1'b0, "push lost, only config pulled enabled");
     ahb_write(REG_INT_ENABLE, INT_PUSH_LOST);
     expect_irq(1'b1, "push lost enabled");
-    ahb_write(REG_INT_ENABLE, 32'hD);
+    ahb_write(REG_INT_ENABLE, INT_ALL & ~INT_PUSH_LOST);
     expect_irq(1'b0, "push lost masked");
-    ahb_write(REG_INT_ENABLE, 32'hF);
+    ahb_write(REG_INT_ENABLE, INT_ALL);
     expect_irq(1'b1, "all enabled");
 
     // W1C clears only the bits written as one
@@ -1684,7 +1688,7 @@ module ldl_preprocessor_tb;
 
     // A first beat waiting on an empty queue, then two packets back to back
     pulse_core_reset();
-    ahb_write(REG_INT_STATUS, 32'hF);
+    ahb_write(REG_INT_STATUS, INT_ALL);
     ahb_write(REG_CONTROL, 32'h1);
     ahb_write(REG_INT_ENABLE, INT_PULLED);
     prepare_outputs(0, 2);
@@ -1712,40 +1716,350 @@ module ldl_preprocessor_tb;
     $display("CHECKED register map, queue, interrupts, meetings in one cycle, a first beat on an empty queue and two packets with different entries");
   endtask
 
+  // Flags of one finished packet, each enable alone, then the W1C
+  task automatic check_packet_flags(input int p, input string name);
+    logic [31:0] status;
+    logic [2:0] flags;
+    flags = flag_mem[p][2:0];
+    ahb_read(REG_INT_STATUS, status);
+    if (status[4:2] !== flags) begin
+      fail($sformatf("packet %0d: INT_STATUS 0x%08h, expected pivot_nonpositive %b, sequence_error %b and gram_saturated %b",
+                     p, status, flags[0], flags[1], flags[2]));
+    end
+    expect_irq(1'b0, "flags not enabled");
+    ahb_write(REG_INT_ENABLE, INT_PIVOT | INT_SEQUENCE);
+    expect_irq(flags[1:0] != 2'b00, "pivot_nonpositive and sequence_error enabled");
+    ahb_write(REG_INT_ENABLE, INT_SATURATION);
+    expect_irq(flags[2], "gram_saturated enabled");
+    ahb_write(REG_INT_ENABLE, INT_PIVOT | INT_SEQUENCE | INT_SATURATION);
+    expect_irq(flags != 3'b000, "flags enabled");
+    ahb_write(REG_INT_STATUS, INT_PIVOT | INT_SEQUENCE | INT_SATURATION);
+    expect_irq(1'b0, "flags cleared");
+    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS after clearing the flags");
+    ahb_write(REG_INT_ENABLE, INT_PULLED);
+    $display("CHECKED packet %0d of case %s: %0d streams, %0d factor beats compared, pivot_nonpositive %b, sequence_error %b, gram_saturated %b",
+             p, name, packet_streams[p], out_limit - out_first_index, status[2], status[3], status[4]);
+  endtask
+
+  task automatic run_gapped_packet(input int p, input string name);
+    prepare_outputs(p, 1);
+    prepare_estimates(p);
+    fork
+      drive_estimates(p * BEATS_PER_PACKET, BEATS_PER_PACKET);
+      firmware_feed(p, 1);
+    join
+    check_busy();
+    wait (out_index >= out_limit);
+    settle();
+    check_packet_flags(p, name);
+  endtask
+
   // Packets one at a time, with the flags of each
   task automatic test_gapped(input string name);
-    logic [31:0] status;
-    logic [1:0] flags;
     load_case(name);
     cycle_limit = 30000 * packet_count + 20000;
     start_bench();
     configure(INT_PULLED);
     for (int p = 0; p < packet_count; p++) begin
-      prepare_outputs(p, 1);
-      prepare_estimates(p);
-      fork
-        drive_estimates(p * BEATS_PER_PACKET, BEATS_PER_PACKET);
-        firmware_feed(p, 1);
-      join
-      check_busy();
-      wait (out_index >= out_limit);
-      settle();
-      flags = flag_mem[p][1:0];
+      run_gapped_packet(p, name);
+    end
+    final_checks(3'b000);
+  endtask
+
+  // Saturation event
+  // In the first packet of case saturation only tones 0, 128, 192, 256, 320,
+  // 384 and 511 raise gram_saturated, and in the last only tone 511.
+
+  task automatic wait_saturation(input string what);
+    logic [31:0] status;
+    for (int i = 0; i < 100; i++) begin
       ahb_read(REG_INT_STATUS, status);
-      if (status[2] !== flags[0] || status[3] !== flags[1]) begin
-        fail($sformatf("packet %0d: INT_STATUS 0x%08h, expected pivot_nonpositive %b and sequence_error %b", p, status, flags[0], flags[1]));
+      if (status[4] === 1'b1) begin
+        return;
       end
-      expect_irq(1'b0, "flags not enabled");
-      ahb_write(REG_INT_ENABLE, INT_PIVOT | INT_SEQUENCE);
-      expect_irq(flags != 2'b00, "flags enabled");
-      ahb_write(REG_INT_STATUS, INT_PIVOT | INT_SEQUENCE);
-      expect_irq(1'b0, "flags cleared");
-      expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS after clearing the flags");
-      ahb_write(REG_INT_ENABLE, INT_PULLED);
-      $display("CHECKED packet %0d of case %s: %0d streams, %0d factor beats compared, pivot_nonpositive %b, sequence_error %b",
-               p, name, packet_streams[p], out_limit - out_first_index, status[2], status[3]);
-    end
-    final_checks(2'b00);
+    end
+    fail($sformatf("%s: gram_saturated not set within 100 reads of INT_STATUS (0x%08h)", what, status));
+  endtask
+
+  // The input pauses before and after the tone. Nothing new is written in the
+  // pause after it, so a second event there would mean one tone raised two.
+  task automatic offer_saturating_tone(input int tone, inout int next_beat, input string what);
+    drive_estimates(next_beat, 4 * tone - next_beat);
+    core_cycles(100);
+    expect_register(REG_INT_STATUS, INT_SATURATION, 32'h0, {"gram_saturated ahead of ", what});
+    drive_estimates(4 * tone, 4);
+    next_beat = 4 * tone + 4;
+    wait_saturation(what);
+    ahb_write(REG_INT_STATUS, INT_SATURATION);
+    core_cycles(300);
+    expect_register(REG_INT_STATUS, INT_SATURATION, 32'h0, {"gram_saturated 300 cycles after its W1C, input paused after ", what});
+  endtask
+
+  // One entry, the first beats of the saturating packet and reads of
+  // INT_STATUS after CONTROL is enabled, with an optional W1C of bit 4
+  task automatic saturation_attempt(input int w1c_slot, output logic [31:0] final_int);
+    logic [31:0] status;
+    pulse_core_reset();
+    ahb_write(REG_CONTROL, 32'h0);
+    ahb_write(REG_INT_STATUS, INT_ALL);
+    ahb_write(REG_QUEUE, cfg_mem[0]);
+    prepare_estimates(0);
+    fork
+      drive_estimates(0, 4);
+    join_none
+    core_cycles(80);
+    ahb_read(REG_STATUS, status);
+    if (status[STATUS_WAITING] !== 1'b1 || status[1:0] !== 2'd1) begin
+      fail($sformatf("STATUS 0x%08h with the saturating tone offered, CONTROL disabled and one entry queued", status));
+    end
+
+    set_op(0, OP_WRITE, REG_CONTROL, 32'h1);
+    for (int s = 1; s < MEETING_SLOTS; s++) begin
+      set_op(s, OP_READ, REG_INT_STATUS);
+    end
+    if (w1c_slot > 0) begin
+      set_op(w1c_slot, OP_WRITE, REG_INT_STATUS, INT_SATURATION);
+    end
+    align_clocks();
+    ahb_run(MEETING_SLOTS, 1'b1);
+    ahb_read(REG_INT_STATUS, final_int);
+    pulls_expected++;
+  endtask
+
+  // A read shows an event at the edge that ends its address phase, and a
+  // write in the slot before ends its data phase at that same edge.
+  task automatic check_saturation_meeting();
+    logic [31:0] final_int;
+    int event_slot;
+    int repeat_slot;
+    int w1c_slot;
+    common_period_ps = core_period_ps / gcd(core_period_ps, 2 * FABRIC_HALF_PS) * 2 * FABRIC_HALF_PS;
+    if (common_period_ps > 20000000) begin
+      abort_run($sformatf("clock periods %0d ps and %0d ps repeat only every %0d ps: meetings cannot be placed",
+                          core_period_ps, 2 * FABRIC_HALF_PS, common_period_ps));
+    end
+
+    saturation_attempt(0, final_int);
+    event_slot = first_slot(MEETING_SLOTS, INT_SATURATION, INT_SATURATION);
+    saturation_attempt(0, final_int);
+    repeat_slot = first_slot(MEETING_SLOTS, INT_SATURATION, INT_SATURATION);
+    if (event_slot < 0 || event_slot != repeat_slot) begin
+      abort_run($sformatf("gram_saturated first read in slots %0d and %0d of two equal attempts", event_slot, repeat_slot));
+    end
+    w1c_slot = event_slot - 1;
+    if (w1c_slot < 1) begin
+      abort_run($sformatf("gram_saturated read in slot %0d, too early to place a W1C", event_slot));
+    end
+
+    saturation_attempt(w1c_slot, final_int);
+    if (final_int[4] !== 1'b1) begin
+      fail($sformatf("a W1C of gram_saturated in the cycle of the event cleared the bit (slot %0d, INT_STATUS 0x%08h)", w1c_slot, final_int));
+    end
+    saturation_attempt(w1c_slot + 1, final_int);
+    if (final_int[4] !== 1'b0) begin
+      fail($sformatf("a W1C one cycle after the event left gram_saturated set (slot %0d): the meeting was not placed", w1c_slot + 1));
+    end
+    $display("CHECKED gram_saturated meeting: the event read in slot %0d twice, a W1C in its cycle kept the bit, one cycle later cleared it",
+             event_slot);
+  endtask
+
+  task automatic test_saturation();
+    logic [31:0] status;
+    int next_beat;
+    load_case("saturation");
+    if (packet_count != 5 || flag_mem[0][2] !== 1'b1 || flag_mem[1][2] !== 1'b0 || flag_mem[4][2] !== 1'b1) begin
+      abort_run("case saturation: expected five packets, gram_saturated in the first and the last and not in the second");
+    end
+    cycle_limit = 30000 * packet_count + 60000;
+    start_bench();
+    configure(INT_PULLED);
+
+    // First packet after reset, with the detector stalled and only tone 0
+    // offered, so the batch that carries the event has no tone and no other flag
+    ready_mode = 2;
+    prepare_outputs(0, 1);
+    prepare_estimates(0);
+    ahb_write(REG_QUEUE, cfg_mem[0]);
+    drive_estimates(0, 4);
+    next_beat = 4;
+    wait_irq();
+    ahb_write(REG_INT_STATUS, INT_PULLED);
+    pulls_expected++;
+    ahb_write(REG_INT_ENABLE, INT_PIVOT | INT_SEQUENCE);
+    wait_saturation("tone 0 of the first packet after reset, detector stalled");
+    ahb_read(REG_INT_STATUS, status);
+    if (status !== INT_SATURATION) begin
+      fail($sformatf("INT_STATUS 0x%08h after saturating tone 0 with the detector stalled, expected gram_saturated alone", status));
+    end
+    expect_register(REG_TONES, '1, 32'h0, "TONES with the detector stalled");
+    expect_irq(1'b0, "gram_saturated set, INT_ENABLE[4] clear");
+    ahb_write(REG_INT_ENABLE, INT_SATURATION);
+    expect_irq(1'b1, "gram_saturated set, INT_ENABLE[4] set");
+    ahb_write(REG_INT_STATUS, INT_SATURATION);
+    expect_irq(1'b0, "gram_saturated cleared");
+    core_cycles(300);
+    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS 300 cycles after the W1C, input paused after saturating tone 0");
+    if (out_index != out_first_index) begin
+      fail("a factor beat moved with the detector stalled");
+    end
+    ahb_write(REG_INT_ENABLE, INT_PULLED);
+    ready_mode = 0;
+
+    // Each saturating tone on its own, each diagonal once
+    offer_saturating_tone(128, next_beat, "tone 128 (G00 clamped)");
+    offer_saturating_tone(192, next_beat, "tone 192 (G11 clamped)");
+    offer_saturating_tone(256, next_beat, "tone 256 (G22 clamped)");
+    offer_saturating_tone(320, next_beat, "tone 320 (G33 clamped)");
+    offer_saturating_tone(384, next_beat, "tone 384 (G22 rounded onto 0x7FFF)");
+
+    // The last tone sets the flag that the packet ends with
+    drive_estimates(next_beat, 4 * 511 - next_beat);
+    core_cycles(100);
+    expect_register(REG_INT_STATUS, INT_SATURATION, 32'h0, "gram_saturated ahead of tone 511");
+    drive_estimates(4 * 511, 4);
+    wait (out_index >= out_limit);
+    settle();
+    check_packet_flags(0, "saturation");
+
+    // The same beats at shift 7, then the noise-only packets at shift 0 and 7
+    for (int p = 1; p < 4; p++) begin
+      run_gapped_packet(p, "saturation");
+    end
+
+    // Near-bound packet
+    // No word reaches a bound before tone 511, which rounds onto 0x7FFF.
+    prepare_outputs(4, 1);
+    prepare_estimates(4);
+    fork
+      drive_estimates(4 * BEATS_PER_PACKET, 4 * 511);
+      firmware_feed(4, 1);
+    join
+    core_cycles(100);
+    expect_register(REG_INT_STATUS, INT_SATURATION, 32'h0, "gram_saturated ahead of tone 511 of the near-bound packet");
+    drive_estimates(4 * BEATS_PER_PACKET + 4 * 511, 4);
+    wait (out_index >= out_limit);
+    settle();
+    check_packet_flags(4, "saturation");
+    final_checks(3'b000);
+
+    check_saturation_meeting();
+    $display("CHECKED gram_saturated: alone in the first batch after reset, each saturating tone once, none for the near-bound words, the W1C between them, and the enable");
+  endtask
+
+  task automatic test_saturation_resets();
+    logic [31:0] status;
+    int tones_now;
+    int tones_at_release;
+    load_case("saturation");
+    if (packet_count != 5 || flag_mem[0][2] !== 1'b1) begin
+      abort_run("case saturation: expected five packets, gram_saturated in the first");
+    end
+    cycle_limit = 90000;
+    start_bench();
+    configure(INT_PULLED);
+    prepare_outputs(0, 1);
+    prepare_estimates(0);
+    ahb_write(REG_QUEUE, cfg_mem[0]);
+    fork
+      drive_estimates(0, BEATS_PER_PACKET);
+    join_none
+    wait_irq();
+    ahb_write(REG_INT_STATUS, INT_PULLED);
+    pulls_expected++;
+    wait_saturation("tone 0 ahead of the core reset");
+    ahb_write(REG_INT_STATUS, INT_SATURATION);
+
+    // Core reset one edge after the last beat of saturating tone 128, whose
+    // event is still in the core
+    wait (est_count >= 4 * 128 + 4);
+    @(posedge core_drive_tick);
+    #((core_period_ps - 350) / 1000.0);
+    core_rst_n = 1'b0;
+    $display("core_rst_n asserted one edge after saturating tone 128, after %0d beats and %0d tones", est_count, tones_done);
+    stop_estimates();
+    est_valid = 1'b0;
+    wait_core_reset_seen(1'b1);
+    core_cycles(20);
+
+    // Accesses from the first fabric cycle after the release
+    set_op(0, OP_READ, REG_INT_STATUS);
+    set_op(1, OP_WRITE, REG_INT_ENABLE, INT_PULLED | INT_SATURATION);
+    set_op(2, OP_READ, REG_INT_ENABLE);
+    leave_edges();
+    core_rst_n = 1'b1;
+    ahb_run(3, 1'b1);
+    if (op_result[0] !== 32'h0) begin
+      fail($sformatf("INT_STATUS 0x%08h in the first cycle after the core reset, expected 0", op_result[0]));
+    end
+    if (op_result[2] !== (INT_PULLED | INT_SATURATION)) begin
+      fail($sformatf("INT_ENABLE read 0x%08h after a write in the first cycle after the core reset", op_result[2]));
+    end
+    wait_core_reset_seen(1'b0);
+    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS after the core reset: the event of tone 128 dropped");
+    expect_irq(1'b0, "gram_saturated enabled, its event dropped by the core reset");
+    expect_register(REG_PACKETS, '1, pulls_expected, "PACKETS kept through the core reset");
+
+    // A tone sent just before the reset may not have been counted yet
+    ahb_read(REG_TONES, status);
+    if (status > tones_done || status + 1 < tones_done) begin
+      fail($sformatf("TONES %0d after the core reset, %0d tones were sent", status, tones_done));
+    end
+    tones_done = status;
+
+    // The packet again from its first beat, tone 0 raising the line
+    prepare_outputs(0, 1);
+    prepare_estimates(0);
+    fork
+      drive_estimates(0, BEATS_PER_PACKET);
+    join_none
+    ahb_write(REG_QUEUE, cfg_mem[0]);
+    wait_irq();
+    ahb_write(REG_INT_STATUS, INT_PULLED);
+    pulls_expected++;
+    wait_saturation("tone 0 after the core reset");
+    expect_irq(1'b1, "gram_saturated enabled after the core reset");
+    ahb_write(REG_INT_STATUS, INT_SATURATION);
+    expect_irq(1'b0, "gram_saturated cleared after the core reset");
+
+    // Fabric reset from just before saturating tone 192 until after its event
+    wait (est_count >= 4 * 192 - 8);
+    leave_edges();
+    fabric_rst_n = 1'b0;
+    wait (est_count >= 4 * 192 + 4);
+    core_cycles(40);
+
+    // Release between two tone events, so that TONES is exact
+    tones_now = tones_done;
+    wait (tones_done != tones_now);
+    core_cycles(14);
+    leave_edges();
+    tones_at_release = tones_done;
+    fabric_rst_n = 1'b1;
+    set_op(0, OP_WRITE, REG_INT_ENABLE, INT_SATURATION);
+    set_op(1, OP_READ, REG_INT_ENABLE);
+    set_op(2, OP_READ, REG_INT_STATUS);
+    ahb_run(3, 1'b1);
+    if (op_result[1] !== INT_SATURATION || op_result[2] !== 32'h0) begin
+      fail($sformatf("INT_ENABLE 0x%08h and INT_STATUS 0x%08h after accesses from the first cycle after the fabric reset",
+                     op_result[1], op_result[2]));
+    end
+    $display("fabric_rst_n released after saturating tone 192, at %0d beats and %0d tones", est_count, tones_done);
+
+    // The dropped event does not come later, the next one does
+    wait (est_count >= 4 * 256);
+    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS ahead of tone 256: the event of tone 192 dropped by the fabric reset");
+    expect_irq(1'b0, "no event since the fabric reset");
+    wait (est_count >= 4 * 256 + 4);
+    wait_saturation("tone 256 after the fabric reset");
+    expect_irq(1'b1, "gram_saturated enabled after the fabric reset");
+
+    // The core finishes the packet with the entry it holds
+    wait (out_index >= out_limit);
+    settle();
+    pulls_expected = 0;
+    tones_done = tones_done - tones_at_release;
+    final_checks(packet_flags(0, 1));
+    $display("CHECKED gram_saturated through each reset alone: events in the core dropped by the core reset, events during the fabric reset dropped, accesses in the first cycle after each");
   endtask
 
   // Main sequence
@@ -1818,7 +2132,7 @@ module ldl_preprocessor_tb;
       test_name = "workload";
     end
     if (!$value$plusargs("cases=%s", case_dir)) begin
-      case_dir = "tests/cases";
+      case_dir = "build/eco1/tree/tests/cases";
     end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
@@ -2136,6 +2450,8 @@ module ldl_preprocessor_tb;
         test_single_breaks();
       end
       "extremes": test_gapped("extremes");
+      "saturation": test_saturation();
+      "saturation_resets": test_saturation_resets();
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,29 +1,29 @@
 {
  "top": "ldl_preprocessor",
  "files": [
-  "rtl/ldl_recip_table_pkg.sv",
-  "rtl/ldl_schedule_pkg.sv",
-  "rtl/ldl_ahb_regs.sv",
-  "rtl/ldl_clock_gate.sv",
-  "rtl/ldl_config_port.sv",
-  "rtl/ldl_config_queue.sv",
-  "rtl/ldl_context_file.sv",
-  "rtl/ldl_engine.sv",
-  "rtl/ldl_engine_sequencer.sv",
-  "rtl/ldl_factor_buffer.sv",
-  "rtl/ldl_factor_ram.sv",
-  "rtl/ldl_gram_accumulator.sv",
-  "rtl/ldl_gram_buffer.sv",
-  "rtl/ldl_gram_ram.sv",
-  "rtl/ldl_input_skid.sv",
-  "rtl/ldl_output_skid.sv",
-  "rtl/ldl_preprocessor.sv",
-  "rtl/ldl_recip_unit.sv",
-  "rtl/ldl_reset_sync.sv",
-  "rtl/ldl_set_packer.sv",
-  "rtl/ldl_status_cdc.sv",
-  "rtl/ldl_sync2.sv",
-  "rtl/ldl_update_lane.sv"
+  "build/eco1/tree/rtl/ldl_recip_table_pkg.sv",
+  "build/eco1/tree/rtl/ldl_schedule_pkg.sv",
+  "build/eco1/tree/rtl/ldl_ahb_regs.sv",
+  "build/eco1/tree/rtl/ldl_clock_gate.sv",
+  "build/eco1/tree/rtl/ldl_config_port.sv",
+  "build/eco1/tree/rtl/ldl_config_queue.sv",
+  "build/eco1/tree/rtl/ldl_context_file.sv",
+  "build/eco1/tree/rtl/ldl_engine.sv",
+  "build/eco1/tree/rtl/ldl_engine_sequencer.sv",
+  "build/eco1/tree/rtl/ldl_factor_buffer.sv",
+  "build/eco1/tree/rtl/ldl_factor_ram.sv",
+  "build/eco1/tree/rtl/ldl_gram_accumulator.sv",
+  "build/eco1/tree/rtl/ldl_gram_buffer.sv",
+  "build/eco1/tree/rtl/ldl_gram_ram.sv",
+  "build/eco1/tree/rtl/ldl_input_skid.sv",
+  "build/eco1/tree/rtl/ldl_output_skid.sv",
+  "build/eco1/tree/rtl/ldl_preprocessor.sv",
+  "build/eco1/tree/rtl/ldl_recip_unit.sv",
+  "build/eco1/tree/rtl/ldl_reset_sync.sv",
+  "build/eco1/tree/rtl/ldl_set_packer.sv",
+  "build/eco1/tree/rtl/ldl_status_cdc.sv",
+  "build/eco1/tree/rtl/ldl_sync2.sv",
+  "build/eco1/tree/rtl/ldl_update_lane.sv"
  ],
  "inc": [],
  "clocks": [
@@ -53,11 +53,11 @@
  "bench": {
   "top": "ldl_preprocessor_tb",
   "files": [
-   "tb/ldl_preprocessor_tb.sv"
+   "build/eco1/tree/tb/ldl_preprocessor_tb.sv"
   ],
   "inc": [],
   "data": [
-   "tests/cases"
+   "build/eco1/tree/tests/cases"
   ],
   "seconds": 40,
   "plusargs": [
@@ -70,12 +70,14 @@
    "+test=fabric_reset",
    "+test=registers",
    "+test=rule_breaks",
-   "+test=extremes"
+   "+test=extremes",
+   "+test=saturation",
+   "+test=saturation_resets"
   ],
   "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
- "model": "model/ldl_model.py",
+ "model": "build/eco1/tree/model/ldl_model.py",
  "macros": [
   "fakeram7_64x256",
   "fakeregfile_128x64"
diff --git a/tests/units/ldl_gram_accumulator_tb.sv b/tests/units/ldl_gram_accumulator_tb.sv
--- a/tests/units/ldl_gram_accumulator_tb.sv
+++ b/tests/units/ldl_gram_accumulator_tb.sv
@@ -21,6 +21,7 @@ module ldl_gram_accumulator_tb;
   logic [8:0]   gram_write_tone;
   logic [2:0]   gram_write_streams;
   logic [255:0] gram_write_data;
+  logic         gram_saturated;
   logic         waiting_config;
   logic         packet_active;
   logic         sequence_error;
@@ -47,6 +48,7 @@ module ldl_gram_accumulator_tb;
     .gram_write_tone    (gram_write_tone),
     .gram_write_streams (gram_write_streams),
     .gram_write_data    (gram_write_data),
+    .gram_saturated     (gram_saturated),
     .waiting_config     (waiting_config),
     .packet_active      (packet_active),
     .sequence_error     (sequence_error)
@@ -173,12 +175,46 @@ module ldl_gram_accumulator_tb;
     end
   end
 
+  // Saturation event, from the expected words
+  function automatic logic word_at_bound(input logic [255:0] data);
+    for (int k = 0; k < 16; k++) begin
+      if (data[16*k +: 16] == 16'h7fff || data[16*k +: 16] == 16'h8000) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  logic saturation_due = 1'b0;
+  int   saturations_expected = 0;
+  int   saturations_seen = 0;
+  int   writes_checked = 0;
+
+  // gram_saturated pulses for one cycle, in the cycle after the write of a
+  // set that holds a word at a bound, and at no other time. The write monitor
+  // sets saturation_due.
+  always @(posedge clk) begin
+    if (rst_n && gram_saturated !== saturation_due) begin
+      fail($sformatf("gram_saturated %b, expected %b", gram_saturated, saturation_due));
+    end
+    if (rst_n && gram_saturated === 1'b1) begin
+      saturations_seen++;
+    end
+  end
+
   // Write monitor
   always @(posedge clk) begin
+    saturation_due <= 1'b0;
     if (rst_n && gram_write) begin
+      writes_checked++;
       if (expected_sets.size() == 0) begin
         fail($sformatf("unexpected write of tone %0d", gram_write_tone));
+        saturation_due <= word_at_bound(gram_write_data);
       end else begin
+        saturation_due <= word_at_bound(expected_sets[0].data);
+        if (word_at_bound(expected_sets[0].data)) begin
+          saturations_expected++;
+        end
         if (gram_write_tone !== expected_sets[0].tone
             || gram_write_streams !== expected_sets[0].streams
             || gram_write_data !== expected_sets[0].data) begin
@@ -463,7 +499,7 @@ module ldl_gram_accumulator_tb;
     @(negedge clk);
     repeat (3) begin
       @(negedge clk);
-      if (gram_write || cfg_request || packet_active || beat_ready || waiting_config) begin
+      if (gram_write || gram_saturated || cfg_request || packet_active || beat_ready || waiting_config) begin
         fail("state left in reset");
       end
     end
@@ -482,6 +518,13 @@ module ldl_gram_accumulator_tb;
     run_packet(4, 4, 24'($urandom), 3'd4, 0, 0, -1);
     wait_drained();
 
+    // Both kinds of tone must have come by, or the event check proved nothing
+    $display("gram_saturated: %0d pulses for %0d of %0d written tones with a word at a bound",
+             saturations_seen, saturations_expected, writes_checked);
+    if (saturations_expected == 0 || saturations_expected == writes_checked) begin
+      fail("the packets gave no tone with a word at a bound, or no tone without");
+    end
+
     if (errors == 0 && pulls == 7) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tests/control/control_harness.sv b/tests/control/control_harness.sv
--- a/tests/control/control_harness.sv
+++ b/tests/control/control_harness.sv
@@ -28,6 +28,7 @@ module control_harness (
   input  logic        waiting_config,
   input  logic        core_busy,
   input  logic        pivot_nonpositive,
+  input  logic        gram_saturated,
   input  logic        sequence_error,
   input  logic        tone_sent
 );
@@ -106,6 +107,7 @@ module control_harness (
   logic        core_busy_sync;
   logic        pivot_event;
   logic        sequence_event;
+  logic        saturation_event;
   logic [31:0] packets_next;
   logic [31:0] tones_next;
 
@@ -115,6 +117,7 @@ module control_harness (
     .core_busy           (core_busy),
     .waiting_config      (waiting_config),
     .pivot_nonpositive   (pivot_nonpositive),
+    .gram_saturated      (gram_saturated),
     .sequence_error      (sequence_error),
     .tone_sent           (tone_sent),
     .fabric_clk          (fabric_clk),
@@ -127,6 +130,7 @@ module control_harness (
     .core_in_reset       (core_in_reset),
     .pivot_event         (pivot_event),
     .sequence_event      (sequence_event),
+    .saturation_event    (saturation_event),
     .packets_next        (packets_next),
     .tones_next          (tones_next)
   );
@@ -158,6 +162,7 @@ module control_harness (
     .core_in_reset    (core_in_reset),
     .pivot_event      (pivot_event),
     .sequence_event   (sequence_event),
+    .saturation_event (saturation_event),
     .packets_next     (packets_next),
     .tones_next       (tones_next)
   );
diff --git a/tests/control/control_tb.sv b/tests/control/control_tb.sv
--- a/tests/control/control_tb.sv
+++ b/tests/control/control_tb.sv
@@ -11,7 +11,7 @@ module control_tb;
   localparam logic [11:0] ADDR_INT_ENABLE = 12'h014;
   localparam logic [11:0] ADDR_PACKETS = 12'h018;
   localparam logic [11:0] ADDR_TONES = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_4C02;
 
   // Clocks
   int core_half_ps = 521;
@@ -55,6 +55,7 @@ module control_tb;
   logic        waiting_config;
   logic        core_busy = 1'b0;
   logic        pivot_nonpositive = 1'b0;
+  logic        gram_saturated = 1'b0;
   logic        sequence_error = 1'b0;
   logic        tone_sent = 1'b0;
 
@@ -85,6 +86,7 @@ module control_tb;
     .waiting_config    (waiting_config),
     .core_busy         (core_busy),
     .pivot_nonpositive (pivot_nonpositive),
+    .gram_saturated    (gram_saturated),
     .sequence_error    (sequence_error),
     .tone_sent         (tone_sent)
   );
@@ -369,7 +371,7 @@ module control_tb;
     end
 
     ahb_write(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
-    expect_read(ADDR_INT_ENABLE, 32'h0000_000F, "INT_ENABLE width");
+    expect_read(ADDR_INT_ENABLE, 32'h0000_001F, "INT_ENABLE width");
     ahb_write(ADDR_INT_ENABLE, 32'd0);
 
     // A read in the cycle after a write sees it
@@ -531,6 +533,30 @@ module control_tb;
     end
     expect_read(ADDR_INT_STATUS, 32'h0, "events cleared");
 
+    // Saturation event alone, seen only through its own enable
+    @(posedge core_clk);
+    #50;
+    gram_saturated = 1'b1;
+    @(posedge core_clk);
+    #50;
+    gram_saturated = 1'b0;
+    fabric_cycles(12);
+    expect_read(ADDR_INT_STATUS, 32'h10, "saturation event");
+    if (irq !== 1'b0) begin
+      fail("irq for the saturation event with INT_ENABLE[4] clear");
+    end
+    ahb_write(ADDR_INT_ENABLE, 32'h10);
+    fabric_cycles(1);
+    if (irq !== 1'b1) begin
+      fail("irq missing for the saturation event");
+    end
+    ahb_write(ADDR_INT_STATUS, 32'h10);
+    fabric_cycles(1);
+    if (irq !== 1'b0) begin
+      fail("irq stays after clearing the saturation event");
+    end
+    expect_read(ADDR_INT_STATUS, 32'h0, "saturation event cleared");
+
     // Sent tones: a burst on every cycle, then spaced ones
     total = 0;
     @(posedge core_clk);
@@ -825,10 +851,12 @@ module control_tb;
       #50;
       tone_sent = 1'b1;
       pivot_nonpositive = 1'b1;
+      gram_saturated = 1'b1;
       @(posedge core_clk);
       #50;
       tone_sent = 1'b0;
       pivot_nonpositive = 1'b0;
+      gram_saturated = 1'b0;
     end
     #100;
     fabric_rst_n = 1'b1;
