diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-22 21:25:51.050645530 +0000
+++ b/model/README.rst	2026-12-22 21:25:51.320989992 +0000
@@ -18,8 +18,9 @@
     python3 model/make_cases.py
 
 You can also name the cases to write (``python3 model/make_cases.py basic
-flat``). Each case prints its record count per reason, the status, record
-count and theta of every solve, and the result. The eight cases take about
+flat``). Each case prints its record count per reason, the number of
+records that the fit excludes, the status, record count and theta of every
+solve, and the result. The eight cases take about
 4 seconds in all.
 
 To run the self-checks, run::
@@ -28,7 +29,8 @@
 
 or ``python3 -m pytest model`` where pytest is installed. The checks compare
 the array form of the images and costs with a pixel-by-pixel form, work the
-record and fit arithmetic on hand-made costs and records, check that the case
+record and fit arithmetic on hand-made costs and records, compare the count
+of excluded records with solve 0 of every case on disk, check that the case
 files on disk match the model, and check that a record file with one flipped
 bit is reported. Run ``make_cases.py`` again after every change to the model,
 or the case-file check fails.
@@ -52,6 +54,8 @@
      - One record for each patch: the window check, the 216 SAD costs (``patch_costs``) and the minimum search with its reason codes (``record_from_costs``)
    * - ``fit``
      - The five solves with their weights, exact accumulators, count and coverage checks, and the 32-bit solver (``solve``)
+   * - ``excluded_count``
+     - The records that solve 0 gives no weight, invalid or below ``CONF_THRESHOLD``, which ``REJECTED_COUNT`` returns from eco2 on
    * - ``pack_result``
      - The 128-bit result, with the frame number set to 0
    * - ``compare_records``, ``compare_result``
diff -ruN a/model/calibrator.py b/model/calibrator.py
--- a/model/calibrator.py	2026-12-22 21:25:51.050689623 +0000
+++ b/model/calibrator.py	2026-12-22 21:25:51.317415209 +0000
@@ -313,6 +313,15 @@
 
 
 # Fit
+def included(record, settings):
+    return record.valid and record.confidence >= settings.conf_threshold
+
+
+def excluded_count(records, settings):
+    # REJECTED_COUNT from eco2 on: the records with weight 0 in solve 0, invalid or below CONF_THRESHOLD
+    return sum(1 for record in records if not included(record, settings))
+
+
 def patch_terms(settings, g, p):
     u = settings.x(p) + 8 - 640
     w = settings.y0(g) + 4 - 480
@@ -382,7 +391,7 @@
 def fit(records, settings):
     entries = []
     for index, record in enumerate(records):
-        if record.valid and record.confidence >= settings.conf_threshold:
+        if included(record, settings):
             g, p = divmod(index, PATCHES_PER_ROW)
             entries.append((g, p, patch_terms(settings, g, p), record.offset))
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 21:25:51.050730209 +0000
+++ b/model/make_cases.py	2026-12-22 21:25:51.318304146 +0000
@@ -9,8 +9,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from calibrator import (GRID_ROWS, CaseParameters, TEXTURE_BOX, TEXTURE_FLAT, read_hex,
-                        run_case, write_hex)
+from calibrator import (GRID_ROWS, CaseParameters, TEXTURE_BOX, TEXTURE_FLAT, excluded_count,
+                        read_hex, run_case, write_hex)
 
 CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -92,7 +92,8 @@
     excluded = sum(1 for record in output.records
                    if record.valid and record.confidence < output.settings.conf_threshold)
     fit = output.fit
-    print(f"{name}: {counts}  below threshold {excluded}  ({seconds:.2f} s)")
+    print(f"{name}: {counts}  below threshold {excluded}"
+          f"  rejected {excluded_count(output.records, output.settings)}  ({seconds:.2f} s)")
     for step in fit.steps:
         theta = " ".join(f"{value:7d}" for value in step.theta) if step.theta else "-"
         print(f"  solve {step.index}: status {step.status}  records {step.count:3d}  theta {theta}")
diff -ruN a/model/test_calibrator.py b/model/test_calibrator.py
--- a/model/test_calibrator.py	2026-12-22 21:25:51.050764614 +0000
+++ b/model/test_calibrator.py	2026-12-22 21:25:51.317689072 +0000
@@ -188,6 +188,20 @@
     assert (result.status, result.solves, result.theta) == (model.FIT_COVERAGE, 0, (0, 0, 0, 0))
 
 
