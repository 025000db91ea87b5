// Fit unit testbench

module fit_unit_tb;
  import calibrator_pkg::*;

  localparam int CASE_WORDS = 400;
  localparam int RECORD_OFFSET = 16;
  localparam int MAX_CASES = 32;
  localparam int WATCHDOG_CYCLES = FIT_CYCLE_LIMIT + 1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         fit_start = 1'b0;
  logic [15:0]  fit_frame_number = '0;
  settings_t    match_settings = '0;
  logic         fit_busy;
  logic         fit_read;
  logic         fit_read_grant = 1'b1;
  logic [8:0]   fit_read_address;
  logic         fit_read_valid;
  logic [31:0]  fit_read_data;
  logic         fit_done;
  logic [127:0] fit_result;
  logic [127:0] result_data;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic         event_result_overrun;

  always #4.1665 clk = ~clk;

  fit_unit u_fit_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fit_start        (fit_start),
    .fit_frame_number (fit_frame_number),
    .match_settings   (match_settings),
    .fit_busy         (fit_busy),
    .fit_read         (fit_read),
    .fit_read_grant   (fit_read_grant),
    .fit_read_address (fit_read_address),
    .fit_read_valid   (fit_read_valid),
    .fit_read_data    (fit_read_data),
    .fit_done         (fit_done),
    .fit_result       (fit_result)
  );

  result_port u_result_port (
    .clk                  (clk),
    .rst_n                (rst_n),
    .srst_n               (rst_n),
    .fit_done             (fit_done),
    .fit_result           (fit_result),
    .result_data          (result_data),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .event_result_overrun (event_result_overrun)
  );

  // Cases from the golden model
  logic [31:0] case_memory [1 + MAX_CASES * CASE_WORDS];
  int          case_count;
  int          passed = 0;
  int          failed = 0;

  function automatic logic [31:0] case_word(int index, int word);
    return case_memory[1 + index * CASE_WORDS + word];
  endfunction

  function automatic logic [127:0] expected_result(int index);
    return {case_word(index, 12), case_word(index, 11), case_word(index, 10), case_word(index, 9)};
  endfunction

  // Record store with a three-cycle read and read-back stealing the port at random
  logic [31:0] store [384];
  logic [2:0]  read_pipe_valid = '0;
  logic [31:0] read_pipe_data [3];
  int          grant_drop_percent = 15;

  always @(posedge clk) begin
    read_pipe_valid <= {read_pipe_valid[1:0], fit_read && fit_read_grant};
    read_pipe_data[0] <= store[fit_read_address];
    read_pipe_data[1] <= read_pipe_data[0];
    read_pipe_data[2] <= read_pipe_data[1];
  end

  // Change inputs just after the edge, as a register elsewhere would
  always @(posedge clk) begin
    #1;
    fit_read_grant = ($urandom_range(99) >= grant_drop_percent);
  end

  assign fit_read_valid = read_pipe_valid[2];
  assign fit_read_data = read_pipe_data[2];

  always @(posedge clk) begin
    if (fit_read && (fit_read_address >= 9'd384)) begin
      $error("read of address %0d", fit_read_address);
      failed++;
    end
  end

  // Result port reference: offered and waiting results
  logic [127:0] model_offered;
  logic [127:0] model_waiting;
  logic         model_offered_valid = 1'b0;
  logic         model_waiting_valid = 1'b0;
  int           model_overruns = 0;
  int           overrun_event_cycles = 0;
  int           results_taken = 0;
  int           port_errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_offered_valid <= 1'b0;
      model_waiting_valid <= 1'b0;
    end else begin
      if (result_valid !== model_offered_valid || (model_offered_valid && result_data !== model_offered)) begin
        if (port_errors < 5) begin
          $display("  result port: valid %b data %h, expected valid %b data %h", result_valid,
                   result_data, model_offered_valid, model_offered);
        end
        port_errors++;
      end
      if (event_result_overrun) begin
        overrun_event_cycles++;
      end
      if (model_offered_valid && result_ready) begin
        results_taken++;
        if (model_waiting_valid) begin
          model_offered <= model_waiting;
          model_waiting_valid <= fit_done;
          model_waiting <= fit_result;
        end else if (fit_done) begin
          model_offered <= fit_result;
        end else begin
          model_offered_valid <= 1'b0;
        end
      end else if (fit_done) begin
        if (!model_offered_valid) begin
          model_offered <= fit_result;
          model_offered_valid <= 1'b1;
        end else begin
          if (model_waiting_valid) begin
            model_overruns++;
          end
          model_waiting <= fit_result;
          model_waiting_valid <= 1'b1;
        end
      end
    end
  end

  // Busy from the cycle after the start until the done pulse
  logic running = 1'b0;
  int   busy_errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      if (running && !fit_done && !fit_busy) begin
        busy_errors++;
      end
      if ((fit_done || !running) && fit_busy && !$past(fit_start)) begin
        busy_errors++;
      end
      if (fit_start) begin
        running <= 1'b1;
      end else if (fit_done) begin
        running <= 1'b0;
      end
    end
  end

  // Advance one cycle and settle after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Load a case into the store and the settings
  task automatic load_case(int index);
    for (int address = 0; address < 384; address++) begin
      store[address] = case_word(index, RECORD_OFFSET + address);
    end
  endtask

  task automatic start_fit(int index);
    fit_start = 1'b1;
    fit_frame_number = case_word(index, 8)[15:0];
    match_settings = '0;
    match_settings.grid_y0 = case_word(index, 0)[9:0];
    match_settings.grid_y_step = case_word(index, 1)[5:0];
    match_settings.patch_x0 = case_word(index, 2)[7:0];
    match_settings.patch_x_step = case_word(index, 3)[2:0];
    match_settings.conf_threshold = case_word(index, 4)[7:0];
    match_settings.tukey_cutoff = case_word(index, 5)[7:0];
    match_settings.pivot_fraction = case_word(index, 6)[7:0];
    match_settings.min_records = case_word(index, 7)[8:0];
    step();
    fit_start = 1'b0;
    match_settings = '1;
    fit_frame_number = '1;
  endtask

  // Wait for fit_done and compare the result with the golden one
  task automatic finish_fit(int index, output int cycles);
    cycles = 0;
    while (!fit_done && cycles < WATCHDOG_CYCLES) begin
      step();
      cycles++;
    end
    if (!fit_done) begin
      $display("case %0d: no fit_done within %0d cycles", index, WATCHDOG_CYCLES);
      failed++;
      return;
    end
    if (fit_result !== expected_result(index)) begin
      $display("case %0d: FAIL after %0d cycles", index, cycles);
      $display("  result   %h", fit_result);
      $display("  expected %h", expected_result(index));
      failed++;
    end else begin
      $display("case %0d: status %0d, solves %0d, %0d records, %0d cycles, pass", index,
               fit_result[127:125], fit_result[123:121], fit_result[120:112], cycles);
      passed++;
    end
  endtask

  task automatic run_case(int index);
    int cycles;
    load_case(index);
    start_fit(index);
    finish_fit(index, cycles);
  endtask

  int longest_fit = 0;

  initial begin
    string cases_file;
    int    cycles;
    int    overruns_before;

    if (!$value$plusargs("cases=%s", cases_file)) begin
      cases_file = "cases.mem";
    end
    $readmemh(cases_file, case_memory);
    case_count = int'(case_memory[0]);
    $display("fit unit bench: %0d cases from %s", case_count, cases_file);

    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    // Every case with the result taken at random
    $display("cases with random grant drops and a random result_ready");
    fork
      begin : random_ready
        forever begin
          step();
          result_ready = ($urandom_range(3) == 0);
        end
      end
    join_none
    for (int index = 0; index < case_count; index++) begin
      load_case(index);
      start_fit(index);
      finish_fit(index, cycles);
      if (cycles > longest_fit) begin
        longest_fit = cycles;
      end
    end
    disable random_ready;

    // Three results while the port is stalled: the third replaces the second
    $display("three fits while result_ready is low");
    result_ready = 1'b1;
    repeat (4) step();
    result_ready = 1'b0;
    overruns_before = overrun_event_cycles;
    for (int index = 0; index < 3; index++) begin
      run_case(index);
    end
    repeat (4) step();
    if (!(result_valid && result_data === expected_result(0))) begin
      $display("  offered result is not the first one");
      failed++;
    end else if (overrun_event_cycles - overruns_before != 2) begin
      $display("  overrun event lasted %0d cycles", overrun_event_cycles - overruns_before);
      failed++;
    end else begin
      result_ready = 1'b1;
      step();
      result_ready = 1'b0;
      step();
      if (!(result_valid && result_data === expected_result(2))) begin
        $display("  waiting result is not the third one");
        failed++;
      end else begin
        $display("  first result offered, third waiting, overrun event for 2 cycles: pass");
        passed++;
      end
    end
    result_ready = 1'b1;
    repeat (3) step();

    // A start in the cycle of fit_done
    $display("start in the cycle of fit_done");
    load_case(0);
    start_fit(0);
    cycles = 0;
    while (!fit_done) begin
      step();
    end
    load_case(7);
    start_fit(7);
    finish_fit(7, cycles);

    // Core reset in mid-fit, then a whole fit
    $display("reset in mid-fit");
    load_case(0);
    start_fit(0);
    repeat (20000) step();
    #1 rst_n = 1'b0;
    #1;
    if (fit_busy || fit_read || result_valid || event_result_overrun) begin
      $display("  outputs not cleared by reset");
      failed++;
    end else begin
      passed++;
    end
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();
    run_case(0);

    repeat (10) step();
    if (port_errors != 0) begin
      $display("result port: %0d mismatches", port_errors);
      failed++;
    end
    if (busy_errors != 0) begin
      $display("fit_busy: %0d errors", busy_errors);
      failed++;
    end
    $display("longest fit %0d cycles, %0d results taken, %0d overruns", longest_fit,
             results_taken, model_overruns);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "fit unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
