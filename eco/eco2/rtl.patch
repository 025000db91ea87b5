diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -43,6 +43,7 @@
   input  logic        records_valid,
   input  logic [15:0] readback_frame,
   input  logic        fit_busy,
+  input  logic [9:0]  rejected_count,
   input  logic        frame_active,
   input  logic        event_framing_error,
   input  logic        event_hold_overwritten,
@@ -245,6 +246,11 @@
         end
       end
     endcase
+
+    // Read the rejected-patch count beside the case, which then keeps the base's read mux
+    if (read_word == WORD_REJECTED_COUNT) begin
+      register_value[9:0] = rejected_count;
+    end
   end
 
   // Read handshake
diff -ruN a/rtl/fit_unit.sv b/rtl/fit_unit.sv
--- a/rtl/fit_unit.sv
+++ b/rtl/fit_unit.sv
@@ -18,6 +18,7 @@
   output logic [8:0]   fit_read_address,
   input  logic         fit_read_valid,
   input  logic [31:0]  fit_read_data,
+  output logic [9:0]   rejected_count,
   output logic         fit_done,
   output logic [127:0] fit_result
 );
@@ -1117,6 +1118,30 @@
     end
   end
 
+  // Count the records that solve 0 leaves out
+  // The increment stops at 1023 without a branch of its own. A frame has 384 records, so
+  // the limit is never reached.
+  logic [9:0] rejected_records;
+
+  always_ff @(posedge fit_clk) begin
+    if (fit_start) begin
+      rejected_records <= '0;
+    end else if (frame_running && (step == 6'd21) && (solves_completed == '0) && (weight_next == '0)) begin
+      rejected_records <= rejected_records + 10'(rejected_records != 10'd1023);
+    end
+  end
+
+  // Publish the count as the result leaves
+  // The configuration domain samples it, so it is cleared on an edge. The clock gate stays
+  // open while rst_n is low, which covers every cycle of the clear.
+  always_ff @(posedge fit_clk) begin
+    if (!srst_n) begin
+      rejected_count <= '0;
+    end else if (state == FINISH) begin
+      rejected_count <= rejected_records;
+    end
+  end
+
   // Pack the result
   logic [95:0] theta_fields;
 
@@ -1180,6 +1205,7 @@
   data_only_when_read: assert property (@(posedge clk) disable iff (!rst_n) fit_read_valid |-> record_pending);
   busy_after_start: assert property (@(posedge clk) disable iff (!rst_n) $past(fit_start) |-> fit_busy);
   done_ends_busy: assert property (@(posedge clk) disable iff (!rst_n) fit_done |-> !fit_busy);
+  rejected_within_frame: assert property (@(posedge clk) disable iff (!rst_n) fit_busy |-> (rejected_records <= 10'(RECORDS)));
 
   // A frame starts only at the turn of the ring, and keeps its record until the last
   // offset product is loaded
diff -ruN a/rtl/stereo_calibrator.sv b/rtl/stereo_calibrator.sv
--- a/rtl/stereo_calibrator.sv
+++ b/rtl/stereo_calibrator.sv
@@ -103,6 +103,7 @@
   logic [15:0] readback_frame;
   logic        fit_busy;
   logic        status_busy;
+  logic [9:0]  rejected_count;
   logic        frame_active;
   logic        event_framing_error;
   logic        event_hold_overwritten;
@@ -143,6 +144,7 @@
     .records_valid          (records_valid),
     .readback_frame         (readback_frame),
     .fit_busy               (status_busy),
+    .rejected_count         (rejected_count),
     .frame_active           (frame_active),
     .event_framing_error    (event_framing_error),
     .event_hold_overwritten (event_hold_overwritten),
@@ -409,6 +411,7 @@
     .fit_read_address (fit_read_address),
     .fit_read_valid   (fit_read_valid),
     .fit_read_data    (fit_read_data),
+    .rejected_count   (rejected_count),
     .fit_done         (fit_done),
     .fit_result       (fit_result)
   );