+def test_excluded_count():
+    settings = unit_settings(conf_threshold=100)
+    records = ([Record(model.REASON_VALID, 4, 10, 0, 100)] * 40 + [Record(model.REASON_VALID, 4, 10, 0, 99)] * 3
+               + [Record(model.REASON_EDGE)] * 341)
+    assert model.excluded_count(records, settings) == 344
+
+    # Check the count against solve 0 of every case on disk
+    for folder in sorted(path for path in CASE_ROOT.glob("*") if (path / "params.hex").exists()):
+        settings = model.register_settings(CaseParameters.from_words(model.read_hex(folder / "params.hex")))
+        records = [Record.unpack(word) for word in model.read_hex(folder / "records.hex")]
+        solve_0 = model.fit(records, settings).steps[0]
+        assert model.excluded_count(records, settings) == model.RECORDS - solve_0.count, folder.name
+
+
 def test_result_packing():
     result = FitResult(status=model.FIT_OK, solves=5, count=300, theta=(1 << 24, -1, 5, -(1 << 30)))
     value = model.pack_result(result, frame_number=0x1234)
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 21:25:51.046848180 +0000
+++ b/tb/README.rst	2026-12-22 21:25:51.326462403 +0000
@@ -75,13 +75,13 @@
    * - ``skipped_store``
      - Frame 0 (``below_image``) completes. Frame 1 (``outliers_compact``) writes at least four grid rows and is discarded by a short left line at line 52. Frame 2 (``single_row_compact``, result status 3) then goes to the store of frame 1. While frame 2 is written up to right line 120, the records of frame 0 are read back repeatedly and must stay intact, with ``READBACK_FRAME`` at 0. The records and result of frame 2 are then checked, and frame 1 gives no result.
    * - ``reset_core``
-     - Frame 0 (``below_image``) completes and its result stays offered. ``rst_n`` is asserted in frame 1 (``outliers_compact``) at line 40, right after a record read was taken, which must be answered with SLVERR. During the reset ``isp_*_tready`` and ``result_valid`` must be low. In the first cycle after the release a stream beat (line 41, with no start of frame) and an AXI4-Lite read are presented. Lines 41 and 42 are discarded without a framing error, the register file keeps its settings, and record reads give SLVERR with data 0 until a clean frame (``sparse_rows``, frame 0 again) completes and checks.
+     - Frame 0 (``below_image``) completes and its result stays offered. ``rst_n`` is asserted in frame 1 (``outliers_compact``) at line 40, right after a record read was taken, which must be answered with SLVERR. During the reset ``isp_*_tready`` and ``result_valid`` must be low. In the first cycle after the release a stream beat (line 41, with no start of frame) and an AXI4-Lite read are presented. Lines 41 and 42 are discarded without a framing error, the register file keeps its settings, and record reads give SLVERR with data 0 until a clean frame (``sparse_rows``, frame 0 again) completes and checks. ``REJECTED_COUNT`` must read 384 before the reset and 0 while ``rst_n`` is low, in the first cycle after the release (the read presented there) and until the clean frame's fit completes.
    * - ``reset_cfg``
-     - ``cfg_rst_n`` is asserted in frame 1 (``edges_compact``) right after a write was taken, and in frame 2 (``sparse_rows``) right after a record read was taken. Neither transfer gets a response. Every register is back at its reset value, a read in the first cycle after the release is answered, and the first record read after the release returns its own record. Frame 1 finishes on the settings that it took, and frame 2 takes ``GRID_Y0`` at its reset value. Frame 3 (``basic_bottom``, all 960 lines) runs on the reset values with only ``GRID_Y0`` written, which puts grid row 15 on row 948. Frame 4 (``below_image``) starts after a complete frame without a framing error.
+     - ``cfg_rst_n`` is asserted in frame 1 (``edges_compact``) right after a write was taken, and in frame 2 (``sparse_rows``) right after a record read was taken. Neither transfer gets a response. Every register is back at its reset value, a read in the first cycle after the release is answered, and the first record read after the release returns its own record. Frame 1 finishes on the settings that it took, and frame 2 takes ``GRID_Y0`` at its reset value. Frame 3 (``basic_bottom``, all 960 lines) runs on the reset values with only ``GRID_Y0`` written, which puts grid row 15 on row 948. Frame 4 (``below_image``) starts after a complete frame without a framing error. Both reads of the reset values find ``REJECTED_COUNT`` unchanged while a fit runs, and a third ``cfg_rst_n`` after the fit of frame 4 is followed in its first cycle by a read that must return 384.
    * - ``framing``
      - Starts of frame 5,000 cycles apart, which time out after 4,096 cycles (``PAIRING_TIMEOUT`` alone, both frames discarded). A short left line, then a frame (``second_zero_compact``) whose starts of frame are 3,000 cycles apart. A long right line in a frame started in mid-frame, then a start of frame at line 6, then ``below_image``. A short line on the right stream only, then ``sparse_rows``. Each error is followed by a clean frame whose records and result check, ``FRAMING_ERROR`` is set by each error and cleared by writing 1, and the frame numbers skip the frames that were not accepted. Last, frame 7 (``last_patch``) is cut short by a left line of 179 beats at line 133, whose error arrives in the cycle in which record 383 is due. Frame 7 must then either be abandoned, with ``READBACK_FRAME`` at 6 and no fit, or have completed first with all its records and its result.
    * - ``backpressure``
