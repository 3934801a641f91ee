diff --git a/rtl/ldl_ahb_regs.sv b/rtl/ldl_ahb_regs.sv
--- a/rtl/ldl_ahb_regs.sv
+++ b/rtl/ldl_ahb_regs.sv
@@ -33,11 +33,12 @@ module ldl_ahb_regs (
   input  logic        core_in_reset,
   input  logic        pivot_event,
   input  logic        sequence_event,
+  input  logic        saturation_event,
   input  logic [31:0] packets_next,
   input  logic [31:0] tones_next
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_4C02;
 
   localparam logic [2:0] ADDR_ID = 3'd0;
   localparam logic [2:0] ADDR_CONTROL = 3'd1;
@@ -107,13 +108,13 @@ module ldl_ahb_regs (
 
   // Control and interrupt enable
   logic       control_enable;
-  logic [3:0] int_enable;
+  logic [4:0] int_enable;
   logic       control_enable_next;
-  logic [3:0] int_enable_next;
+  logic [4:0] int_enable_next;
   logic       setup_clk;
 
   assign control_enable_next = write_control ? ahb_hwdata[0] : control_enable;
-  assign int_enable_next = write_int_enable ? ahb_hwdata[3:0] : int_enable;
+  assign int_enable_next = write_int_enable ? ahb_hwdata[4:0] : int_enable;
 
   ldl_clock_gate u_setup_gate (
     .clk         (clk),
@@ -125,7 +126,7 @@ module ldl_ahb_regs (
   always_ff @(posedge setup_clk) begin
     if (!rst_n) begin
       control_enable <= 1'b0;
-      int_enable <= 4'd0;
+      int_enable <= 5'd0;
     end else begin
       control_enable <= control_enable_next;
       int_enable <= int_enable_next;
@@ -136,14 +137,14 @@ module ldl_ahb_regs (
 
   // Interrupt status
   // A hardware event wins over a write-one-to-clear of the same bit.
-  logic [3:0] int_status;
-  logic [3:0] int_status_next;
-  logic [3:0] int_events;
-  logic [3:0] int_clear;
+  logic [4:0] int_status;
+  logic [4:0] int_status_next;
+  logic [4:0] int_events;
+  logic [4:0] int_clear;
   logic       int_status_clk;
 
-  assign int_events = {sequence_event, pivot_event, push_lost, config_pulled};
-  assign int_clear = write_int_status ? ahb_hwdata[3:0] : 4'd0;
+  assign int_events = {saturation_event, sequence_event, pivot_event, push_lost, config_pulled};
+  assign int_clear = write_int_status ? ahb_hwdata[4:0] : 5'd0;
   assign int_status_next = (int_status & ~int_clear) | int_events;
 
   ldl_clock_gate u_int_status_gate (
@@ -155,7 +156,7 @@ module ldl_ahb_regs (
 
   always_ff @(posedge int_status_clk) begin
     if (!rst_n) begin
-      int_status <= 4'd0;
+      int_status <= 5'd0;
     end else begin
       int_status <= int_status_next;
     end
@@ -184,8 +185,8 @@ module ldl_ahb_regs (
         ADDR_CONTROL: read_word = {31'd0, control_enable_next};
         ADDR_QUEUE: read_word = 32'd0;
         ADDR_STATUS: read_word = status_word;
-        ADDR_INT_STATUS: read_word = {28'd0, int_status_next};
-        ADDR_INT_ENABLE: read_word = {28'd0, int_enable_next};
+        ADDR_INT_STATUS: read_word = {27'd0, int_status_next};
+        ADDR_INT_ENABLE: read_word = {27'd0, int_enable_next};
         ADDR_PACKETS: read_word = packets_next;
         ADDR_TONES: read_word = tones_next;
       endcase
diff --git a/rtl/ldl_gram_accumulator.sv b/rtl/ldl_gram_accumulator.sv
--- a/rtl/ldl_gram_accumulator.sv
+++ b/rtl/ldl_gram_accumulator.sv
@@ -27,6 +27,7 @@ module ldl_gram_accumulator (
   output logic [8:0]   gram_write_tone,
   output logic [2:0]   gram_write_streams,
   output logic [255:0] gram_write_data,
+  output logic         gram_saturated,
 
   output logic         waiting_config,
   output logic         packet_active,
@@ -378,4 +379,23 @@ module ldl_gram_accumulator (
     end
   end
 
+  // Saturation event
+  // The compare reads the registered words, so the rounding paths above keep
+  // their timing. A word that rounds exactly onto a bound counts as saturated.
+  logic [COMPONENTS-1:0] word_at_bound;
+
+  always_comb begin
+    for (int f = 0; f < COMPONENTS; f++) begin
+      word_at_bound[f] = (gram_write_data[16*f +: 16] == 16'h7fff) | (gram_write_data[16*f +: 16] == 16'h8000);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      gram_saturated <= 1'b0;
+    end else begin
+      gram_saturated <= gram_write & (|word_at_bound);
+    end
+  end
+
 endmodule
diff --git a/rtl/ldl_preprocessor.sv b/rtl/ldl_preprocessor.sv
--- a/rtl/ldl_preprocessor.sv
+++ b/rtl/ldl_preprocessor.sv
@@ -115,6 +115,7 @@ module ldl_preprocessor #(
   logic [8:0]   gram_write_tone;
   logic [2:0]   gram_write_streams;
   logic [255:0] gram_write_data;
+  logic         gram_saturated;
   logic         waiting_config;
   logic         packet_active;
   logic         sequence_error;
@@ -139,6 +140,7 @@ module ldl_preprocessor #(
     .gram_write_tone    (gram_write_tone),
     .gram_write_streams (gram_write_streams),
     .gram_write_data    (gram_write_data),
+    .gram_saturated     (gram_saturated),
     .waiting_config     (waiting_config),
     .packet_active      (packet_active),
     .sequence_error     (sequence_error)
@@ -308,6 +310,7 @@ module ldl_preprocessor #(
   logic        core_busy_sync;
   logic        pivot_event;
   logic        sequence_event;
+  logic        saturation_event;
   logic [31:0] packets_next;
   logic [31:0] tones_next;
 
@@ -319,6 +322,7 @@ module ldl_preprocessor #(
     .core_busy           (core_busy),
     .waiting_config      (waiting_config),
     .pivot_nonpositive   (pivot_nonpositive),
+    .gram_saturated      (gram_saturated),
     .sequence_error      (sequence_error),
     .tone_sent           (tone_sent),
     .fabric_clk          (fabric_clk),
@@ -331,6 +335,7 @@ module ldl_preprocessor #(
     .core_in_reset       (core_in_reset),
     .pivot_event         (pivot_event),
     .sequence_event      (sequence_event),
+    .saturation_event    (saturation_event),
     .packets_next        (packets_next),
     .tones_next          (tones_next)
   );
@@ -363,6 +368,7 @@ module ldl_preprocessor #(
     .core_in_reset    (core_in_reset),
     .pivot_event      (pivot_event),
     .sequence_event   (sequence_event),
+    .saturation_event (saturation_event),
     .packets_next     (packets_next),
     .tones_next       (tones_next)
   );
diff --git a/rtl/ldl_status_cdc.sv b/rtl/ldl_status_cdc.sv
--- a/rtl/ldl_status_cdc.sv
+++ b/rtl/ldl_status_cdc.sv
@@ -1,8 +1,9 @@
 // Status crossing from the core to the fabric domain, and the event counters.
 // Levels pass through two-flop synchronizers. Events collect in the core
-// domain (pivot and sequence flags as stickies, sent tones as a count) and
-// cross as one held batch with a four-phase request/acknowledge handshake, so
-// that a reset of either side can abort a transfer but never invents an event.
+// domain (pivot, sequence and saturation flags as stickies, sent tones as a
+// count) and cross as one held batch with a four-phase request/acknowledge
+// handshake, so that a reset of either side can abort a transfer but never
+// invents an event.
 // The handshake has the same ready rule as the configuration pull: after a
 // reset or an abort the fabric serves again only once request has been low.
 module ldl_status_cdc (
@@ -11,6 +12,7 @@ module ldl_status_cdc (
   input  logic        core_busy,
   input  logic        waiting_config,
   input  logic        pivot_nonpositive,
+  input  logic        gram_saturated,
   input  logic        sequence_error,
   input  logic        tone_sent,
 
@@ -24,6 +26,7 @@ module ldl_status_cdc (
   output logic        core_in_reset,
   output logic        pivot_event,
   output logic        sequence_event,
+  output logic        saturation_event,
   output logic [31:0] packets_next,
   output logic [31:0] tones_next
 );
@@ -53,6 +56,7 @@ module ldl_status_cdc (
   logic batch_start;
   logic pivot_pending;
   logic sequence_pending;
+  logic saturation_pending;
   logic [7:0] tones_pending;
 
   ldl_sync2 u_acknowledge_sync (
@@ -67,7 +71,7 @@ module ldl_status_cdc (
     .data_out (ready_sync)
   );
 
-  assign batch_due = pivot_pending | sequence_pending | (tones_pending != 8'd0);
+  assign batch_due = pivot_pending | sequence_pending | saturation_pending | (tones_pending != 8'd0);
   assign batch_start = ~request & ~releasing & ~aborted & batch_due & ready_sync & ~acknowledge_sync;
 
   always_ff @(posedge core_clk) begin
@@ -97,10 +101,12 @@ module ldl_status_cdc (
     if (!core_rst_n || !ready_sync) begin
       pivot_pending <= 1'b0;
       sequence_pending <= 1'b0;
+      saturation_pending <= 1'b0;
       tones_pending <= 8'd0;
     end else begin
       pivot_pending <= (pivot_pending & ~batch_start) | pivot_nonpositive;
       sequence_pending <= (sequence_pending & ~batch_start) | sequence_error;
+      saturation_pending <= (saturation_pending & ~batch_start) | gram_saturated;
       if (batch_start) begin
         tones_pending <= {7'd0, tone_sent};
       end else if (tone_sent & (tones_pending != 8'hFF)) begin
@@ -112,6 +118,7 @@ module ldl_status_cdc (
   // Held batch
   logic        batch_pivot;
   logic        batch_sequence;
+  logic        batch_saturation;
   logic [7:0]  batch_tones;
   logic        batch_clk;
 
@@ -125,6 +132,7 @@ module ldl_status_cdc (
   always_ff @(posedge batch_clk) begin
     batch_pivot <= pivot_pending;
     batch_sequence <= sequence_pending;
+    batch_saturation <= saturation_pending;
     batch_tones <= tones_pending;
   end
 
@@ -183,6 +191,7 @@ module ldl_status_cdc (
   // acknowledge has come back, so batch_take qualifies it here.
   assign pivot_event = batch_take & batch_pivot;
   assign sequence_event = batch_take & batch_sequence;
+  assign saturation_event = batch_take & batch_saturation;
 
   // Counters
   logic [31:0] packets;
