diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 03:24:50.335311947 +0000
+++ b/tb/README.rst	2026-12-23 03:24:50.337086645 +0000
@@ -69,7 +69,7 @@
    * - ``workload``
      - Case ``basic_compact`` at the full line rate, with a line every 2,000 cycles, each line sent without gaps and the right stream 5 cycles behind. Lines 0 to 173 are sent. Records and result are checked, and ``isp_*_tready`` must stay high on every line (line 0 may be held for the pairing of the starts of frame). The run prints ``FIGURE grid_row_cycles N`` and fails above 16,000. It then waits for the result without reading a record and checks the cycle in which it is offered (see `Result cycle`_). Its activity is the power workload.
    * - ``frames``
-     - Frame 0 is ``outliers_compact``. The settings of ``mid_frame_compact`` are written and read back while frame 0 is at line 60 and still being matched. Frame 1 (``mid_frame_compact``) starts as soon as frame 0 is complete, normally while the fit of frame 0 runs. The records and results of both frames must match their own case, so each frame keeps the settings that it took.
+     - Frame 0 is ``outliers_compact``. The settings of ``mid_frame_compact`` are written and read back while frame 0 is at line 60 and still being matched. Frame 1 (``mid_frame_compact``) starts as soon as frame 0 is complete, normally while the fit of frame 0 runs. The records and results of both frames must match their own case, so each frame keeps the settings that it took. Both frames are sent at the full input rate from line 0 while the array matches, so row residency holds both streams at every grid row (see `Row-residency holds`_), and line 0 may be held for no more than the skew and 16 cycles.
    * - ``readback_hold``
      - ``READBACK_HOLD`` is set after frame 0 (``below_image``). While frame 1 (``beyond_compact``) is written and after it completes, read-back stays on frame 0, ``READBACK_FRAME`` reads 0 and ``HOLD_OVERWRITTEN`` stays clear. Frame 2 (``flat_compact``) then writes the held store and sets it. Released, read-back moves to frame 1. Without the hold, repeated read-outs across the completion of frame 2 return only records of the frame that ``READBACK_FRAME`` gives before and after them. The run also has one-cycle gaps on 8% of the cycles of both streams and AXI4-Lite delays, and holds ``result_ready`` low until the fit of frame 2 is done. ``RESULT_OVERRUN`` must then be set, and the port gives the results of frames 0 and 2.
    * - ``skipped_store``
@@ -151,23 +151,25 @@
      - 4,090
      - Right start of frame after the release of the held left one. With the latency of both ports, it arrives 4,093 cycles after the time-out, 3 cycles before the late window of 4,096 cycles closes.
    * - ``ABORT_LINE``, ``ABORT_LENGTH``
-     - 133, 179
+     - 133, 177
      - Short left line of ``last_patch`` in the ``framing`` run. Its error must arrive in the cycle in which record 383 is due, which depends on the matcher's latency.
 
 The ``framing`` run passes whichever way the abort falls, but the check is
 only sharp in that one cycle. After a change to the matcher's timing, you
 restore it by raising ``ABORT_LENGTH`` one beat at a time until the run
-reports that frame 7 completed, and then taking one beat off.
+reports that frame 7 completed, and then taking one beat off. The bank
+arbitration of eco1 gives record 383 two cycles earlier than the base, so
+``ABORT_LENGTH`` is 177 here, where the base has 179.
 
 Run times
 ---------
 
-These times were measured with Verilator 5.046 on the RTL as it stands, from
-one build, each run as one process started alone with ``+period_ns=8.333``.
-Other jobs kept about 7 of the machine's 15 cores busy at the time, and the
-runs went at about 165,000 ``clk`` cycles a second. A compact frame takes
-about 200,000 cycles, because matching its 16 grid rows takes longer than
-sending its lines.
+These times were measured with Verilator 5.046 on the RTL of eco1 (the base
+with ``eco/eco1/rtl.patch``), from one build, each run as one process started
+alone with ``+period_ns=8.333``. Other jobs kept the load average of the
+machine's 15 cores between 1.3 and 2.9 at the time. The runs went at about
+201,000 ``clk`` cycles a second. A compact frame takes about 200,000 cycles,
+because matching its 16 grid rows takes longer than sending its lines.
 
 .. list-table::
    :header-rows: 1
@@ -178,44 +180,44 @@
      - Cycles
      - Frames
    * - ``workload``
-     - 3.4
-     - 465,000
+     - 2.1
+     - 469,000
      - 1 at a line period of 2,000 cycles
    * - ``frames``
-     - 3.2
+     - 2.9
      - 552,000
      - 2
    * - ``readback_hold``
-     - 3.0
+     - 2.6
      - 461,000
      - 3
    * - ``skipped_store``
-     - 2.1
+     - 1.7
      - 311,000
      - 2, and 61 lines of the discarded frame
    * - ``reset_core``
-     - 1.3
+     - 1.1
      - 211,000
      - 2, and 43 lines around the reset
    * - ``reset_cfg``
-     - 6.5
-     - 1,223,000
+     - 5.3
+     - 1,224,000
      - 5, one of them 960 lines
    * - ``framing``
