diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=reset_cfg",
       "+test=framing",
       "+test=backpressure",
-      "+test=registers"
+      "+test=registers",
+      "+test=fit_failed"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -84,6 +84,8 @@
      - Frames ``basic_compact``, ``edges_compact`` and ``beyond_compact`` (result status 2 after four solves) with random gaps on both streams (a gap of 1 to 16 cycles starts on 3% of the cycles), AXI4-Lite delays, skews of -20 to 20 cycles, and ``result_ready`` low until the fit of frame 2 is done. The result of frame 0 must stay offered and unchanged. ``RESULT_OVERRUN`` must be clear after the fit of frame 1 and set after the fit of frame 2. Once ``result_ready`` is released the port gives the results of frames 0 and 2 and nothing else. The records of all three frames are checked, and both streams must have seen gaps of their own and ``isp_*_tready`` low. Frame 3 (``below_image``) starts as soon as frame 2 is complete and completes at once, while the fit of frame 2 runs, so it gets no fit, sets ``FIT_SKIPPED`` and leaves ``REJECTED_COUNT`` at the count of frame 2.
    * - ``registers``
      - Reset values, write and read-back of every field, clamps, byte strobes, read-only registers, SLVERR on undefined addresses and on records before any frame, a write and a read taken in one cycle, ``FRAME_ACTIVE``, the W1C behaviour of ``FRAMING_ERROR`` (writing 0, no strobe or other ones leaves it set) and a lone left start of frame that times out with ``PAIRING_TIMEOUT``. A right start of frame sent 4,090 cycles after the left stream is released falls inside the window after the time-out, so it must be dropped at once with its line and set no second ``PAIRING_TIMEOUT``. The run sends 15 lines of case ``basic`` on that case's settings and checks no records.
+   * - ``fit_failed``
+     - ``FIT_FAILED`` (``STATUS`` bit 6) from eco3 on, on the short frames of `Failed-fit flag`_. A valid fit, a frame that gets no fit (``FIT_SKIPPED``) and a frame abandoned by a short line leave it clear, and fits that fail with status 1, 2 and 3 set it. Writing 0, writing ones to the other bits and writing 1 with byte 0 disabled leave it set, and writing 1 clears it. A clearing write taken at the edge that samples the event of a failing fit leaves it set. ``rst_n`` asserted at line 20 of a frame, right after a ``STATUS`` read was taken, leaves it set during the reset and for a read presented in the first cycle after the release. ``cfg_rst_n`` asserted right after a write was taken, while a failing fit runs, and held until that fit's result is offered, clears it, so a read in the first cycle after the release returns 0 and the event is lost. Last, ``rst_n`` asserted while a failing fit runs stops that fit without a result, and the bit reads 0 in the first cycle after the release and 2,000 cycles later.
 
 Cases
 -----
@@ -99,7 +101,7 @@
    * - Case
      - Runs
    * - ``basic_compact``
-     - ``workload``, ``backpressure``
+     - ``workload``, ``backpressure``. ``fit_failed`` uses its images on the two-row grid of `Failed-fit flag`_ and checks no records.
    * - ``outliers_compact``
      - ``frames``. In ``skipped_store`` it is discarded and in ``reset_core`` it is cut off by the reset.
    * - ``mid_frame_compact``
@@ -115,7 +117,7 @@
    * - ``second_zero_compact``
      - ``framing``
    * - ``below_image``
-     - ``readback_hold``, ``skipped_store``, ``reset_core``, ``reset_cfg``, ``framing``, ``backpressure`` (no fit)
+     - ``readback_hold``, ``skipped_store``, ``reset_core``, ``reset_cfg``, ``framing``, ``backpressure`` (no fit), ``fit_failed`` (results only)
    * - ``sparse_rows``
      - ``reset_core``, ``reset_cfg``, ``framing``
    * - ``basic_bottom``
@@ -161,15 +163,20 @@
 arbitration of eco1 gives record 383 two cycles earlier than the base, so
 ``ABORT_LENGTH`` is 177 here, where the base has 179.
 
+The races of ``fit_failed`` are placed by cycle count as well, but the run
+measures that count in a frame of its own (see `Failed-fit flag`_), so a
+change of timing needs no new constant.
+
 Run times
 ---------
 