-     - Frames ``basic_compact``, ``edges_compact`` and ``beyond_compact`` (result status 2 after four solves) with random gaps on both streams (a gap of 1 to 16 cycles starts on 3% of the cycles), AXI4-Lite delays, skews of -20 to 20 cycles, and ``result_ready`` low until the fit of frame 2 is done. The result of frame 0 must stay offered and unchanged. ``RESULT_OVERRUN`` must be clear after the fit of frame 1 and set after the fit of frame 2. Once ``result_ready`` is released the port gives the results of frames 0 and 2 and nothing else. The records of all three frames are checked, and both streams must have seen gaps of their own and ``isp_*_tready`` low.
+     - Frames ``basic_compact``, ``edges_compact`` and ``beyond_compact`` (result status 2 after four solves) with random gaps on both streams (a gap of 1 to 16 cycles starts on 3% of the cycles), AXI4-Lite delays, skews of -20 to 20 cycles, and ``result_ready`` low until the fit of frame 2 is done. The result of frame 0 must stay offered and unchanged. ``RESULT_OVERRUN`` must be clear after the fit of frame 1 and set after the fit of frame 2. Once ``result_ready`` is released the port gives the results of frames 0 and 2 and nothing else. The records of all three frames are checked, and both streams must have seen gaps of their own and ``isp_*_tready`` low. Frame 3 (``below_image``) starts as soon as frame 2 is complete and completes at once, while the fit of frame 2 runs, so it gets no fit, sets ``FIT_SKIPPED`` and leaves ``REJECTED_COUNT`` at the count of frame 2.
    * - ``registers``
      - Reset values, write and read-back of every field, clamps, byte strobes, read-only registers, SLVERR on undefined addresses and on records before any frame, a write and a read taken in one cycle, ``FRAME_ACTIVE``, the W1C behaviour of ``FRAMING_ERROR`` (writing 0, no strobe or other ones leaves it set) and a lone left start of frame that times out with ``PAIRING_TIMEOUT``. A right start of frame sent 4,090 cycles after the left stream is released falls inside the window after the time-out, so it must be dropped at once with its line and set no second ``PAIRING_TIMEOUT``. The run sends 15 lines of case ``basic`` on that case's settings and checks no records.
 
@@ -115,7 +115,7 @@
    * - ``second_zero_compact``
      - ``framing``
    * - ``below_image``
-     - ``readback_hold``, ``skipped_store``, ``reset_core``, ``reset_cfg``, ``framing``
+     - ``readback_hold``, ``skipped_store``, ``reset_core``, ``reset_cfg``, ``framing``, ``backpressure`` (no fit)
    * - ``sparse_rows``
      - ``reset_core``, ``reset_cfg``, ``framing``
    * - ``basic_bottom``
@@ -164,12 +164,12 @@
 Run times
 ---------
 
-These times were measured with Verilator 5.046 on the RTL of eco1 (the base
-with ``eco/eco1/rtl.patch``), from one build, each run as one process started
+These times were measured with Verilator 5.046 on the RTL of eco2 (eco1 with
+``eco/eco2/rtl.patch``), from one build, each run as one process started
 alone with ``+period_ns=8.333``. Other jobs kept the load average of the
-machine's 15 cores between 1.3 and 2.9 at the time. The runs went at about
-201,000 ``clk`` cycles a second. A compact frame takes about 200,000 cycles,
-because matching its 16 grid rows takes longer than sending its lines.
+machine's 15 cores at about 3 at the time. The runs went at about 190,000
+``clk`` cycles a second. A compact frame takes about 200,000 cycles, because
+matching its 16 grid rows takes longer than sending its lines.
 
 .. list-table::
    :header-rows: 1
@@ -180,43 +180,43 @@
      - Cycles
      - Frames
    * - ``workload``