-     - 3.2
+     - 2.7
      - 541,000
      - 3, five short frames and 134 lines of ``last_patch``
    * - ``backpressure``
-     - 4.8
-     - 771,000
+     - 4.1
+     - 770,000
      - 3 with random gaps
    * - ``registers``
      - 0.1
      - 23,000
      - 15 lines
    * - All nine
-     - 27.6
-     - 4,558,000
+     - 22.7
+     - 4,561,000
      -
 
 The sum stays under the 40 seconds that the sign-off bench allows. Note that
@@ -276,7 +278,47 @@
   read within 8 cycles, and a write response follows its handshake by one
   cycle.
 
-Outputs are judged only once the first reset has acted.
+Outputs are judged only once the first reset has acted. Every run but
+``skipped_store``, ``reset_core``, ``framing`` and ``registers``, whose short
+lines and resets hold the streams for other reasons, also checks each hold of
+a stream within a line against row residency.
+
+Row-residency holds
+-------------------
+
+From eco1 on, a right row write waits while the array reads its bank. A
+waiting write that filled the right input buffer would hold the right stream
+anywhere in a line. Within a line (line 0 of a frame aside), the input may
+otherwise hold a stream only for row residency, which holds it at the start
+of a grid row's rows:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 30 30 28
+
+   * - Stream
+     - Line held
+     - Until
+     - ``tready`` low from
+   * - Right
+     - y0 + 20 of grid row g
+     - Grid row g is done
+     - Beat 21 or earlier
+   * - Left
+     - y0 of grid row g, for g of 2 or more
+     - Grid row g - 2 is done
+     - Beat 4 x ``PATCH_X0`` + 21 or earlier
+
+The hold comes before the first word of the row is written, or on the left
+stream the first word of patch 0. The port still takes 21 beats behind that
+word (``HOLD_REACH_BEATS``): 16 for the four words of the input buffer, 3
+for the word being packed and one each for the pack head and the skid
+register. The bench counts a hold from its first cycle with ``tready`` low
+and fails a hold on any other line, a hold that starts later in its line,
+and a second hold in one line. In ``frames`` the rule holds each stream once
+for every grid row that it reaches, 14 times on the left and 16 times on the
+right for each of its two frames. At a line period of 2,000 cycles the
+matcher keeps up, and ``workload`` allows no hold at all.
 
 Grid row figure
 ---------------
@@ -308,3 +350,12 @@
 arbitration or the fit moves the count, so a revision that makes one on
 purpose (such as eco1) must set its own value of the constant, taken from
 the run's error message once its records and results match.
+
+The ``frames`` run checks its second result the same way. It counts from the
+first cycle of the run to the cycle in which the second result is offered,
+and expects exactly ``FRAMES_RESULT_CYCLES`` (551,576 with the bank
+arbitration of eco1). At the full input rate a deferred write lets the
+array read on, so the count moves when deferral is lost or runs past four
+cycles: without deferral the result comes 68 cycles later, and with a defer
+counter that never reaches four it comes 32 cycles earlier. The value was
+measured on the eco1 RTL once its records and results matched.
diff -ruN a/tb/stereo_calibrator_tb.sv b/tb/stereo_calibrator_tb.sv
--- a/tb/stereo_calibrator_tb.sv	2026-12-23 03:24:50.335374204 +0000
+++ b/tb/stereo_calibrator_tb.sv	2026-12-23 03:24:50.337146737 +0000
@@ -12,8 +12,13 @@
   localparam int PAIR_WINDOW = 4096;
   localparam int LATE_START_CYCLES = 4090;
   localparam int ABORT_LINE = 133;
-  localparam int ABORT_LENGTH = 179;
+  localparam int ABORT_LENGTH = 177;
   localparam int LAST_ROW_RESULT_CYCLES = 134279;
+  localparam int FRAMES_RESULT_CYCLES = 551576;
+
+  // Beats that a stream takes behind a held word: four buffered words, the three beats of the word being packed,
+  // and the beats in the pack head and the skid register
+  localparam int HOLD_REACH_BEATS = 21;
 
   // Register map
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -968,8 +973,14 @@
   int     figure_row = -1;
   longint figure_cycle = -1;
 
+  // Holds that the row-residency rule allows
+  bit     residency_check = 1'b1;
+  int     residency_holds [2] = '{0, 0};
+  int     hold_line [2] = '{-1, -1};
+
   // Frame being sent on each stream
   int     stream_first [2] = '{0, 0};
+  int     stream_case [2] = '{0, 0};
   int     stream_final [2] = '{0, 0};
   bit     stream_start [2] = '{1'b0, 1'b0};
   int     stream_error_line [2] = '{-1, -1};
@@ -985,6 +996,32 @@
     return side == 0 ? left_pixel(stream_image[0], x, y) : right_pixel(stream_image[1], x, y);
   endfunction
 