-These times were measured with Verilator 5.046 on the RTL of eco2 (eco1 with
-``eco/eco2/rtl.patch``), from one build, each run as one process started
+These times were measured with Verilator 5.046 on the RTL of eco3 (eco2 with
+``eco/eco3/rtl.patch``), from one build, each run as one process started
 alone with ``+period_ns=8.333``. Other jobs kept the load average of the
-machine's 15 cores at about 3 at the time. The runs went at about 190,000
-``clk`` cycles a second. A compact frame takes about 200,000 cycles, because
-matching its 16 grid rows takes longer than sending its lines.
+machine's 15 cores at about 1.5 at the time. The runs went at about 158,000
+``clk`` cycles a second. The nine runs of eco2 take as many cycles on eco3 as
+on eco2. A compact frame takes about 200,000 cycles, because matching its 16
+grid rows takes longer than sending its lines.
 
 .. list-table::
    :header-rows: 1
@@ -180,50 +187,56 @@
      - Cycles
      - Frames
    * - ``workload``
-     - 2.2
+     - 2.5
      - 469,000
      - 1 at a line period of 2,000 cycles
    * - ``frames``
-     - 3.4
+     - 4.3
      - 552,000
      - 2
    * - ``readback_hold``
-     - 2.8
+     - 3.8
      - 461,000
      - 3
    * - ``skipped_store``
-     - 1.8
+     - 2.1
      - 311,000
      - 2, and 61 lines of the discarded frame
    * - ``reset_core``
-     - 1.2
+     - 1.7
      - 211,000
      - 2, and 43 lines around the reset
    * - ``reset_cfg``
-     - 5.5
+     - 6.8
      - 1,224,000
      - 5, one of them 960 lines
    * - ``framing``
-     - 2.5
+     - 3.0
      - 541,000
      - 3, five short frames and 134 lines of ``last_patch``
    * - ``backpressure``
-     - 4.4
+     - 5.0
      - 770,000
      - 4 with random gaps, one of them with no fit
    * - ``registers``
-     - 0.1
+     - 0.2
      - 23,000
      - 15 lines
-   * - All nine
-     - 24.0
-     - 4,561,000
+   * - ``fit_failed``
+     - 1.9
+     - 380,000
+     - 11 short ones, 7 of them with a result
+   * - All ten
+     - 31.3
+     - 4,941,000
      -
 
 The sum stays under the 40 seconds that the sign-off bench allows. Note that
-the margin shrinks on a busy machine. While the mutant check ran six benches
-at once, its first pass of the nine runs took between 30 and 40 seconds
-together.
+the margin shrinks on a busy machine. Measured the same way a few minutes
+earlier, when every run took about a third longer, the ten runs took 41.6
+seconds together, over the budget. While the mutant check ran six benches at
+once, its first pass of the nine runs before eco3 took between 30 and 40
+seconds together.
 
 Mutants
 -------
@@ -292,9 +305,10 @@
   cycle.
 
 Outputs are judged only once the first reset has acted. Every run but
-``skipped_store``, ``reset_core``, ``framing`` and ``registers``, whose short
-lines and resets hold the streams for other reasons, also checks each hold of
-a stream within a line against row residency.
+``skipped_store``, ``reset_core``, ``framing``, ``registers`` and
+``fit_failed``, whose short lines and resets hold the streams for other
+reasons, also checks each hold of a stream within a line against row
+residency.
 
 Row-residency holds
 -------------------
@@ -384,6 +398,103 @@
 running. The completed frame's records are read back between the two
 watches of one fit, while the fit runs, as in the base.
 
