// Band read unit testbench

`timescale 1ns / 1ps

module band_read_tb;

  localparam int PIPELINE = 4;
  localparam int QUIET_CYCLES = 10;
  localparam int RANDOM_CYCLES = 4000;

  // Reads driven in one cycle
  typedef struct {
    logic [7:0]      bank;
    logic [7:0]      second;
    logic [7:0][2:0] index;
    logic [7:0][8:0] address;
    logic            left;
    logic            half;
    logic            buffer;
    logic [8:0]      left_address;
    logic [2:0]      phase;
    logic [2:0]      shift;
    logic            window;
    logic            last;
    logic            flush;
  } issue_t;

  // Outputs expected from one cycle's reads
  typedef struct {
    logic [8:0]       row_valid;
    logic [8:0][63:0] row_word;
    logic [8:0][2:0]  row_index;
    logic             any;
    logic [2:0]       shift;
    logic             window;
    logic             left;
    logic [63:0]      left_word;
    logic             half;
    logic             last;
  } landing_t;

  logic        clk;
  logic        rst_n;
  logic        flush;
  logic [7:0]  bank_issue;
  logic [7:0]  bank_issue_second;
  logic [2:0]  bank_issue_index [8];
  logic        left_issue;
  logic        left_issue_half;
  logic        left_issue_buffer;
  logic [2:0]  issue_phase;
  logic [2:0]  issue_shift;
  logic        issue_window;
  logic        issue_last;
  logic [63:0] bank_data [8];
  logic [63:0] left_data [2];

  logic [63:0] row_word [9];
  logic [8:0]  row_valid;
  logic [2:0]  row_index [9];
  logic [2:0]  word_shift;
  logic        word_window;
  logic [63:0] left_word;
  logic        left_valid;
  logic        left_half;
  logic        fill_landed;

  band_read u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .bank_issue        (bank_issue),
    .bank_issue_second (bank_issue_second),
    .bank_issue_index  (bank_issue_index),
    .left_issue        (left_issue),
    .left_issue_half   (left_issue_half),
    .left_issue_buffer (left_issue_buffer),
    .issue_phase       (issue_phase),
    .issue_shift       (issue_shift),
    .issue_window      (issue_window),
    .issue_last        (issue_last),
    .bank_data         (bank_data),
    .left_data         (left_data),
    .row_word          (row_word),
    .row_valid         (row_valid),
    .row_index         (row_index),
    .word_shift        (word_shift),
    .word_window       (word_window),
    .left_word         (left_word),
    .left_valid        (left_valid),
    .left_half         (left_half),
    .fill_landed       (fill_landed)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Errors
  int cycle_count = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] ERROR: %s", cycle_count, message);
    end
  endtask

  // Macro contents
  // Each byte carries its lane number in its low three bits, so that a wrong rotation never matches.
  function automatic logic [63:0] word_of(int source, logic [8:0] address);
    logic [63:0] mix;
    logic [63:0] word;
    mix = 64'({source[3:0], address}) + 64'd1;
    mix = mix * 64'h9E3779B97F4A7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    for (int lane = 0; lane < 8; lane++) begin
      word[8*lane +: 8] = {mix[8*lane+3 +: 5], 3'(lane)};
    end
    return word;
  endfunction

  function automatic logic [63:0] junk_word();
    return {$urandom, $urandom};
  endfunction

  // Reference model
  function automatic logic [63:0] rotate(logic [63:0] word, logic [2:0] shift);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[8*lane +: 8] = word[8*((lane + int'(shift)) % 8) +: 8];
    end
    return result;
  endfunction

  function automatic landing_t empty_landing();
    landing_t landing;
    landing.row_valid = '0;
    landing.row_word = '0;
    landing.row_index = '0;
    landing.any = 1'b0;
    landing.shift = '0;
    landing.window = 1'b0;
    landing.left = 1'b0;
    landing.left_word = '0;
    landing.half = 1'b0;
    landing.last = 1'b0;
    return landing;
  endfunction

  function automatic landing_t landing_of(issue_t issue);
    landing_t landing;
    int row;
    landing = empty_landing();
    for (int bank = 0; bank < 8; bank++) begin
      if (issue.bank[bank]) begin
        if (bank == int'(issue.phase) && issue.second[bank]) begin
          row = 8;
        end else begin
          row = (bank - int'(issue.phase) + 8) % 8;
        end
        landing.row_valid[row] = 1'b1;
        landing.row_word[row] = rotate(word_of(bank, issue.address[bank]), issue.shift);
        landing.row_index[row] = issue.index[bank];
      end
    end
    landing.any = |issue.bank || issue.left;
    landing.shift = issue.shift;
    landing.window = issue.window;
    landing.left = issue.left;
    landing.left_word = word_of(8 + int'(issue.buffer), issue.left_address);
    landing.half = issue.half;
    landing.last = issue.last;
    return landing;
  endfunction

  // Stimulus
  // Tags of banks that do not read are random, because band_read must ignore them.
  function automatic issue_t idle_issue();
    issue_t issue;
    issue.bank = '0;
    issue.second = 8'($urandom);
    for (int bank = 0; bank < 8; bank++) begin
      issue.index[bank] = 3'($urandom);
      issue.address[bank] = 9'($urandom);
    end
    issue.left = 1'b0;
    issue.half = 1'($urandom);
    issue.buffer = 1'($urandom);
    issue.left_address = 9'($urandom);
    issue.phase = 3'($urandom);
    issue.shift = 3'($urandom);
    issue.window = 1'($urandom);
    issue.last = 1'b0;
    issue.flush = 1'b0;
    return issue;
  endfunction

  // Only the bank of shift row 0 ever reads with its second bit set
  function automatic issue_t legal_second(issue_t issue);
    issue.second &= ~(issue.bank & ~(8'b1 << issue.phase));
    return issue;
  endfunction

  function automatic issue_t full_issue();
    issue_t issue;
    issue = idle_issue();
    issue.bank = 8'hFF;
    issue.left = 1'b1;
    issue.last = 1'b1;
    return legal_second(issue);
  endfunction

  function automatic issue_t random_issue(int bank_percent, int left_percent);
    issue_t issue;
    issue = idle_issue();
    for (int bank = 0; bank < 8; bank++) begin
      issue.bank[bank] = $urandom_range(99) < bank_percent;
    end
    issue.left = $urandom_range(99) < left_percent;
    issue.last = $urandom_range(3) == 0;
    issue.flush = $urandom_range(15) == 0;
    return legal_second(issue);
  endfunction

  // Model state
  landing_t pipe [PIPELINE];
  issue_t   macro_reads [2];
  logic [PIPELINE-1:0] flush_history;

  logic [63:0] held_row_word [9];
  logic [2:0]  held_row_index [9];
  logic [2:0]  held_shift;
  logic        held_window;
  logic [63:0] held_left_word;
  logic        held_half;
  logic        have_held = 1'b0;

  int rows_landed [9] = '{default: 0};
  int lefts_landed = 0;
  int fills_landed = 0;
  int fills_dropped = 0;
  int outputs_seen = 0;

  function automatic void clear_model();
    for (int stage = 0; stage < PIPELINE; stage++) begin
      pipe[stage] = empty_landing();
    end
  endfunction

  // Compare the outputs with the model
  task automatic check_outputs();
    landing_t expected;
    logic     fill_expected;

    expected = pipe[PIPELINE-1];
    fill_expected = expected.last && flush_history == '0;
    if (expected.last && !fill_expected) begin
      fills_dropped++;
    end
    if (row_valid != 0 || left_valid || fill_landed) begin
      outputs_seen++;
    end

    if (row_valid !== expected.row_valid) begin
      fail($sformatf("row_valid %b, expected %b", row_valid, expected.row_valid));
    end
    for (int row = 0; row < 9; row++) begin
      if (expected.row_valid[row]) begin
        rows_landed[row]++;
        if (row_word[row] !== expected.row_word[row] || row_index[row] !== expected.row_index[row]) begin
          fail($sformatf("row %0d word %h index %0d, expected %h index %0d", row, row_word[row],
                         row_index[row], expected.row_word[row], expected.row_index[row]));
        end
      end else if (have_held && (row_word[row] !== held_row_word[row] || row_index[row] !== held_row_index[row])) begin
        fail($sformatf("row %0d word changed to %h index %0d with no read", row, row_word[row], row_index[row]));
      end
    end

    if (expected.any) begin
      if (word_shift !== expected.shift || word_window !== expected.window) begin
        fail($sformatf("word_shift %0d word_window %0d, expected %0d %0d", word_shift, word_window,
                       expected.shift, expected.window));
      end
    end else if (have_held && (word_shift !== held_shift || word_window !== held_window)) begin
      fail("word_shift or word_window changed with no read");
    end

    if (left_valid !== expected.left) begin
      fail($sformatf("left_valid %0d, expected %0d", left_valid, expected.left));
    end
    if (expected.left) begin
      lefts_landed++;
      if (left_word !== expected.left_word || left_half !== expected.half) begin
        fail($sformatf("left word %h half %0d, expected %h half %0d", left_word, left_half,
                       expected.left_word, expected.half));
      end
    end else if (have_held && (left_word !== held_left_word || left_half !== held_half)) begin
      fail($sformatf("left word changed to %h with no read", left_word));
    end

    if (fill_landed !== fill_expected) begin
      fail($sformatf("fill_landed %0d, expected %0d", fill_landed, fill_expected));
    end
    if (fill_expected) begin
      fills_landed++;
    end

    held_row_word = row_word;
    held_row_index = row_index;
    held_shift = word_shift;
    held_window = word_window;
    held_left_word = left_word;
    held_half = left_half;
    have_held = 1'b1;
  endtask

  // Drive one cycle
  // The SRAM outputs of a read are present only in the second cycle after its issue, and junk
  // is driven in every other cycle to catch a read sampled at the wrong edge.
  task automatic drive(issue_t issue);
    flush = issue.flush;
    bank_issue = issue.bank;
    bank_issue_second = issue.second;
    for (int bank = 0; bank < 8; bank++) begin
      bank_issue_index[bank] = issue.index[bank];
    end
    left_issue = issue.left;
    left_issue_half = issue.half;
    left_issue_buffer = issue.buffer;
    issue_phase = issue.phase;
    issue_shift = issue.shift;
    issue_window = issue.window;
    issue_last = issue.last;

    for (int bank = 0; bank < 8; bank++) begin
      bank_data[bank] = macro_reads[1].bank[bank] ? word_of(bank, macro_reads[1].address[bank]) : junk_word();
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (macro_reads[1].left && int'(macro_reads[1].buffer) == buffer) begin
        left_data[buffer] = word_of(8 + buffer, macro_reads[1].left_address);
      end else begin
        left_data[buffer] = junk_word();
      end
    end
  endtask

  // Run one cycle: check at the falling edge, then drive the reset and the reads
  task automatic cycle(issue_t issue, logic reset_level = 1'b1, logic pulse = 1'b0);
    @(negedge clk);
    check_outputs();

    if (!reset_level && rst_n) begin
      rst_n = 1'b0;
      clear_model();
      #1;
      if (row_valid != 0 || left_valid || fill_landed) begin
        fail("valids not cleared at once by the reset");
      end
      if (pulse) begin
        #2 rst_n = 1'b1;
      end
    end else if (reset_level && !rst_n) begin
      rst_n = 1'b1;
    end
    drive(issue);

    // Advance the model at the rising edge
    @(posedge clk);
    for (int stage = PIPELINE - 1; stage > 0; stage--) begin
      pipe[stage] = pipe[stage-1];
    end
    pipe[0] = rst_n ? landing_of(issue) : empty_landing();
    flush_history = {flush_history[PIPELINE-2:0], issue.flush};
    macro_reads[1] = macro_reads[0];
    macro_reads[0] = issue;
    cycle_count++;
  endtask

  task automatic idle(int cycles, logic reset_level = 1'b1);
    repeat (cycles) cycle(idle_issue(), reset_level);
  endtask

  // Check that nothing lands in the cycles after a reset
  task automatic expect_quiet(string label);
    int seen_before;
    seen_before = outputs_seen;
    idle(QUIET_CYCLES);
    if (outputs_seen != seen_before) begin
      fail($sformatf("%s: a read landed after the reset", label));
    end
  endtask

  // Pass plan
  // Every bank reads its words of the pass, the bank of shift row 0 twice as many, with a random
  // bank held off by a row write in some cycles. The two left words are read in the first two cycles.
  issue_t plan [$];

  function automatic void plan_pass(int block_percent);
    logic [2:0] phase;
    logic [2:0] shift;
    logic       window;
    logic       buffer;
    logic [7:0] left_row;
    int         words;
    int         remaining [8];
    int         word [8];
    logic       second [8];
    logic [8:0] address [8];
    int         lefts;
    int         blocked;
    int         total;
    issue_t     issue;

    phase = 3'($urandom);
    shift = 3'($urandom);
    window = 1'($urandom);
    buffer = 1'($urandom);
    left_row = 8'($urandom);
    words = 4 + $urandom_range(1);
    for (int bank = 0; bank < 8; bank++) begin
      remaining[bank] = (bank == int'(phase)) ? 2 * words : words;
      word[bank] = 0;
      second[bank] = 1'b0;
      address[bank] = 9'($urandom);
    end
    lefts = 0;

    do begin
      issue = idle_issue();
      issue.phase = phase;
      issue.shift = shift;
      issue.window = window;
      blocked = ($urandom_range(99) < block_percent) ? $urandom_range(7) : -1;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank == int'(phase)) begin
          issue.second[bank] = second[bank];
        end
        if (remaining[bank] > 0 && bank != blocked) begin
          issue.bank[bank] = 1'b1;
          issue.index[bank] = 3'(word[bank]);
          issue.address[bank] = address[bank];
          issue.second[bank] = second[bank];
          remaining[bank]--;
          address[bank]++;
          word[bank]++;
          if (word[bank] == words) begin
            word[bank] = 0;
            second[bank] = 1'b1;
            address[bank] = 9'($urandom);
          end
        end
      end
      if (lefts < 2) begin
        issue.left = 1'b1;
        issue.half = 1'(lefts);
        issue.buffer = buffer;
        issue.left_address = {left_row, 1'(lefts)};
        lefts++;
      end
      total = 0;
      for (int bank = 0; bank < 8; bank++) begin
        total += remaining[bank];
      end
      issue.last = total == 0 && lefts == 2;
      plan.push_back(legal_second(issue));
    end while (!issue.last);
  endfunction

  task automatic play_plan();
    while (plan.size() > 0) begin
      cycle(plan.pop_front());
    end
  endtask

  // Run a plan and the cycles for it to land, and count its fill marks
  task automatic play_and_count(int fills_expected, string label);
    int fills_before;
    fills_before = fills_landed;
    play_plan();
    idle(PIPELINE + 1);
    if (fills_landed - fills_before != fills_expected) begin
      fail($sformatf("%s: %0d fills landed, expected %0d", label, fills_landed - fills_before, fills_expected));
    end
  endtask

  // Tests
  task automatic test_reads_in_reset();
    $display("reset: full reads issued on every edge while in reset");
    repeat (6) cycle(full_issue(), 1'b0);
    cycle(idle_issue(), 1'b1);
    expect_quiet("reads issued in reset");

    $display("reset: first pass after the reset");
    plan_pass(0);
    play_and_count(1, "first pass after reset");
  endtask

  task automatic test_reset_in_flight();
    string stage_name [5] = '{"", "pin", "macro", "data", "output"};

    // Assert the reset once a single full read has passed each edge
    for (int stage = 1; stage <= 4; stage++) begin
      for (int pulse = 0; pulse < 2; pulse++) begin
        $display("reset: read at the %s stage, %0s reset", stage_name[stage], pulse ? "short" : "two-cycle");
        cycle(full_issue());
        idle(stage - 1);
        cycle(idle_issue(), 1'b0, 1'(pulse));
        if (!pulse) begin
          idle(1, 1'b0);
        end
        expect_quiet($sformatf("reset at the %s stage", stage_name[stage]));
        plan_pass(25);
        play_and_count(1, "pass after reset");
      end
    end

    // Assert the reset with full reads at every stage
    $display("reset: reads at every stage");
    repeat (PIPELINE + 2) cycle(full_issue());
    cycle(full_issue(), 1'b0);
    cycle(idle_issue(), 1'b1);
    expect_quiet("reset in traffic");

    // Assert the reset in mid-pass
    $display("reset: in mid-pass");
    plan_pass(25);
    repeat (3) cycle(plan.pop_front());
    plan.delete();
    cycle(idle_issue(), 1'b0, 1'b1);
    expect_quiet("reset in mid-pass");
    plan_pass(25);
    play_and_count(1, "pass after reset");
  endtask

  task automatic test_passes();
    $display("passes: two back to back");
    plan_pass(0);
    plan_pass(0);
    play_and_count(2, "two passes");

    $display("passes: four back to back with row writes");
    repeat (4) plan_pass(40);
    play_and_count(4, "four passes");
  endtask

  task automatic test_flush();
    int last;

    // Flush while the last read of the pass is in flight
    for (int delay = 0; delay <= PIPELINE; delay++) begin
      $display("flush: %0d cycles after the last issue", delay);
      plan_pass(25);
      last = plan.size() - 1;
      repeat (PIPELINE + 1) plan.push_back(idle_issue());
      plan[last + delay].flush = 1'b1;
      play_and_count(delay < PIPELINE ? 0 : 1, $sformatf("flush %0d cycles after the last issue", delay));
    end

    // Abort the pass at the flush, as the scheduler does
    $display("flush: pass aborted");
    plan_pass(25);
    last = $urandom_range(1, plan.size() - 2);
    plan[last].flush = 1'b1;
    while (plan.size() > last + 1) begin
      void'(plan.pop_back());
    end
    play_and_count(0, "pass aborted by a flush");

    $display("flush: next pass");
    plan_pass(25);
    play_and_count(1, "pass after a flush");
  endtask

  task automatic test_random();
    int bank_percent;
    int left_percent;
    int hold;

    $display("random: %0d cycles", RANDOM_CYCLES);
    for (int block = 0; block < RANDOM_CYCLES / 100; block++) begin
      bank_percent = $urandom_range(2) * 45 + 5;
      left_percent = $urandom_range(2) * 45 + 5;
      for (int count = 0; count < 100; count++) begin
        if ($urandom_range(499) == 0) begin
          hold = $urandom_range(2);
          cycle(random_issue(bank_percent, left_percent), 1'b0, 1'(hold == 0));
          repeat (hold) cycle(random_issue(bank_percent, left_percent), 1'b0);
        end else begin
          cycle(random_issue(bank_percent, left_percent));
        end
      end
    end
    idle(PIPELINE + 1);
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b1;
    clear_model();
    macro_reads[0] = idle_issue();
    macro_reads[1] = idle_issue();
    flush_history = '0;
    drive(idle_issue());
    #1 rst_n = 1'b0;

    test_reads_in_reset();
    test_reset_in_flight();
    test_passes();
    test_flush();
    test_random();

    // Confirm that every kind of landing was seen
    $display("rows landed %0d %0d %0d %0d %0d %0d %0d %0d %0d", rows_landed[0], rows_landed[1], rows_landed[2],
             rows_landed[3], rows_landed[4], rows_landed[5], rows_landed[6], rows_landed[7], rows_landed[8]);
    $display("left words %0d, fills %0d, fills dropped by a flush %0d", lefts_landed, fills_landed, fills_dropped);
    for (int row = 0; row < 9; row++) begin
      if (rows_landed[row] == 0) begin
        fail($sformatf("no word landed in row %0d", row));
      end
    end
    if (lefts_landed == 0 || fills_landed == 0 || fills_dropped == 0) begin
      fail("left words, fills or dropped fills not covered");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