+  // Row residency holds right row y0 + 20 until grid row g is done, and left row y0 until grid row g - 2 is done.
+  // Either hold comes before the row's first word is written (for the left stream its first patch word), so tready
+  // falls within HOLD_REACH_BEATS of that word. Any other hold within a line fails.
+  function automatic void check_hold(int side, int y, int beat);
+    int  index;
+    int  first_beat;
+    bit  allowed;
+    if (!residency_check)
+      return;
+    index = stream_case[side];
+    first_beat = side == 1 ? 0 : 4 * int'(case_params[index][9][7:0]);
+    allowed = 1'b0;
+    for (int g = 0; g < 16; g++)
+      if (side == 1 ? y == grid_row_top(index, g) + 20 : g >= 2 && y == grid_row_top(index, g))
+        allowed = beat <= first_beat + HOLD_REACH_BEATS;
+    if (hold_line[side] == y)
+      report_error($sformatf("%s tready low a second time in line %0d, from beat %0d", side == 0 ? "left" : "right",
+                             y, beat));
+    else if (!allowed)
+      report_error($sformatf("%s tready low from line %0d beat %0d, where row residency holds no row",
+                             side == 0 ? "left" : "right", y, beat));
+    else
+      residency_holds[side]++;
+    hold_line[side] = y;
+  endfunction
+
   // A static process drives both streams, because it costs far less per cycle than a task that waits on edges
   always @(posedge clk) begin
     if (stream_running[0] || stream_running[1] || stream_valid[0] || stream_valid[1])
@@ -1022,8 +1059,11 @@
         // The hold of a start of frame can fall on any beat of line 0 behind a skid buffer
         if (stream_start[side] && stream_y[side] == stream_first[side])
           start_wait[side]++;
-        else
+        else begin
+          if (stream_waited[side] == 0)
+            check_hold(side, stream_y[side], stream_beat[side]);
           stall_cycles[side]++;
+        end
         stream_waited[side]++;
         if (stream_waited[side] == 400_000)
           report_error($sformatf("%s stream beat stalled for 400000 cycles", side == 0 ? "left" : "right"));
@@ -1075,6 +1115,8 @@
     for (int side = 0; side < 2; side++)
       if (sides[side]) begin
         stream_image[side] = case_images[index];
+        stream_case[side] = index;
+        hold_line[side] = -1;
         stream_line[side] = first - 1;
         start_wait[side] = 0;
         start_release[side] = -1;
@@ -1285,10 +1327,18 @@
     check_clean_status();
   endtask
 
+  task automatic check_start_wait(input int skew);
+    if (start_wait[0] > skew + 16 || start_wait[1] > 16)
+      report_error($sformatf("line 0 held for %0d (left) and %0d (right) cycles with a skew of %0d", start_wait[0],
+                             start_wait[1], skew));
+  endtask
+
   task automatic run_frames();
     int          first;
     int          second;
     logic [31:0] status;
+    longint      run_start;
+    run_start = cycle;
     first = load_case("outliers_compact");
     second = load_case("mid_frame_compact");
     watchdog_cycle = cycle + 700_000;
@@ -1303,6 +1353,7 @@
 
     // Frame 1 starts as soon as frame 0 is complete
     wait_readback_frame(0);
+    check_start_wait(3);
     start_frame_early(second);
     expect_result(second, 1);
     read_status(status);
@@ -1311,7 +1362,17 @@
     check_records(first, "frame 0 (outliers_compact)");
     wait_readback_frame(1);
     check_records(second, "frame 1 (mid_frame_compact)");
+    check_start_wait(3);
+    note($sformatf("row residency held the left stream %0d times and the right stream %0d times",
+                   residency_holds[0], residency_holds[1]));
     wait_results();
+
+    // Deferred writes move the second result by a fixed number of cycles at this input rate
+    if (result_cycle - run_start != FRAMES_RESULT_CYCLES)
+      report_error($sformatf("second result offered %0d cycles after the run began, expected exactly %0d",
+                             result_cycle - run_start, FRAMES_RESULT_CYCLES));
+    else
+      note($sformatf("second result offered %0d cycles after the run began", result_cycle - run_start));
     check_clean_status();
   endtask
 
@@ -1433,6 +1494,7 @@
     first = load_case("below_image");
     skipped = load_case("outliers_compact");
     third = load_case("single_row_compact");
+    residency_check = 1'b0;
     watchdog_cycle = cycle + 500_000;
     write_settings(first);
     start_frame(first);
@@ -1478,6 +1540,7 @@
     first = load_case("below_image");
     second = load_case("outliers_compact");
     clean = load_case("sparse_rows");
+    residency_check = 1'b0;
     watchdog_cycle = cycle + 400_000;
     write_settings(first);
 
@@ -1684,6 +1747,7 @@
     basic = load_case("sparse_rows");
     clean = load_case("second_zero_compact");
     quick = load_case("below_image");
+    residency_check = 1'b0;
     watchdog_cycle = cycle + 700_000;
     write_settings(basic);
 
@@ -1963,6 +2027,7 @@
     logic [31:0] rw_mask [25];
     int          basic;
     basic = load_case("basic");
+    residency_check = 1'b0;
     watchdog_cycle = cycle + 200_000;
 
     // Reset values