-     - 2.1
+     - 2.2
      - 469,000
      - 1 at a line period of 2,000 cycles
    * - ``frames``
-     - 2.9
+     - 3.4
      - 552,000
      - 2
    * - ``readback_hold``
-     - 2.6
+     - 2.8
      - 461,000
      - 3
    * - ``skipped_store``
-     - 1.7
+     - 1.8
      - 311,000
      - 2, and 61 lines of the discarded frame
    * - ``reset_core``
-     - 1.1
+     - 1.2
      - 211,000
      - 2, and 43 lines around the reset
    * - ``reset_cfg``
-     - 5.3
+     - 5.5
      - 1,224,000
      - 5, one of them 960 lines
    * - ``framing``
-     - 2.7
+     - 2.5
      - 541,000
      - 3, five short frames and 134 lines of ``last_patch``
    * - ``backpressure``
-     - 4.1
+     - 4.4
      - 770,000
-     - 3 with random gaps
+     - 4 with random gaps, one of them with no fit
    * - ``registers``
      - 0.1
      - 23,000
      - 15 lines
    * - All nine
-     - 22.7
+     - 24.0
      - 4,561,000
      -
 
@@ -320,6 +320,57 @@
 right for each of its two frames. At a line period of 2,000 cycles the
 matcher keeps up, and ``workload`` allows no hold at all.
 
+Rejected-record count
+---------------------
+
+From eco2 on, ``REJECTED_COUNT`` must give the count of the frame whose fit
+completed last. The bench takes each case's count from ``records.hex``: a
+record counts when its valid bit (31) is clear or its confidence (bits 16:9)
+is below ``CONF_THRESHOLD`` (word 11 of ``params.hex``). The model's
+``excluded_count`` states the same rule, and its checks compare it with the
+records of solve 0 for every case.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 88
+
+   * - Count
+     - Cases
+   * - 0
+     - ``basic_compact``, ``mid_frame_compact``, ``basic_bottom``
+   * - 2
+     - ``outliers_compact``
+   * - 158
+     - ``edges_compact``
+   * - 254
+     - ``sparse_rows``
+   * - 312
+     - ``beyond_compact``
+   * - 360
+     - ``single_row_compact``
+   * - 384
+     - ``below_image``, ``flat_compact``, ``second_zero_compact``, ``last_patch``
+
+Every run that completes a fit checks the count after it. A check made while
+the next fit already runs is followed by a read of ``STATUS``, which must
+still show ``FIT_BUSY``, so the count read is the earlier fit's. A frame that
+gets no fit (frame 3 of ``backpressure``) or that a framing error discards
+(frame 1 of ``skipped_store``, frames 2, 3 and 5 of ``framing``, and frame 7
+if it is abandoned) must leave the count as it was. The count must read 0
+after reset before any fit (``registers``, ``framing``, ``workload``), and
+the resets are checked as the runs table gives.
+
+Around three fits the bench reads ``REJECTED_COUNT`` and ``STATUS`` in turn,
+back to back, which is one read every two ``cfg_clk`` cycles. It does so
+from before the fit of frame 1 of ``frames`` starts until after it ends (2
+to 0), likewise for frame 4 of ``reset_cfg`` (0 to 384), and across the end
+of the fit of frame 0 of ``frames`` (0 to 2). A count read before a
+``STATUS`` that shows ``FIT_BUSY`` must be the old one, and every count read
+after the first ``STATUS`` without it the new one. The count therefore
+changes exactly once, as the fit ends, and never before the fit is seen
+running. The completed frame's records are read back between the two
+watches of one fit, while the fit runs, as in the base.
+
 Grid row figure
 ---------------
 
diff -ruN a/tb/stereo_calibrator_tb.sv b/tb/stereo_calibrator_tb.sv
--- a/tb/stereo_calibrator_tb.sv	2026-12-22 21:25:51.046777077 +0000
+++ b/tb/stereo_calibrator_tb.sv	2026-12-22 21:25:51.316701460 +0000
@@ -943,7 +943,6 @@
       report_error($sformatf("%s: %0d records differ in all", label, mismatches));
     note($sformatf("records of %s read back, %0d of 384 match, %0d invalid", label, RECORD_COUNT - mismatches,
                    invalid));