+Failed-fit flag
+---------------
+
+From eco3 on, ``FIT_FAILED`` must be set by every fit whose result has bit
+124 at 0 and by nothing else. The ``fit_failed`` run sends the frames below.
+Frames of ``below_image`` carry lines 0 to 3 only, because all their records
+are complete at once, and the next start of frame ends them with a framing
+error, which the run clears.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 8 40 24 28
+
+   * - Frame
+     - Frame and settings
+     - Result
+     - ``FIT_FAILED``
+   * - 0
+     - Two-row grid, ``PIVOT_FRACTION`` 0
+     - Valid, bits 127:96 checked
+     - Stays 0
+   * - 1
+     - ``below_image``, started as soon as frame 0 is complete
+     - None, ``FIT_SKIPPED``
+     - Stays 0
+   * - 2
+     - Two-row grid, ``MIN_RECORDS`` 511, left line 16 of 320 beats
+     - None, abandoned
+     - Stays 0
+   * - 3
+     - Two-row grid, ``PIVOT_FRACTION`` 255
+     - Status 1
+     - Set, then the writes are checked
+   * - 4
+     - ``below_image``, ``MIN_RECORDS`` 0
+     - Status 3
+     - Set
+   * - 5
+     - ``below_image``
+     - Status 2
+     - Set, times the races
+   * - 6, 7
+     - ``below_image``
+     - Status 2
+     - Stays set across the clearing write
+
+The two-row grid is ``basic_compact`` with ``GRID_Y_STEP`` 8, ``PATCH_X0``
+140, ``PATCH_X_STEP`` 7, ``MIN_RECORDS`` 4 and ``HBASE`` 200 on grid rows 2
+to 15. Only patches 0 to 2 of grid rows 0 and 1 lie inside the image, so the
+fit has six records, but the frame still completes only after the lines of
+grid row 15 (the run sends lines 0 to 140). The reference model gives a valid
+fit of those records with ``PIVOT_FRACTION`` 0 and status 1 in solve 0 with
+255. No case file holds the valid result, so the bench compares its bits
+127:96 (status 0, valid, 5 solves, 6 records and the frame number) and not
+its theta. Every failing fit
+of the run stops in solve 0, so its expected result is zero but for the status
+and the frame number. For status 2 it is the result of ``below_image``.
+
+Frame 3 has to complete after the fit of frame 0 has ended, or it would get
+no fit. The run therefore sends it up to line 119 while that fit runs, and
+sends lines 120 to 140 once the result of frame 0 is offered. Frame 2 comes
+before it, while the fit of frame 0 still runs.
+
+Frames 6 and 7 race a clearing write against the event of their own fit. The
+bit is set at the ``cfg_clk`` edge two or three ``clk`` cycles after the
+cycle in which ``fit_done`` is high. The bench takes this edge as the first
+``cfg_clk`` edge at or after the first cycle in which ``result_valid`` is
+high, which holds when the result port registers the result in the cycle of
+``fit_done``, as it registers the event. A write must be posted before that
+edge, so the run times it from frame 5. Frames 5 to 7 each follow a
+``below_image`` frame and start 1 ns after a ``cfg_clk`` edge, and frame 5
+offers its result a fixed number of cycles after its start (23,980 on the
+eco3 RTL). In frames 6 and 7 the run posts a write of 1 to bit 6 whose
+address is taken at the predicted sampling edge, and a ``STATUS`` read that is
+taken at the next ``cfg_clk`` edge and returns the bit as the sampling edge
+left it. The bit must read 1. An event at an earlier edge would have been
+cleared by the write, and an event at a later edge would not yet show in the
+read, so 1 also shows that the event was sampled at the edge of the write.
+Frame 7 starts one ``clk`` cycle later than frame 6, so the sampling edge is
+the second ``clk`` edge after ``fit_done`` in one of them and the third in
+the other. The run fails when a result is offered in another cycle than
+predicted or a transfer is taken at another edge than the one aimed at,
+since the race would then not be exercised. When a race fails, two more
+frames read the bit at the sampling edge and at the next edge without a
+write, and the run prints both values.
+
+The run does not check that a fit which completes in the two ``clk`` cycles
+after ``rst_n`` falls sets no bit, nor that a clearing write at the edge after
+the sampling edge clears the bit for good.
+
+Before eco3, ``STATUS`` bit 6 was reserved. ``check_reset_values`` still
+requires bits 7:6 to read 0, and ``registers`` still requires ``STATUS`` to
+read 0 after a write of all ones. Both hold in eco3 without a change, because
+``registers`` completes no fit and every reset-value check follows a
+configuration reset. In ``reset_cfg`` the fit that runs across those reads is
+checked to be still running afterwards, so it cannot have set the bit.
+
 Grid row figure
 ---------------
 
diff -ruN a/tb/stereo_calibrator_tb.sv b/tb/stereo_calibrator_tb.sv
--- a/tb/stereo_calibrator_tb.sv
+++ b/tb/stereo_calibrator_tb.sv
@@ -46,6 +46,7 @@
   localparam int RESULT_OVERRUN = 3;
   localparam int PAIRING_TIMEOUT = 4;
   localparam int FIT_SKIPPED = 5;
+  localparam int FIT_FAILED = 6;
   localparam int FIT_BUSY = 8;
   localparam int FRAME_ACTIVE = 9;
 
