diff --git a/rtl/dobby_txd.sv b/rtl/dobby_txd.sv
index 1148c25..865d016 100644
--- a/rtl/dobby_txd.sv
+++ b/rtl/dobby_txd.sv
@@ -72,6 +72,7 @@ module dobby_txd (
   logic hold_requests;
   logic pipeline_idle;
   logic fill_idle;
+  logic stray_return;
   logic any_pending;
   logic clear_slots;
   logic format;
@@ -180,6 +181,7 @@ module dobby_txd (
     .fill_done        (fill_done),
     .fill_slot        (fill_slot),
     .fill_idle        (fill_idle),
+    .stray_return     (stray_return),
     .bank_write_enable(bank_write_enable),
     .bank_write_slot  (bank_write_slot),
     .bank_write_data  (bank_write_data),
@@ -236,6 +238,7 @@ module dobby_txd (
     .hold_requests (hold_requests),
     .pipeline_idle (pipeline_idle),
     .fill_idle     (fill_idle),
+    .stray_return  (stray_return),
     .any_pending   (any_pending),
     .clear_slots   (clear_slots),
     .format        (format),
diff --git a/rtl/txd_control.sv b/rtl/txd_control.sv
index df05508..6a60064 100644
--- a/rtl/txd_control.sv
+++ b/rtl/txd_control.sv
@@ -5,7 +5,7 @@ module txd_control (
   input  logic        access_start,
   input  logic        access_write,
   input  logic [3:0]  access_address,
-  // only bit 0 is writable, as FORMAT
+  // bit 0 is written to FORMAT and bit 3 clears the stray return bit
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] access_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -16,6 +16,7 @@ module txd_control (
   input  logic        pipeline_idle,
   input  logic        fill_idle,
   input  logic        any_pending,
+  input  logic        stray_return,
   output logic        clear_slots,
   output logic        format,
 
@@ -52,6 +53,8 @@ module txd_control (
   logic bist_done_previous;
   logic bist_finished;
   logic bist_active_flop;
+  logic stray_seen;
+  logic stray_clear;
   logic [31:0] status;
 
   // run bit from the TAP
@@ -63,12 +66,14 @@ module txd_control (
 
   // register decode
   assign access_drains = access_write && (access_address == REG_FORMAT || access_address == REG_INVALIDATE);
+  assign stray_clear = access_start && access_write && access_address == REG_STATUS && access_wdata[3];
 
   always_comb begin
     status = '0;
     status[0] = (state == CONTROL_DRAIN);
     status[1] = bist_active_flop;
     status[2] = bist_done;
+    status[3] = stray_seen;
     status[27:16] = bist_done ? bist_fail : 12'd0;
   end
 
@@ -100,11 +105,20 @@ module txd_control (
       format <= FORMAT_RGB8;
       bist_active_flop <= 1'b0;
       bist_done_previous <= 1'b0;
+      stray_seen <= 1'b0;
     end else begin
       access_finish <= 1'b0;
       clear_slots <= 1'b0;
       bist_done_previous <= bist_done;
 
+      // A stray return in the cycle of a clearing write leaves the bit set,
+      // so that a return taken after the STATUS read is never lost.
+      if (stray_return) begin
+        stray_seen <= 1'b1;
+      end else if (stray_clear) begin
+        stray_seen <= 1'b0;
+      end
+
       // reads and plain writes finish at once
       if (access_start) begin
         if (access_drains) begin
diff --git a/rtl/txd_fill.sv b/rtl/txd_fill.sv
index ddaca5f..8787bbd 100644
--- a/rtl/txd_fill.sv
+++ b/rtl/txd_fill.sv
@@ -11,6 +11,7 @@ module txd_fill #(parameter int DECODERS = txd_pkg::DECODERS) (
   output logic         fill_done,
   output logic [7:0]   fill_slot,
   output logic         fill_idle,
+  output logic         stray_return,
   output logic [7:0]   bank_write_enable,
   output logic [63:0]  bank_write_slot,
   output logic [511:0] bank_write_data,
@@ -31,6 +32,7 @@ module txd_fill #(parameter int DECODERS = txd_pkg::DECODERS) (
   logic [7:0]   north_id;
   logic [127:0] north_data;
   logic         north_clock;
+  logic         north_seen;
 
   logic [7:0]   buffer_id [BUFFER_DEPTH];
   logic [127:0] buffer_data [BUFFER_DEPTH];
@@ -109,6 +111,18 @@ module txd_fill #(parameter int DECODERS = txd_pkg::DECODERS) (
     north_data <= pin_data;
   end
 
+  // A return whose slot was not pending is dropped and reported. The report
+  // is taken a cycle later from north_valid, so that no second read of
+  // slot_pending joins the pin register's path.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      north_seen <= 1'b0;
+    else
+      north_seen <= pin_valid;
+  end
+
+  assign stray_return = north_seen & ~north_valid;
+
   // return buffer
   for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : gen_entry
     txd_clock_gate u_clock_gate (
diff --git a/rtl/txd_tap.sv b/rtl/txd_tap.sv
index 733eaa0..9dd6417 100644
--- a/rtl/txd_tap.sv
+++ b/rtl/txd_tap.sv
@@ -16,7 +16,7 @@ module txd_tap (
   localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0] INSTRUCTION_TEST_SETUP = 4'b0100;
   localparam logic [3:0] INSTRUCTION_BIST = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1D7B_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2D7B_0001;
 
   // controller states
   localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