-    check_register(ADDR_REJECTED_COUNT, 32'd0, "REJECTED_COUNT");
   endtask
 
   function automatic void expect_result(int index, int number, int status = -1);
@@ -955,6 +954,115 @@
     expected_results.push_back(expected);
   endfunction
 
+  // Rejected-record count: records that are invalid or below CONF_THRESHOLD
+  function automatic int excluded_records(int index);
+    int count;
+    count = 0;
+    for (int i = 0; i < RECORD_COUNT; i++)
+      if (!case_records[index][i][31] || case_records[index][i][16:9] < case_params[index][11][7:0])
+        count++;
+    return count;
+  endfunction
+
+  task automatic check_rejected_count(input int expected, input string label);
+    logic [31:0] count;
+    read_register(ADDR_REJECTED_COUNT, count);
+    if (count !== 32'(expected))
+      report_error($sformatf("REJECTED_COUNT %s reads %0d, expected %0d", label, count, expected));
+  endtask
+
+  // Check the count of the last fit while the next one runs. The STATUS read that follows shows that the fit was
+  // still running when the count was read.
+  task automatic check_rejected_while_busy(input int expected, input string label);
+    logic [31:0] count;
+    logic [31:0] status;
+    read_register(ADDR_REJECTED_COUNT, count);
+    read_status(status);
+    if (!status[FIT_BUSY])
+      report_error($sformatf("fit ended before REJECTED_COUNT was read %s", label));
+    else if (count !== 32'(expected))
+      report_error($sformatf("REJECTED_COUNT %s reads %0d, expected %0d", label, count, expected));
+  endtask
+
+  // Read REJECTED_COUNT and STATUS in turn, back to back, until STATUS shows the fit of a completed frame
+  // running. The count must keep the previous fit's value throughout.
+  task automatic watch_fit_start(input int previous, input string label, input longint limit = 400_000);
+    logic [31:0] count;
+    logic [31:0] status;
+    longint      deadline;
+    int          reads;
+    deadline = cycle + limit;
+    read_status(status);
+    if (status[FIT_BUSY])
+      report_error($sformatf("a fit was already running before %s", label));
+    reads = 0;
+    while (!status[FIT_BUSY] && cycle < deadline) begin
+      read_register(ADDR_REJECTED_COUNT, count);
+      read_status(status);
+      reads++;
+      if (count !== 32'(previous)) begin
+        report_error($sformatf("REJECTED_COUNT changed to %0d before %s started, expected %0d", count, label,
+                               previous));
+        return;
+      end
+    end
+    if (!status[FIT_BUSY])
+      report_error($sformatf("%s did not start", label));
+    else
+      note($sformatf("REJECTED_COUNT stayed at %0d over %0d reads up to the start of %s", previous, reads, label));
+  endtask
+
+  // Read REJECTED_COUNT and STATUS in turn, back to back, while a fit runs and after it ends. A count read before
+  // a STATUS that still shows FIT_BUSY must be the previous one, and every count read after the first STATUS
+  // without it the new one, so the count changes exactly once, as FIT_BUSY falls.
+  task automatic watch_fit_end(input int previous, input int next, input string label,
+                               input longint limit = 300_000);
+    logic [31:0] count;
+    logic [31:0] status;
+    longint      deadline;
+    longint      busy_cycle;
+    longint      idle_cycle;
+    int          reads;
+    deadline = cycle + limit;
+    read_status(status);
+    if (!status[FIT_BUSY]) begin
+      report_error($sformatf("%s was not running when the watch of its end began", label));
+      return;
+    end
+    reads = 0;
+    do begin
+      busy_cycle = cycle;
+      read_register(ADDR_REJECTED_COUNT, count);
+      read_status(status);
+      reads++;
+      if (status[FIT_BUSY] && count !== 32'(previous)) begin
+        report_error($sformatf("REJECTED_COUNT %0d while %s ran, expected %0d", count, label, previous));
+        return;
+      end
+      if (count !== 32'(previous) && count !== 32'(next)) begin
+        report_error($sformatf("REJECTED_COUNT %0d as %s ended, expected %0d or %0d", count, label, previous,
+                               next));
+        return;
+      end
+    end while (status[FIT_BUSY] && cycle < deadline);
+    if (status[FIT_BUSY]) begin
+      report_error($sformatf("%s did not end", label));
+      return;
+    end
+    idle_cycle = cycle;
+
+    // Check that the new count stays
+    for (int i = 0; i < 4; i++) begin
+      read_register(ADDR_REJECTED_COUNT, count);
+      if (count !== 32'(next)) begin
+        report_error($sformatf("REJECTED_COUNT %0d after %s ended, expected %0d", count, label, next));
+        return;
+      end
+    end
+    note($sformatf("REJECTED_COUNT went from %0d to %0d as %s ended, between cycles %0d and %0d, in %0d reads",
+                   previous, next, label, busy_cycle, idle_cycle, 2 * reads));
+  endtask
+
   // Stream drivers
   image_t stream_image [2];
   int     line_period = 640;
@@ -1286,6 +1394,7 @@
     figure_row = grid_row_top(basic, 15) + 11;
     start_frame(basic, 5, figure_row + 8);
     expect_result(basic, 0);
+    check_rejected_count(0, "before any fit");
 
     // Measure the last grid row
     while (figure_cycle < 0)
@@ -1323,6 +1432,7 @@
     else
       note($sformatf("no back-pressure on either stream during lines 0 to %0d", figure_row + 8));
     wait_results();
+    check_rejected_count(excluded_records(basic), "after the fit of frame 0 (basic_compact)");
     check_clean_status();
   endtask
 
@@ -1357,8 +1467,11 @@
     note(status[FIT_BUSY] ? "frame 1 accepted while the fit of frame 0 runs"
                           : "the fit of frame 0 ended before frame 1 was accepted");
     check_records(first, "frame 0 (outliers_compact)");
+    watch_fit_end(0, excluded_records(first), "the fit of frame 0");
+    watch_fit_start(excluded_records(first), "the fit of frame 1");
     wait_readback_frame(1);
     check_records(second, "frame 1 (mid_frame_compact)");
+    watch_fit_end(excluded_records(first), excluded_records(second), "the fit of frame 1");
     check_start_wait(3);
     note($sformatf("row residency held the left stream %0d times and the right stream %0d times",
                    residency_holds[0], residency_holds[1]));
@@ -1420,6 +1533,7 @@
     check_status_bit(HOLD_OVERWRITTEN, 1'b0, "HOLD_OVERWRITTEN");
     wait_status_bit(FRAME_ACTIVE, 1'b0, "FRAME_ACTIVE", 400_000);
     note("frame 1 complete, read-back held on frame 0");
+    check_rejected_while_busy(excluded_records(first), "while the fit of frame 1 runs");
     check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");
     check_status_bit(HOLD_OVERWRITTEN, 1'b0, "HOLD_OVERWRITTEN");
     check_records(first, "held frame 0 after frame 1 completed");
@@ -1439,6 +1553,7 @@
 
     // The result of frame 1 waits behind the first while frame 2 is matched
     wait_fit_idle();
+    check_rejected_count(excluded_records(second), "after the fit of frame 1");
     read_status(status);
     if (status[RESULT_OVERRUN] || !result_valid)
       report_error($sformatf("STATUS %08h, result_valid %0d with one result waiting behind the first", status,
@@ -1462,6 +1577,7 @@
 
     // The third result replaced the second, and the first is still offered
     wait_fit_idle();
+    check_rejected_count(excluded_records(third), "after the fit of frame 2");
     read_status(status);
     if (!status[RESULT_OVERRUN])
       report_error($sformatf("STATUS %08h after a third result, expected RESULT_OVERRUN", status));
@@ -1498,6 +1614,8 @@
     wait_frame_sent();
     check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
     clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+    wait_fit_idle();
+    check_rejected_count(excluded_records(first), "after frame 1 was discarded");
     write_settings(third);
 
     // Frame 2 goes to the skipped frame's store while frame 0 is read back
@@ -1517,6 +1635,7 @@
     wait_readback_frame(2);
     check_records(third, "frame 2 (single_row_compact)");
     wait_results();
+    check_rejected_count(excluded_records(third), "after the fit of frame 2");
     check_clean_status();
   endtask
 
@@ -1544,6 +1663,7 @@
     check_records(first, "frame 0");
     while (results_offered != 1)
       wait_cycles(16);
+    check_rejected_count(excluded_records(first), "after the fit of frame 0");
 
     // Core reset during a record read in mid-frame
     wait_line(40);
@@ -1564,6 +1684,7 @@
     else
       note("record read in flight answered with SLVERR");
     abort_streams();
+    check_rejected_count(0, "while rst_n is low");
     wait_cycles(20);
     result_ready_mode = 0;
 
@@ -1574,6 +1695,7 @@
     @(posedge clk);
     #1;
     rst_n = 1'b1;
+    check_rejected_count(0, "in the first cycle after rst_n");
     check_register(ADDR_GRID_Y0, case_params[second][7] & 32'h3FF, "GRID_Y0 after rst_n");
     wait_frame_sent();
     note("rst_n released, lines 41 and 42 taken without a start of frame");
@@ -1593,13 +1715,15 @@
     expect_result(clean, 0, 2);
     wait_line(60);
     read_register(ADDR_RECORD + 12'(4 * 7), data, RESP_SLVERR);
+    check_rejected_count(0, "before the first fit after rst_n");
     wait_readback_frame(0);
     check_records(clean, "frame 0 after rst_n");
     wait_results();
+    check_rejected_count(excluded_records(clean), "after the first fit after rst_n");
     check_clean_status();
   endtask
 
-  task automatic check_reset_values();
+  task automatic check_reset_values(input int rejected = 0);
     logic [31:0] status;
     check_register(ADDR_ID, ID_VALUE, "ID");
     check_register(ADDR_CONTROL, 32'd0, "CONTROL");
@@ -1611,7 +1735,7 @@
     check_register(ADDR_TUKEY_CUTOFF, 32'd64, "TUKEY_CUTOFF");
     check_register(ADDR_PIVOT_FRACTION, 32'd4, "PIVOT_FRACTION");
     check_register(ADDR_MIN_RECORDS, 32'd32, "MIN_RECORDS");
-    check_register(ADDR_REJECTED_COUNT, 32'd0, "REJECTED_COUNT");
+    check_register(ADDR_REJECTED_COUNT, 32'(rejected), "REJECTED_COUNT");
     for (int g = 0; g < 16; g++)
       check_register(ADDR_HBASE + 12'(4 * g), 32'd0, $sformatf("HBASE[%0d]", g));
     read_status(status);
@@ -1665,7 +1789,8 @@
     #1;
     cfg_rst_n = 1'b1;
     check_register(ADDR_GRID_Y0, 32'd24, "GRID_Y0 in the first cycle after cfg_rst_n");
-    check_reset_values();
+    check_reset_values(0);
+    check_status_bit(FIT_BUSY, 1'b1, "FIT_BUSY of frame 0 after the reset values were read");
     check_status_bit(RECORDS_VALID, 1'b1, "RECORDS_VALID");
     check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");
 
@@ -1705,27 +1830,42 @@
                              case_records[custom][first_record]));
     else
       note("first record read after cfg_rst_n returned its own record");
-    check_reset_values();
+    check_reset_values(excluded_records(first));
+    check_status_bit(FIT_BUSY, 1'b1, "FIT_BUSY of frame 1 after the reset values were read");
     check_register(ADDR_READBACK_FRAME, 32'd1, "READBACK_FRAME");
 
     // Only GRID_Y0 is written for the frame after, which ends at line 959
     write_register(ADDR_GRID_Y0, case_params[bottom][7]);
     wait_readback_frame(2);
+    check_rejected_while_busy(excluded_records(custom), "while the fit of frame 2 runs");
     check_records(sparse, "frame 2 (sparse_rows, GRID_Y0 from reset) across cfg_rst_n");
     start_frame_early(bottom);
     expect_result(bottom, 3);
     write_settings(after);
     wait_readback_frame(3);
+    check_rejected_while_busy(excluded_records(sparse), "while the fit of frame 3 runs");
     check_records(bottom, "frame 3 with the reset values but GRID_Y0");
     wait_frame_sent();
 
     // A start of frame after a complete frame pairs without an error, once the fit is idle
     wait_fit_idle();
+    check_rejected_count(excluded_records(bottom), "after the fit of frame 3");
     start_frame(after);
     expect_result(after, 4, 2);
+    watch_fit_start(excluded_records(bottom), "the fit of frame 4");
     wait_readback_frame(4);
     check_records(after, "frame 4 (below_image) after a complete frame");
+    watch_fit_end(excluded_records(bottom), excluded_records(after), "the fit of frame 4");
     wait_results();
+
+    // Configuration reset with the count of frame 4 in place, read at the first opportunity
+    @(posedge cfg_clk);
+    #1;
+    cfg_rst_n = 1'b0;
+    repeat (6) @(posedge cfg_clk);
+    #1;
+    cfg_rst_n = 1'b1;
+    check_rejected_count(excluded_records(after), "in the first cycle after cfg_rst_n");
     check_clean_status();
   endtask
 
@@ -1751,6 +1891,7 @@
     if (!status[PAIRING_TIMEOUT] || status[FRAMING_ERROR])
       report_error($sformatf("STATUS %08h after a pairing time-out, expected PAIRING_TIMEOUT alone", status));
     clear_status_bit(PAIRING_TIMEOUT, "PAIRING_TIMEOUT");
+    check_rejected_count(0, "after a pairing time-out");
     wait_cycles(2000);
 
     // Short line on the left, then a frame whose starts of frame are 3000 cycles apart
@@ -1768,6 +1909,7 @@
     wait_readback_frame(1);
     check_records(clean, "frame 1 after a short line");
     wait_fit_idle();
+    check_rejected_count(excluded_records(clean), "after the fit of frame 1");
     check_clean_status();
     write_settings(basic);
 
@@ -1778,6 +1920,7 @@
     wait_cycles(100);
     check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
     clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
+    check_rejected_count(excluded_records(clean), "after frame 2 was discarded by a long line");
     start_frame(basic, 3, 5);
     wait_line(0);
     write_settings(quick);
@@ -1788,6 +1931,7 @@
     check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
     clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
     wait_readback_frame(4);
+    check_rejected_while_busy(excluded_records(clean), "after frame 3 was cut short, while the fit of frame 4 runs");
     check_records(quick, "frame 4 after a long line and a start of frame at line 6");
     check_clean_status();
     write_settings(basic);
@@ -1801,16 +1945,18 @@
     start_frame(basic, 3);
     expect_result(basic, 6, 2);
     wait_readback_frame(6);
+    check_rejected_while_busy(excluded_records(quick), "after frame 5 was discarded, while the fit of frame 6 runs");
     check_records(basic, "frame 6 after an error on the right stream");
     wait_results();
+    check_rejected_count(excluded_records(basic), "after the fit of frame 6");
     check_clean_status();
-    check_late_abort();
+    check_late_abort(excluded_records(basic));
   endtask
 
   // Abandon a frame in the cycle in which its last record is due. Only patch 23 of grid row 15 is matched, so
   // record 383 follows the search of that patch, and the short left line is placed so that its error arrives
   // with it. Should the record come a cycle earlier, the frame completes first and keeps its records and fit.
-  task automatic check_late_abort();
+  task automatic check_late_abort(input int rejected_before);
     int          index;
     logic [31:0] status;
     logic [31:0] frame;
@@ -1837,6 +1983,10 @@
     end else
       report_error($sformatf("READBACK_FRAME %0d after frame 7 was cut short, expected 6 or 7", frame));
     wait_results();
+    if (frame == 32'd7)
+      check_rejected_count(excluded_records(index), "after the fit of frame 7");
+    else
+      check_rejected_count(rejected_before, "after frame 7 was abandoned");
     check_clean_status();
   endtask
 
@@ -1845,11 +1995,13 @@
     int          first;
     int          second;
     int          third;
+    int          skipped;
     logic [31:0] status;
     longint      offered_cycle;
     first = load_case("basic_compact");
     second = load_case("edges_compact");
     third = load_case("beyond_compact");
+    skipped = load_case("below_image");
     watchdog_cycle = cycle + 1_000_000;
 
     // Add gaps of up to 16 cycles on both streams and delays on every AXI4-Lite channel
@@ -1868,6 +2020,7 @@
       wait_cycles(64);
     offered_cycle = cycle;
     note("result of frame 0 offered, result_ready held low");
+    check_rejected_count(excluded_records(first), "after the fit of frame 0");
 
     // Check that the result of frame 1 waits behind it
     wait_readback_frame(1);
@@ -1881,14 +2034,24 @@
                              result_valid, results_offered));
     else
       note("fit of frame 1 done, its result waits behind the offered one");
+    check_rejected_count(excluded_records(second), "after the fit of frame 1");
 
     // Check that the result of frame 2 replaces it
     wait_readback_frame(2);
     check_records(third, "frame 2 (beyond_compact)");
+
+    // Frame 3 completes at once, while the fit of frame 2 runs, and gets no fit
+    write_settings(skipped);
+    start_frame_early(skipped);
+    wait_readback_frame(3);
+    check_records(skipped, "frame 3 (below_image), which gets no fit");
     wait_fit_idle();
     read_status(status);
-    if (!status[RESULT_OVERRUN] || status[FIT_SKIPPED])
-      report_error($sformatf("STATUS %08h after the fit of frame 2, expected RESULT_OVERRUN", status));
+    if (!status[RESULT_OVERRUN] || !status[FIT_SKIPPED])
+      report_error($sformatf("STATUS %08h after the fit of frame 2, expected RESULT_OVERRUN and FIT_SKIPPED",
+                             status));
+    check_rejected_count(excluded_records(third), "after the fit of frame 2 and the skipped frame 3");
+    clear_status_bit(FIT_SKIPPED, "FIT_SKIPPED");
     if (!result_valid || results_offered != 1)
       report_error($sformatf("result_valid %0d and %0d results offered after the third result", result_valid,
                              results_offered));