@@ -74,6 +75,7 @@
   typedef struct {
     logic [127:0] data;
     string label;
+    bit theta_free;
     int status;
   } expected_result_t;
 
@@ -440,7 +442,7 @@
       return;
     end
     expected = expected_results.pop_front();
-    if (result !== expected.data) begin
+    if (expected.theta_free ? result[127:96] !== expected.data[127:96] : result !== expected.data) begin
       report_error($sformatf("result of %s differs", expected.label));
       $display("            got      %s", describe_result(result));
       $display("            expected %s", describe_result(expected.data));
@@ -952,6 +954,7 @@
     expected.data[111:96] = 16'(number);
     expected.label = $sformatf("frame %0d (%s)", number, case_names[index]);
     expected.status = status;
+    expected.theta_free = 1'b0;
     expected_results.push_back(expected);
   endfunction
 
@@ -2327,6 +2330,368 @@
     check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");
   endtask
 
+  // Failed-fit flag
+
+  // Handshake cycles of the last write and read, counted like result_cycle
+  longint write_taken_cycle = -1;
+  longint read_taken_cycle = -1;
+  int     cfg_phase = 0;
+
+  always @(posedge cfg_clk) begin
+    cfg_phase = int'(cycle % 2);
+    if (axil_awvalid && axil_awready)
+      write_taken_cycle = cycle;
+    if (axil_arvalid && axil_arready)
+      read_taken_cycle = cycle;
+  end
+
+  // Settings of basic_compact with three patches inside the image on grid rows 0 and 1 and none on the others.
+  // The reference model gives a valid fit of their six records with PIVOT_FRACTION 0 and status 1 with 255.
+  task automatic write_two_row_settings(input int index, input int pivot);
+    write_settings(index);
+    write_register(ADDR_GRID_Y_STEP, 32'd8);
+    write_register(ADDR_PATCH_X0, 32'd140);
+    write_register(ADDR_PATCH_X_STEP, 32'd7);
+    for (int g = 2; g < 16; g++)
+      write_register(ADDR_HBASE + 12'(4 * g), 32'd200);
+    write_register(ADDR_MIN_RECORDS, 32'd4);
+    write_register(ADDR_PIVOT_FRACTION, 32'(pivot));
+    note($sformatf("two grid rows of %s, PIVOT_FRACTION %0d", case_names[index], pivot));
+  endtask
+
+  // No case file holds the theta of the two-row fit, so only bits 127:96 are compared
+  function automatic void expect_two_row_fit(int number);
+    expected_result_t expected;
+    expected.data = '0;
+    expected.data[124:112] = {1'b1, 3'd5, 9'd6};
+    expected.data[111:96] = 16'(number);
+    expected.label = $sformatf("frame %0d (two grid rows, valid)", number);
+    expected.status = -1;
+    expected.theta_free = 1'b1;
+    expected_results.push_back(expected);
+  endfunction
+
+  // A fit that fails in solve 0 leaves theta, count and solves at zero
+  function automatic void expect_failed_fit(int number, int status, string label);
+    expected_result_t expected;
+    expected.data = '0;
+    expected.data[127:125] = 3'(status);
+    expected.data[111:96] = 16'(number);
+    expected.label = $sformatf("frame %0d (%s)", number, label);
+    expected.status = status;
+    expected.theta_free = 1'b0;
+    expected_results.push_back(expected);
+  endfunction
+
+  task automatic wait_offered(input int count, input string label, input longint limit = 300_000);
+    longint deadline;
+    deadline = cycle + limit;
+    while (results_offered < count && cycle < deadline)
+      wait_cycles(4);
+    if (results_offered < count) begin
+      report_error($sformatf("result of %s never offered", label));
+      finish_run();
+    end
+  endtask
+
+  // Start a frame 1 ns after a cfg_clk edge, or after the clk edge that follows it with shift 1. A repeat of a
+  // frame after the same history then offers its result the same number of cycles after its start.
+  task automatic start_aligned_frame(input int index, input int last, input int shift, output longint origin);
+    wait_frame_sent();
+    @(posedge cfg_clk);
+    repeat (shift)
+      @(posedge clk);
+    #1;
+    origin = cycle;
+    start_frame(index, 3, last);
+  endtask
+
+  // First cfg_clk edge at or after the first cycle of a result, which samples the event of a failed fit
+  function automatic longint sampling_edge(longint offered);
+    return offered % 2 == cfg_phase ? offered : offered + 1;
+  endfunction
+
+  task automatic wait_cfg_edge(input longint target);
+    do
+      @(posedge cfg_clk);
+    while (cycle < target);
+  endtask
+
+  // Measure the cycles from posting a write and a read to their handshakes
+  task automatic measure_leads(output longint write_lead, output longint read_lead);
+    logic [31:0] data;
+    longint      posted;
+    @(posedge cfg_clk);
+    posted = cycle;
+    fork
+      write_register(ADDR_CONTROL, 32'd0);
+      read_register(ADDR_ID, data);
+    join
+    write_lead = write_taken_cycle - posted;
+    read_lead = read_taken_cycle - posted;
+  endtask
+
+  task automatic read_status_at(input longint target, input longint lead, output logic [31:0] status);
+    wait_cfg_edge(target - lead);
+    read_status(status);
+    if (read_taken_cycle != target)
+      report_error($sformatf("STATUS read taken in cycle %0d, aimed at %0d", read_taken_cycle, target));
+  endtask
+
+  // Send a below_image frame and clear FIT_FAILED with a write taken at the edge that samples its event. A read
+  // at the next edge returns the bit as that edge left it, which must be set.
+  task automatic race_clearing_write(input int index, input int number, input int shift, input longint result_delay,
+                                     input longint write_lead, input longint read_lead, output bit stayed);
+    longint      origin;
+    longint      predicted;
+    longint      sampling;
+    logic [31:0] status;
+    start_aligned_frame(index, 3, shift, origin);
+    expect_result(index, number, 2);
+    predicted = origin + result_delay;
+    sampling = sampling_edge(predicted);
+    fork
+      begin
+        wait_cfg_edge(sampling - write_lead);
+        write_register(ADDR_STATUS, 32'd1 << FIT_FAILED);
+      end
+      read_status_at(sampling + 2, read_lead, status);
+    join
+    stayed = status[FIT_FAILED];
+    if (result_cycle != predicted)
+      report_error($sformatf("result of frame %0d offered in cycle %0d, expected %0d as in the frame before", number,
+                             result_cycle, predicted));
+    if (write_taken_cycle != sampling)
+      report_error($sformatf("clearing write taken in cycle %0d, aimed at %0d", write_taken_cycle, sampling));
+    if (!stayed)
+      report_error($sformatf("STATUS %08h after a clearing write met the event of frame %0d in cycle %0d", status,
+                             number, sampling));
+    else
+      note($sformatf("clearing write in cycle %0d met the event of the result offered in cycle %0d, FIT_FAILED stayed set",
+                     sampling, predicted));
+  endtask
+
+  task automatic run_fit_failed();
+    int          basic;
+    int          below;
+    int          frame;
+    int          quiet_lines;
+    int          short_lines;
+    int          withheld_line;
+    int          offered;
+    longint      origin;
+    longint      result_delay;
+    longint      write_lead;
+    longint      read_lead;
+    bit          stayed;
+    bit          race_failed;
+    logic [31:0] status;
+    logic [31:0] early;
+    logic [31:0] late;
+    logic [1:0]  response;
+    bit          dropped;
+    basic = load_case("basic_compact");
+    below = load_case("below_image");
+    residency_check = 1'b0;
+    watchdog_cycle = cycle + 600_000;
+    quiet_lines = 3;
+    short_lines = 140;
+    withheld_line = 120;
+    check_status_bit(FIT_FAILED, 1'b0, "FIT_FAILED after reset");
+
+    // Frame 0 gives a valid fit, which runs while frame 1 completes and is skipped
+    write_two_row_settings(basic, 0);
+    start_frame(basic, 3, short_lines);
+    expect_two_row_fit(0);
+    wait_readback_frame(0);
+    write_settings(below);
+    start_frame_early(below, 3, quiet_lines);
+    wait_readback_frame(1);
+    check_status_bit(FIT_BUSY, 1'b1, "FIT_BUSY of frame 0 after frame 1 completed");
+
+    // Frame 2 would fail on MIN_RECORDS, but a short left line abandons it
+    write_two_row_settings(basic, 0);
+    write_register(ADDR_MIN_RECORDS, 32'd511);
+    start_frame_early(basic, 3, 24, 0, 16, 320);
+    wait_frame_sent();
+    wait_cycles(2000);
+    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR after a short line");
+    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+    check_status_bit(FIT_FAILED, 1'b0, "FIT_FAILED after frame 2 was abandoned");
+    check_register(ADDR_READBACK_FRAME, 32'd1, "READBACK_FRAME after frame 2 was abandoned");
+
+    // Send frame 3 up to line 119, short of grid row 15, while the fit of frame 0 runs
+    write_register(ADDR_MIN_RECORDS, 32'd4);
+    write_register(ADDR_PIVOT_FRACTION, 32'd255);
+    start_frame(basic, 3, withheld_line - 1);
+    wait_frame_sent();
+    wait_offered(1, "frame 0");
+    wait_cycles(8);
+    read_status(status);
+    if (status[FIT_FAILED] || !status[FIT_SKIPPED])
+      report_error($sformatf("STATUS %08h after a valid fit and a skipped frame, expected FIT_SKIPPED without FIT_FAILED",
+                             status));
+    else
+      note("valid fit of frame 0, skipped frame 1 and abandoned frame 2 left FIT_FAILED clear");
+    clear_status_bit(FIT_SKIPPED, "FIT_SKIPPED");
+
+    // Complete frame 3 once the fit is idle, and check that its pivots fail
+    start_frame(basic, 3, short_lines, withheld_line, 1'b0);
+    expect_failed_fit(3, 1, "two grid rows, PIVOT_FRACTION 255");
+    wait_offered(2, "frame 3");
+    wait_cycles(8);
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after status 1");
+
+    // Check that only a write of 1 to bit 6 with byte 0 enabled clears it
+    write_register(ADDR_STATUS, 32'h0);
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after writing 0");
+    write_register(ADDR_STATUS, ~(32'd1 << FIT_FAILED));
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after writing ones elsewhere");
+    write_register(ADDR_STATUS, 32'd1 << FIT_FAILED, 4'b1110);
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after a write without byte 0");
+    clear_status_bit(FIT_FAILED, "FIT_FAILED");
+    note("writes to FIT_FAILED checked");
+
+    // Frame 4 has no valid record and fails on coverage with MIN_RECORDS at 0
+    write_settings(below);
+    write_register(ADDR_MIN_RECORDS, 32'd0);
+    start_frame(below, 3, quiet_lines);
+    expect_failed_fit(4, 3, "below_image, MIN_RECORDS 0");
+    wait_offered(3, "frame 4");
+    wait_cycles(8);
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after status 3");
+    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+    clear_status_bit(FIT_FAILED, "FIT_FAILED");
+    write_register(ADDR_MIN_RECORDS, case_params[below][14]);
+
+    // Frame 5 fails with status 2 and times the races that follow
+    start_aligned_frame(below, quiet_lines, 0, origin);
+    expect_result(below, 5, 2);
+    wait_offered(4, "frame 5");
+    result_delay = result_cycle - origin;
+    note($sformatf("result of frame 5 offered %0d cycles after its start", result_delay));
+    wait_cycles(8);
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after status 2");
+    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+    clear_status_bit(FIT_FAILED, "FIT_FAILED");
+    measure_leads(write_lead, read_lead);
+    note($sformatf("write taken %0d cycles and read %0d cycles after posting", write_lead, read_lead));
+
+    // Race a clearing write against the event, with the sampling edge on either clk edge after the result
+    race_clearing_write(below, 6, 0, result_delay, write_lead, read_lead, stayed);
+    race_failed = !stayed;
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after the race of frame 6");
+    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+    clear_status_bit(FIT_FAILED, "FIT_FAILED");
+    race_clearing_write(below, 7, 1, result_delay, write_lead, read_lead, stayed);
+    race_failed |= !stayed;
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED after the race of frame 7");
+    frame = 8;
+
+    // Where a race failed, read the bit at the sampling edge and at the next one, without a write
+    if (race_failed) begin
+      clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+      clear_status_bit(FIT_FAILED, "FIT_FAILED");
+      start_aligned_frame(below, quiet_lines, 0, origin);
+      expect_result(below, frame, 2);
+      frame++;
+      read_status_at(sampling_edge(origin + result_delay), read_lead, early);
+      wait_cycles(8);
+      clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+      clear_status_bit(FIT_FAILED, "FIT_FAILED");
+      start_aligned_frame(below, quiet_lines, 0, origin);
+      expect_result(below, frame, 2);
+      frame++;
+      read_status_at(sampling_edge(origin + result_delay) + 2, read_lead, late);
+      note($sformatf("FIT_FAILED read %0d at the sampling edge and %0d at the next edge, without a write",
+                     early[FIT_FAILED], late[FIT_FAILED]));
+    end
+
+    // Core reset in mid-frame, right after a STATUS read was taken
+    write_two_row_settings(basic, 0);
+    start_frame_early(basic, 3, short_lines);
+    wait_line(20);
+    fork
+      read_status(status);
+      begin
+        @(read_accepted);
+        #1;
+        rst_n = 1'b0;
+        note("rst_n asserted during a STATUS read, frame at line 20");
+      end
+    join
+    if (!status[FIT_FAILED])
+      report_error($sformatf("STATUS %08h as rst_n fell, expected FIT_FAILED", status));
+    abort_streams();
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED while rst_n is low");
+    wait_cycles(20);
+    @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    check_status_bit(FIT_FAILED, 1'b1, "FIT_FAILED in the first cycle after rst_n");
+    check_status_bit(RECORDS_VALID, 1'b0, "RECORDS_VALID after rst_n");
+    note("rst_n released");
+
+    // Configuration reset right after a write was taken, held while a failing fit completes
+    write_settings(below);
+    offered = results_offered;
+    start_frame(below, 3, quiet_lines);
+    expect_result(below, 0, 2);
+    do
+      read_status(status);
+    while (!status[FIT_BUSY] && results_offered == offered && stream_running[0]);
+    fork
+      axi_write(ADDR_CONTROL, 32'd0, 4'hF, response, dropped);
+      begin
+        @(write_accepted);
+        #1;
+        cfg_rst_n = 1'b0;
+      end
+    join
+    if (!dropped)
+      report_error($sformatf("write in flight across cfg_rst_n answered %02b, expected no response", response));
+    if (results_offered != offered) begin
+      report_error("fit of frame 0 after rst_n ended before cfg_rst_n fell");
+      finish_run();
+    end
+    note("cfg_rst_n asserted after a write was taken, while the fit of frame 0 runs");
+    wait_offered(offered + 1, "frame 0 after rst_n");
+    wait_cycles(16);
+    @(posedge cfg_clk);
+    #1;
+    cfg_rst_n = 1'b1;
+    check_status_bit(FIT_FAILED, 1'b0, "FIT_FAILED in the first cycle after cfg_rst_n");
+    wait_cycles(64);
+    check_status_bit(FIT_FAILED, 1'b0, "FIT_FAILED after cfg_rst_n");
+    note("cfg_rst_n released");
+
+    // Core reset while a failing fit runs
+    write_settings(below);
+    offered = results_offered;
+    start_frame(below, 3, quiet_lines);
+    do
+      read_status(status);
+    while (!status[FIT_BUSY] && results_offered == offered && stream_running[0]);
+    #1;
+    rst_n = 1'b0;
+    if (results_offered != offered || !status[FIT_BUSY])
+      report_error("fit of frame 1 after rst_n was not running when rst_n fell");
+    else
+      note("rst_n asserted while the fit of frame 1 runs");
+    abort_streams();
+    wait_cycles(20);
+    @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    check_status_bit(FIT_FAILED, 1'b0, "FIT_FAILED in the first cycle after rst_n");
+    wait_cycles(2000);
+    if (results_offered != offered)
+      report_error("a result was offered for a fit that rst_n stopped");
+    check_status_bit(FIT_FAILED, 1'b0, "FIT_FAILED after the fit was stopped by rst_n");
+    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+    check_clean_status();
+  endtask
+
   // Main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2347,7 +2712,7 @@
 
     -> bench_started;
     if (!(test_name inside {"workload", "frames", "readback_hold", "skipped_store", "reset_core", "reset_cfg",
-                            "framing", "backpressure", "registers"})) begin
+                            "framing", "backpressure", "registers", "fit_failed"})) begin
       report_error($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2363,5 +2728,6 @@
   initial begin @(bench_started); if (test_name == "framing") begin run_framing(); finish_run(); end end
   initial begin @(bench_started); if (test_name == "backpressure") begin run_backpressure(); finish_run(); end end
   initial begin @(bench_started); if (test_name == "registers") begin run_registers(); finish_run(); end end
+  initial begin @(bench_started); if (test_name == "fit_failed") begin run_fit_failed(); finish_run(); end end
 
 endmodule
