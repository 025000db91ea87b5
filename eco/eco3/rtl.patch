diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -49,7 +49,8 @@
   input  logic        event_hold_overwritten,
   input  logic        event_result_overrun,
   input  logic        event_pairing_timeout,
-  input  logic        event_fit_skipped
+  input  logic        event_fit_skipped,
+  input  logic        event_fit_failed
 );
 
   // Word addresses
@@ -111,12 +112,12 @@
   logic [9:0]  write_word;
   logic [31:0] write_mask;
   logic        status_write;
-  logic [5:1]  status_clear;
+  logic [6:1]  status_clear;
 
   assign write_word = axil_awaddr[11:2];
   assign write_mask = {{8{axil_wstrb[3]}}, {8{axil_wstrb[2]}}, {8{axil_wstrb[1]}}, {8{axil_wstrb[0]}}};
   assign status_write = write_ready && write_word == WORD_STATUS && axil_wstrb[0];
-  assign status_clear = status_write ? axil_wdata[5:1] : '0;
+  assign status_clear = status_write ? axil_wdata[6:1] : '0;
 
   function automatic logic [31:0] merge_bytes(logic [31:0] current);
     return (current & ~write_mask) | (axil_wdata & write_mask);
@@ -154,11 +155,11 @@
   end
 
   // Register file
-  logic [5:1] status_events;
-  logic [5:1] status_sticky;
+  logic [6:1] status_events;
+  logic [6:1] status_sticky;
   logic       hbase_write;
 
-  assign status_events = {event_fit_skipped, event_pairing_timeout, event_result_overrun,
+  assign status_events = {event_fit_failed, event_fit_skipped, event_pairing_timeout, event_result_overrun,
                           event_hold_overwritten, event_framing_error};
   assign hbase_write = write_ready && write_word[9:4] == HBASE_BLOCK;
 
@@ -230,7 +231,7 @@
     case (read_word)
       WORD_ID:             register_value = BLOCK_ID;
       WORD_CONTROL:        register_value[0] = readback_hold;
-      WORD_STATUS:         register_value[9:0] = {frame_active, fit_busy, 2'b00, status_sticky, records_valid};
+      WORD_STATUS:         register_value[9:0] = {frame_active, fit_busy, 1'b0, status_sticky, records_valid};
       WORD_READBACK_FRAME: register_value[15:0] = readback_frame;
       WORD_GRID_Y0:        register_value[9:0] = settings.grid_y0;
       WORD_GRID_Y_STEP:    register_value[5:0] = settings.grid_y_step;
diff -ruN a/rtl/result_port.sv b/rtl/result_port.sv
--- a/rtl/result_port.sv
+++ b/rtl/result_port.sv
@@ -9,7 +9,8 @@
   output logic [127:0] result_data,
   output logic         result_valid,
   input  logic         result_ready,
-  output logic         event_result_overrun
+  output logic         event_result_overrun,
+  output logic         event_fit_failed
 );
 
   logic [127:0] waiting_data;
@@ -17,9 +18,12 @@
   logic         taken;
   logic         overrun;
   logic         overrun_previous;
+  logic         failed;
+  logic         failed_previous;
 
   assign taken = result_valid && result_ready;
   assign overrun = fit_done && waiting_valid && !taken;
+  assign failed = fit_done && !fit_result[124];
 
   // Hold the offered result until it is taken
   always_ff @(posedge clk or negedge rst_n) begin
@@ -62,9 +66,13 @@
     if (!srst_n) begin
       overrun_previous <= 1'b0;
       event_result_overrun <= 1'b0;
+      failed_previous <= 1'b0;
+      event_fit_failed <= 1'b0;
     end else begin
       overrun_previous <= overrun;
       event_result_overrun <= overrun || overrun_previous;
+      failed_previous <= failed;
+      event_fit_failed <= failed || failed_previous;
     end
   end
 
diff -ruN a/rtl/stereo_calibrator.sv b/rtl/stereo_calibrator.sv
--- a/rtl/stereo_calibrator.sv
+++ b/rtl/stereo_calibrator.sv
@@ -108,6 +108,7 @@
   logic        event_framing_error;
   logic        event_hold_overwritten;
   logic        event_result_overrun;
+  logic        event_fit_failed;
   logic        event_pairing_timeout;
   logic        event_fit_skipped;
 
@@ -149,6 +150,7 @@
     .event_framing_error    (event_framing_error),
     .event_hold_overwritten (event_hold_overwritten),
     .event_result_overrun   (event_result_overrun),
+    .event_fit_failed       (event_fit_failed),
     .event_pairing_timeout  (event_pairing_timeout),
     .event_fit_skipped      (event_fit_skipped)
   );
@@ -425,7 +427,8 @@
     .result_data          (result_data),
     .result_valid         (result_valid),
     .result_ready         (result_ready),
-    .event_result_overrun (event_result_overrun)
+    .event_result_overrun (event_result_overrun),
+    .event_fit_failed     (event_fit_failed)
   );
 
   // Disparity pass-through
