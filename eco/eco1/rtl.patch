diff -ruN a/rtl/band_writer.sv b/rtl/band_writer.sv
--- a/rtl/band_writer.sv
+++ b/rtl/band_writer.sv
@@ -101,6 +101,8 @@
   assign write_address = 9'(write_slot) * 9'd160 + 9'(right_word_index);
 
   bank_arbiter u_bank_arbiter (
+    .clk           (clk),
+    .rst_n         (rst_n),
     .write_request (write_request),
     .write_bank    (write_bank),
     .buffer_level  (right_buffer_level),
diff -ruN a/rtl/bank_arbiter.sv b/rtl/bank_arbiter.sv
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -1,6 +1,8 @@
 // Band bank arbitration
 
 module bank_arbiter (
+  input  logic       clk,
+  input  logic       rst_n,
   input  logic       write_request,
   input  logic [2:0] write_bank,
   input  logic [2:0] buffer_level,
@@ -9,12 +11,36 @@
   output logic [7:0] read_grant
 );
 
-  // Give row writes priority
-  // A read of the written bank is retried in a later cycle.
-  assign write_grant = write_request;
+  logic [2:0] defer_count;
+  logic       write_deferred;
+
+  // Let a read of the written bank go first
+  // The write waits at most four cycles, and not at all while the right buffer holds more
+  // than two words, so the input never stalls on it. A read that loses is retried later.
+  assign write_deferred = write_request && bank_reading[write_bank] && (buffer_level <= 3'd2) && (defer_count < 3'd4);
+  assign write_grant = write_request && !write_deferred;
+
+  // Count the cycles that the head word has waited
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      defer_count <= '0;
+    end else if (write_deferred) begin
+      defer_count <= defer_count + 3'd1;
+    end else begin
+      defer_count <= '0;
+    end
+  end
 
   for (genvar bank = 0; bank < 8; bank++) begin : g_bank
     assign read_grant[bank] = bank_reading[bank] && !(write_grant && write_bank == 3'(bank));
   end
 
+  // Check the deferral limits
+  defer_at_most_four: assert property (@(posedge clk) disable iff (!rst_n)
+    ($past(write_request && !write_grant, 1) && $past(write_request && !write_grant, 2)
+     && $past(write_request && !write_grant, 3) && $past(write_request && !write_grant, 4))
+    |-> (write_grant || !write_request));
+  no_defer_above_two: assert property (@(posedge clk) disable iff (!rst_n)
+    (write_request && (buffer_level > 3'd2)) |-> write_grant);
+
 endmodule
