// Input stage and frame control testbench

`timescale 1ns / 1ps

module input_tb;
  import calibrator_pkg::*;

  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int LINES = IMAGE_HEIGHT;
  localparam int BEATS = BEATS_PER_LINE;
  localparam int WORDS = WORDS_PER_LINE;
  localparam int WINDOW = PAIR_WINDOW_CYCLES;

  typedef struct packed {
    logic        user;
    logic        last;
    logic [15:0] data;
  } beat_t;

  typedef struct {
    int tag;
    bit full;
  } frame_t;

  // Generate the clock and reset
  real  period_ns = 8.333;
  logic clk = 1'b0;
  logic reset_port_n = 1'b0;
  logic arst_n;
  logic srst_n;

  always #(period_ns / 2.0) clk = !clk;

  reset_synchronizer u_reset (
    .clk       (clk),
    .rst_in_n  (reset_port_n),
    .test_mode (1'b0),
    .arst_n    (arst_n),
    .srst_n    (srst_n)
  );

  // Connect both streams
  logic [15:0] tdata [2];
  logic        tvalid [2];
  logic        tready [2];
  logic        tuser [2];
  logic        tlast [2];
  logic        sof_waiting [2];
  logic        discard [2];
  logic        framing_error [2];
  logic        word_valid [2];
  logic        word_ready [2];
  logic [63:0] word_data [2];
  logic [9:0]  word_row [2];
  logic [7:0]  word_index [2];
  logic [2:0]  buffer_level [2];
  logic        frame_start;

  for (genvar s = 0; s < 2; s++) begin : g_input
    stream_input u_input (
      .clk           (clk),
      .rst_n         (arst_n),
      .s_tdata       (tdata[s]),
      .s_tvalid      (tvalid[s]),
      .s_tready      (tready[s]),
      .s_tuser       (tuser[s]),
      .s_tlast       (tlast[s]),
      .sof_waiting   (sof_waiting[s]),
      .frame_start   (frame_start),
      .discard       (discard[s]),
      .framing_error (framing_error[s]),
      .word_valid    (word_valid[s]),
      .word_ready    (word_ready[s]),
      .word_data     (word_data[s]),
      .word_row      (word_row[s]),
      .word_index    (word_index[s]),
      .buffer_level  (buffer_level[s])
    );
  end

  // Connect the frame control
  settings_t   register_settings;
  logic        readback_hold = 1'b0;
  logic        frame_abort;
  settings_t   frame_settings;
  logic [15:0] frame_number;
  logic        record_write = 1'b0;
  logic        done_pulse = 1'b0;
  logic        done_at_start = 1'b0;
  logic        records_done;
  logic        write_store;
  logic        readback_store;
  logic        records_valid;
  logic [15:0] readback_frame;
  logic        frame_active;
  logic        fit_busy = 1'b0;
  logic        fit_start;
  logic        fit_store;
  logic [15:0] fit_frame_number;
  logic        event_framing_error;
  logic        event_hold_overwritten;
  logic        event_pairing_timeout;
  logic        event_fit_skipped;

  // Let a test complete the records in the very cycle of a frame start
  assign records_done = done_pulse || (done_at_start && frame_start);

  frame_control u_frame_control (
    .clk                    (clk),
    .rst_n                  (arst_n),
    .srst_n                 (srst_n),
    .register_settings      (register_settings),
    .readback_hold          (readback_hold),
    .left_sof_waiting       (sof_waiting[LEFT]),
    .right_sof_waiting      (sof_waiting[RIGHT]),
    .left_framing_error     (framing_error[LEFT]),
    .right_framing_error    (framing_error[RIGHT]),
    .frame_start            (frame_start),
    .left_discard           (discard[LEFT]),
    .right_discard          (discard[RIGHT]),
    .frame_abort            (frame_abort),
    .frame_settings         (frame_settings),
    .frame_number           (frame_number),
    .record_write           (record_write),
    .frame_records_done     (records_done),
    .write_store            (write_store),
    .readback_store         (readback_store),
    .records_valid          (records_valid),
    .readback_frame         (readback_frame),
    .frame_active           (frame_active),
    .fit_busy               (fit_busy),
    .fit_start              (fit_start),
    .fit_store              (fit_store),
    .fit_frame_number       (fit_frame_number),
    .event_framing_error    (event_framing_error),
    .event_hold_overwritten (event_hold_overwritten),
    .event_pairing_timeout  (event_pairing_timeout),
    .event_fit_skipped      (event_fit_skipped)
  );

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Make the test data
  function automatic logic [15:0] beat_data(int tag, int line, int beat);
    logic [31:0] h;
    h = (32'(tag) * 32'h9E37_79B1) ^ (32'(line) * 32'h85EB_CA77) ^ (32'(beat) * 32'hC2B2_AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  function automatic logic [63:0] expected_word(int tag, int row, int index);
    logic [63:0] word;
    for (int i = 0; i < 4; i++) begin
      word[16*i +: 16] = beat_data(tag, row, 4 * index + i);
    end
    return word;
  endfunction

  // Drive the ISP streams
  beat_t beats [2][$];
  int    valid_percent [2] = '{100, 100};
  longint accepted [2] = '{0, 0};

  for (genvar s = 0; s < 2; s++) begin : g_driver
    initial begin
      tvalid[s] = 1'b0;
      tdata[s] = '0;
      tuser[s] = 1'b0;
      tlast[s] = 1'b0;
    end

    always @(posedge clk) begin
      if (tvalid[s] && tready[s]) begin
        void'(beats[s].pop_front());
        accepted[s]++;
      end
      if (!tvalid[s] || tready[s]) begin
        if (beats[s].size() > 0 && $urandom_range(99) < valid_percent[s]) begin
          tvalid[s] <= 1'b1;
          {tuser[s], tlast[s], tdata[s]} <= beats[s][0];
        end else begin
          tvalid[s] <= 1'b0;
        end
      end
    end
  end

  task automatic queue_beats(int s, int tag, int line, int first, int last);
    for (int x = first; x <= last; x++) begin
      beats[s].push_back({line == 0 && x == 0, x == BEATS - 1, beat_data(tag, line, x)});
    end
  endtask

  // Queue whole lines, with the tlast of one beat inverted where asked
  task automatic queue_frame(int s, int tag, int first_line, int lines, int bad_line = -1, int bad_beat = -1);
    for (int y = first_line; y < first_line + lines; y++) begin
      for (int x = 0; x < BEATS; x++) begin
        beat_t beat;
        beat = {y == 0 && x == 0, x == BEATS - 1, beat_data(tag, y, x)};
        if (y == bad_line && x == bad_beat) begin
          beat.last = !beat.last;
        end
        beats[s].push_back(beat);
      end
    end
  endtask

  task automatic queue_garbage(int s, int count);
    for (int i = 0; i < count; i++) begin
      beats[s].push_back({1'b0, $urandom_range(9) == 0, 16'($urandom)});
    end
  endtask

  // Take and check the words
  frame_t expected [2][$];
  int     ready_percent [2] = '{100, 100};
  bit     stall_at_end [2] = '{0, 0};
  bit     current_active [2];
  bit     current_full [2];
  int     current_tag [2];
  int     current_row [2];
  int     current_index [2];
  longint words [2] = '{0, 0};

  task automatic expect_frame(int s, int tag, bit full);
    frame_t frame;
    frame.tag = tag;
    frame.full = full;
    expected[s].push_back(frame);
  endtask

  function automatic void clear_expectations();
    for (int s = 0; s < 2; s++) begin
      expected[s].delete();
      current_active[s] = 1'b0;
    end
  endfunction

  function automatic void advance(int s);
    current_index[s]++;
    if (current_index[s] == WORDS) begin
      current_index[s] = 0;
      current_row[s]++;
      if (current_row[s] == LINES) begin
        current_active[s] = 1'b0;
      end
    end
  endfunction

  function automatic void check_word(int s, logic [63:0] data, int row, int index);
    if (current_active[s] && row == current_row[s] && index == current_index[s]
        && data == expected_word(current_tag[s], row, index)) begin
      advance(s);
      return;
    end

    // A frame that may end early gives way to the next one at its first word
    if (!current_active[s] || !current_full[s]) begin
      while (expected[s].size() > 0 && !expected[s][0].full
             && !(row == 0 && index == 0 && data == expected_word(expected[s][0].tag, 0, 0))) begin
        void'(expected[s].pop_front());
      end
      if (expected[s].size() > 0 && row == 0 && index == 0
          && data == expected_word(expected[s][0].tag, 0, 0)) begin
        current_tag[s] = expected[s][0].tag;
        current_full[s] = expected[s][0].full;
        current_active[s] = 1'b1;
        current_row[s] = 0;
        current_index[s] = 0;
        void'(expected[s].pop_front());
        advance(s);
        return;
      end
    end
    fail($sformatf("stream %0d: unexpected word row %0d index %0d data %h (frame %0d at row %0d index %0d)",
                   s, row, index, data, current_tag[s], current_row[s], current_index[s]));
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_sink
    initial word_ready[s] = 1'b0;

    always @(posedge clk) begin
      if (word_valid[s] && word_ready[s]) begin
        check_word(s, word_data[s], int'(word_row[s]), int'(word_index[s]));
        words[s]++;
      end

      // Keep the last four words of a frame in the buffer where asked
      if (stall_at_end[s] && current_active[s] && current_row[s] == LINES - 1 && current_index[s] >= WORDS - 4) begin
        word_ready[s] <= 1'b0;
      end else begin
        word_ready[s] <= $urandom_range(99) < ready_percent[s];
      end
    end
  end

  // Check the stream invariants
  int full_buffer_cycles [2] = '{0, 0};
  int held_accepts [2] = '{0, 0};
  int skid_stalls [2] = '{0, 0};

  for (genvar s = 0; s < 2; s++) begin : g_invariants
    always @(posedge clk) begin
      if (!arst_n && tready[s]) begin
        fail("tready is high in reset");
      end
      if (buffer_level[s] > 3'd4 || word_valid[s] != (buffer_level[s] != 3'd0)) begin
        fail("buffer level out of range or not matching word_valid");
      end
      if (buffer_level[s] == 3'd4) begin
        full_buffer_cycles[s]++;
      end
      if (tvalid[s] && !tready[s] && !sof_waiting[s] && arst_n) begin
        skid_stalls[s]++;
      end

      // A held start of frame lets at most one more beat into the skid register
      if (sof_waiting[s]) begin
        if (tvalid[s] && tready[s]) begin
          held_accepts[s]++;
        end
        if (held_accepts[s] > 1) begin
          fail("more than one beat accepted while a start of frame is held");
        end
      end else begin
        held_accepts[s] = 0;
      end
    end

    // The ready register falls with the reset, not at the next edge
    always @(negedge arst_n) begin
      #0.01;
      require(!tready[s], "tready falls at once with the reset");
    end
  end

  // Count the activity
  int     frame_starts = 0;
  int     aborts = 0;
  int     stream_errors [2] = '{0, 0};
  int     discards [2] = '{0, 0};
  int     fit_starts = 0;
  longint cycle = 0;
  longint last_discard_cycle [2] = '{0, 0};
  longint sof_since [2] = '{0, 0};
  longint held_cycles [2] = '{0, 0};
  longint sof_rise_cycle [2] = '{0, 0};
  int     event_counts [4] = '{0, 0, 0, 0};
  int     event_length [4] = '{0, 0, 0, 0};
  logic   event_now [4];

  assign event_now[0] = event_framing_error;
  assign event_now[1] = event_hold_overwritten;
  assign event_now[2] = event_pairing_timeout;
  assign event_now[3] = event_fit_skipped;

  always @(posedge clk) begin
    cycle++;
    if (arst_n) begin
      frame_starts += int'(frame_start);
      aborts += int'(frame_abort);
      fit_starts += int'(fit_start);
      for (int s = 0; s < 2; s++) begin
        stream_errors[s] += int'(framing_error[s]);
        if (discard[s]) begin
          discards[s]++;
          last_discard_cycle[s] = cycle;
        end
        if (sof_waiting[s]) begin
          held_cycles[s]++;
          if (held_cycles[s] == 1) begin
            sof_rise_cycle[s] = cycle;
          end
        end else begin
          held_cycles[s] = 0;
        end
        if (discard[s] && sof_waiting[s]) begin
          sof_since[s] = held_cycles[s];
        end
      end
    end

    // Count event pulses and measure their width
    for (int e = 0; e < 4; e++) begin
      if (event_now[e]) begin
        event_length[e]++;
      end else if (event_length[e] > 0) begin
        event_counts[e]++;
        event_length[e] = 0;
      end
    end
  end

  // Stand in for the fit
  int fit_cycles = 50;
  int fit_left = 0;

  always @(posedge clk) begin
    if (!arst_n) begin
      fit_busy <= 1'b0;
      fit_left = 0;
    end else if (fit_start) begin
      fit_busy <= 1'b1;
      fit_left = fit_cycles;
    end else if (fit_left > 0) begin
      fit_left--;
      if (fit_left == 0) begin
        fit_busy <= 1'b0;
      end
    end
  end

  // Change the settings every cycle and write records at random
  int record_write_percent = 0;

  always @(posedge clk) begin
    settings_t value;
    value.hbase = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    value.grid_y0 = 10'($urandom);
    value.grid_y_step = 6'($urandom);
    value.patch_x0 = 8'($urandom);
    value.patch_x_step = 3'($urandom);
    value.conf_threshold = 8'($urandom);
    value.tukey_cutoff = 8'($urandom);
    value.pivot_fraction = 8'($urandom);
    value.min_records = 9'($urandom);
    register_settings <= value;
    record_write <= $urandom_range(99) < record_write_percent;
  end

  // Model the frame control
  localparam settings_t DEFAULTS = '{
    hbase:          '0,
    grid_y0:        DEFAULT_GRID_Y0,
    grid_y_step:    DEFAULT_GRID_Y_STEP,
    patch_x0:       DEFAULT_PATCH_X0,
    patch_x_step:   DEFAULT_PATCH_X_STEP,
    conf_threshold: DEFAULT_CONF_THRESHOLD,
    tukey_cutoff:   DEFAULT_TUKEY_CUTOFF,
    pivot_fraction: DEFAULT_PIVOT_FRACTION,
    min_records:    DEFAULT_MIN_RECORDS
  };

  int        model_count;
  int        model_open [$];
  settings_t model_settings;
  bit        model_write_store;
  bit        model_readback_store;
  bit        model_records_valid;
  int        model_readback_frame;
  bit        model_last_store;
  int        model_last_number;
  bit        model_fit_start;
  bit        model_fit_store;
  int        model_fit_number;
  bit        model_frame_active;
  bit [3:0]  model_pulse_1;
  bit [3:0]  model_pulse_2;
  int        model_alone;
  int        model_alone_cycles;
  int        model_late;
  int        model_late_age;

  function automatic void model_reset();
    model_count = 0;
    model_open.delete();
    model_settings = DEFAULTS;
    model_write_store = 1'b0;
    model_readback_store = 1'b0;
    model_records_valid = 1'b0;
    model_readback_frame = 0;
    model_fit_start = 1'b0;
    model_fit_store = 1'b0;
    model_frame_active = 1'b0;
    model_pulse_1 = '0;
    model_pulse_2 = '0;
    model_alone = 0;
    model_alone_cycles = 0;
    model_late = 0;
    model_late_age = 0;
  endfunction

  always @(posedge clk) begin
    if (!arst_n || !srst_n) begin
      model_reset();
    end else begin
      bit       left_late;
      bit       right_late;
      bit       left_pairing;
      bit       right_pairing;
      int       alone;
      int       alone_cycles;
      bit       timeout;
      bit       start;
      bit       left_drop;
      bit       right_drop;
      bit       abort;
      bit       done;
      bit [3:0] pulses;
      int       completed;
      logic [13:0] actual_bits;
      bit [13:0]   model_bits;

      // Pair and discard
      left_late = model_late == 1;
      right_late = model_late == 2;
      left_pairing = sof_waiting[LEFT] && !left_late;
      right_pairing = sof_waiting[RIGHT] && !right_late;
      alone = (left_pairing && !right_pairing) ? 1 : (right_pairing && !left_pairing) ? 2 : 0;
      alone_cycles = (alone == 0) ? 0 : (alone == model_alone) ? model_alone_cycles + 1 : 1;
      timeout = alone_cycles == WINDOW;
      start = left_pairing && right_pairing;
      abort = framing_error[LEFT] || framing_error[RIGHT];
      left_drop = (timeout && alone == 1) || (left_late && sof_waiting[LEFT]) || (framing_error[RIGHT] && !sof_waiting[LEFT]);
      right_drop = (timeout && alone == 2) || (right_late && sof_waiting[RIGHT]) || (framing_error[LEFT] && !sof_waiting[RIGHT]);
      done = records_done;

      // Compare every output
      if (frame_number !== 16'(model_count - 1)) begin
        fail($sformatf("frame_number %0d, model %0d", frame_number, 16'(model_count - 1)));
      end
      if (frame_settings !== model_settings) begin
        fail("frame_settings differ from the copy taken at frame start");
      end
      if (readback_frame !== 16'(model_readback_frame)) begin
        fail($sformatf("readback_frame %0d, model %0d", readback_frame, model_readback_frame));
      end
      if (fit_start && fit_frame_number !== 16'(model_fit_number)) begin
        fail($sformatf("fit_frame_number %0d, model %0d", fit_frame_number, model_fit_number));
      end
      actual_bits = {frame_start, discard[LEFT], discard[RIGHT], frame_abort, write_store, readback_store,
                     records_valid, frame_active, fit_start, fit_store, event_fit_skipped,
                     event_pairing_timeout, event_hold_overwritten, event_framing_error};
      model_bits = {start, left_drop, right_drop, abort, model_write_store, model_readback_store,
                    model_records_valid, model_frame_active, model_fit_start, model_fit_store,
                    model_pulse_1 | model_pulse_2};
      if (actual_bits !== model_bits) begin
        fail($sformatf("frame control %b, model %b (start, discards, abort, stores, valid, active, fit, events)",
                       actual_bits, model_bits));
      end

      // Step the model
      pulses[0] = abort;
      pulses[1] = record_write && readback_hold && model_write_store == model_readback_store;
      pulses[2] = timeout;
      pulses[3] = done && fit_busy;
      model_pulse_2 = model_pulse_1;
      model_pulse_1 = pulses;

      model_alone = timeout ? 0 : alone;
      model_alone_cycles = timeout ? 0 : alone_cycles;
      if (timeout) begin
        model_late = (alone == 1) ? 2 : 1;
        model_late_age = 0;
      end else if (model_late != 0) begin
        model_late_age++;
        if ((left_late && sof_waiting[LEFT]) || (right_late && sof_waiting[RIGHT]) || model_late_age == WINDOW) begin
          model_late = 0;
        end
      end

      model_fit_start = 1'b0;
      if (done) begin
        if (model_open.size() == 0) begin
          fail("records completed with no frame open");
          completed = 0;
        end else begin
          completed = model_open.pop_front();
        end
        model_fit_start = !fit_busy;
        if (!fit_busy) begin
          model_fit_store = model_write_store;
          model_fit_number = completed;
        end
        model_last_store = model_write_store;
        model_last_number = completed;
        model_write_store = !model_write_store;
      end
      if (!readback_hold && (done || model_records_valid)) begin
        model_readback_store = model_last_store;
        model_readback_frame = model_last_number;
      end
      model_records_valid = model_records_valid || done;

      if (start) begin
        model_open.push_back(model_count);
        model_count++;
        model_settings = register_settings;
      end
      if (abort) begin
        model_open.delete();
      end
      model_frame_active = model_open.size() != 0;
    end
  end

  // Step on falling edges, where the counters of the last rising edge are settled
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(longint target);
    do begin
      @(negedge clk);
    end while (cycle < target);
  endtask

  task automatic wait_frame_starts(int count, longint limit = 4_000_000);
    longint start;
    start = cycle;
    while (frame_starts < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("time-out waiting for frame start %0d", count));
        return;
      end
    end
  endtask

  task automatic wait_discard(int s, int count);
    longint start;
    start = cycle;
    while (discards[s] < count) begin
      @(negedge clk);
      if (cycle - start > 100_000) begin
        fail($sformatf("time-out waiting for a discard of stream %0d", s));
        return;
      end
    end
  endtask

  task automatic wait_sent(int s, longint limit = 4_000_000);
    longint start;
    start = cycle;
    while (beats[s].size() > 0 || tvalid[s]) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("time-out sending on stream %0d", s));
        return;
      end
    end
  endtask

  task automatic wait_drained();
    wait_sent(LEFT);
    wait_sent(RIGHT);
    cycles(20);
    while (word_valid[LEFT] || word_valid[RIGHT]) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // Pulse the records of the oldest open frame complete
  task automatic complete_records();
    @(negedge clk);
    done_pulse = 1'b1;
    @(negedge clk);
    done_pulse = 1'b0;
  endtask

  task automatic set_hold(bit value);
    @(negedge clk);
    readback_hold = value;
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    #1;
    reset_port_n = 1'b0;
    clear_expectations();
    cycles(length);
    @(negedge clk);
    reset_port_n = 1'b1;
    wait (arst_n && srst_n);
    @(negedge clk);
  endtask

  function automatic void clear_counters();
    frame_starts = 0;
    aborts = 0;
    fit_starts = 0;
    stream_errors = '{0, 0};
    discards = '{0, 0};
    words = '{0, 0};
    event_counts = '{0, 0, 0, 0};
  endfunction

  task automatic check_finished(string name);
    for (int s = 0; s < 2; s++) begin
      if (current_active[s] && current_full[s]) begin
        fail($sformatf("%s: stream %0d stopped in frame %0d at row %0d", name, s, current_tag[s], current_row[s]));
      end
      foreach (expected[s][i]) begin
        if (expected[s][i].full) begin
          fail($sformatf("%s: stream %0d never delivered frame %0d", name, s, expected[s][i].tag));
        end
      end
    end
  endtask

  function automatic bit delivered(int s, int tag, int rows);
    return current_active[s] && current_tag[s] == tag && current_row[s] == rows && current_index[s] == 0;
  endfunction

  // Test full frames with back-pressure, skew, two open frames and errors at the end of a frame
  task automatic test_frames();
    int starts;
    int left_discards;

    $display("frames: beats before the first start of frame are dropped");
    valid_percent = '{90, 90};
    ready_percent = '{20, 20};
    queue_garbage(LEFT, 50);
    queue_garbage(RIGHT, 37);
    wait_drained();
    require(frame_starts == 0 && stream_errors[LEFT] == 0 && stream_errors[RIGHT] == 0 && words[LEFT] == 0,
            "garbage before the first frame leaves no word and no error");

    $display("frames: frame 0 with the right stream 300 cycles late and a slow word sink");
    expect_frame(LEFT, 10, 1);
    expect_frame(RIGHT, 10, 1);
    queue_frame(LEFT, 10, 0, LINES);
    cycles(300);
    require(sof_waiting[LEFT] && !sof_waiting[RIGHT] && !tready[LEFT], "left start of frame is held with tready low");
    queue_frame(RIGHT, 10, 0, LINES);
    wait_frame_starts(1);
    cycles(2);
    require(frame_number == 16'd0 && frame_active, "the first frame after reset is number 0");

    $display("frames: a held start of frame times out while the last words of frame 0 wait in the buffer");
    stall_at_end[LEFT] = 1'b1;
    queue_garbage(LEFT, 20);
    queue_frame(LEFT, 15, 0, 2);
    wait_sent(LEFT);
    require(discards[LEFT] == 1 && event_counts[2] == 1, "the held start of frame times out");
    require(buffer_level[LEFT] == 3'd4, "the discard of a held start of frame keeps the words before it");
    stall_at_end[LEFT] = 1'b0;
    wait_sent(RIGHT);
    cycles(WINDOW + 10);
    require(full_buffer_cycles[LEFT] > 0 && full_buffer_cycles[RIGHT] > 0, "a slow sink fills the buffer");
    require(skid_stalls[LEFT] > 0 && skid_stalls[RIGHT] > 0, "a full buffer holds tready low");

    $display("frames: frame 1 starts in the cycle that completes the records of frame 0");
    valid_percent = '{70, 70};
    ready_percent = '{90, 90};
    expect_frame(LEFT, 11, 1);
    expect_frame(RIGHT, 11, 1);
    @(negedge clk);
    done_at_start = 1'b1;
    queue_frame(LEFT, 11, 0, LINES);
    queue_frame(RIGHT, 11, 0, LINES);
    wait_frame_starts(2);
    done_at_start = 1'b0;
    cycles(2);
    require(readback_frame == 16'd0 && records_valid && frame_number == 16'd1, "frame 0 completed at the start of frame 1");
    wait_sent(LEFT);
    wait_sent(RIGHT);

    $display("frames: frame 2 opens while frame 1 is outstanding");
    valid_percent = '{100, 100};
    ready_percent = '{100, 100};
    expect_frame(LEFT, 12, 0);
    expect_frame(RIGHT, 12, 0);
    queue_frame(LEFT, 12, 0, LINES);
    queue_frame(RIGHT, 12, 0, LINES - 1);
    wait_frame_starts(3);
    cycles(10);
    complete_records();
    cycles(2);
    require(readback_frame == 16'd1 && frame_active, "frame 1 completed with two frames open");

    $display("frames: the right stream fails at its last line while the left holds frame 3");
    expect_frame(LEFT, 13, 0);
    expect_frame(RIGHT, 13, 0);
    queue_frame(LEFT, 13, 0, LINES);
    wait_sent(RIGHT);
    cycles(500);
    starts = frame_starts;
    left_discards = discards[LEFT];
    queue_frame(RIGHT, 12, LINES - 1, 1, LINES - 1, BEATS - 1);
    wait_sent(RIGHT);
    cycles(5);
    require(stream_errors[RIGHT] == 1 && discards[LEFT] == left_discards && sof_waiting[LEFT],
            "an error leaves a held start of frame alone");
    require(!frame_active, "the error aborts both open frames");
    queue_frame(RIGHT, 13, 0, LINES - 1);
    wait_frame_starts(starts + 1);

    $display("frames: frame 3 ends on the left with words in the buffer when the right fails");
    stall_at_end[LEFT] = 1'b1;
    wait_sent(LEFT);
    wait_sent(RIGHT);
    cycles(500);
    require(buffer_level[LEFT] == 3'd4 && !sof_waiting[LEFT], "left frame ended with its last words buffered");
    require(current_active[LEFT] && current_row[LEFT] == LINES - 1 && current_index[LEFT] == WORDS - 4,
            "left stopped at its last four words");
    left_discards = discards[LEFT];
    queue_frame(RIGHT, 13, LINES - 1, 1, LINES - 1, 100);
    wait_sent(RIGHT);
    cycles(5);
    require(discards[LEFT] == left_discards + 1, "the left stream is discarded after its frame");
    require(buffer_level[LEFT] == 3'd0, "the discard flushes the words of the abandoned frame");
    stall_at_end[LEFT] = 1'b0;

    $display("frames: a short frame 4 after the flush");
    expect_frame(LEFT, 14, 0);
    expect_frame(RIGHT, 14, 0);
    queue_frame(LEFT, 14, 0, 2);
    queue_frame(RIGHT, 14, 0, 2);
    wait_drained();
    require(delivered(LEFT, 14, 2) && delivered(RIGHT, 14, 2), "frame 4 delivered on both streams");
    require(frame_number == 16'd4 && frame_active, "frame 4 is open");
  endtask

  // Time out the early stream, then present the late start of frame a given number of cycles later
  task automatic time_out(int early, int delay, bit dropped, int tag, int count = 2 * BEATS);
    int     late;
    int     late_discards;
    longint timeout_cycle;

    late = 1 - early;
    wait_discard(early, discards[early] + 1);
    timeout_cycle = last_discard_cycle[early];
    require(sof_since[early] == longint'(WINDOW),
            $sformatf("start of frame held %0d cycles before the time-out", sof_since[early]));

    // The beat reaches the head two edges after the driver sees it
    wait_cycle(timeout_cycle + delay - 3);
    late_discards = discards[late];
    for (int b = 0; b < count; b++) begin
      queue_beats(late, tag, b / BEATS, b % BEATS, b % BEATS);
    end
    wait_cycle(timeout_cycle + delay + 2);
    require(sof_rise_cycle[late] - timeout_cycle == longint'(delay),
            $sformatf("late start of frame arrived %0d cycles after the time-out", sof_rise_cycle[late] - timeout_cycle));
    require((discards[late] != late_discards) == dropped,
            $sformatf("late start of frame %0d cycles after the time-out", delay));
  endtask

  // Test pairing with skew and the time-out window
  task automatic test_pairing();
    int starts;

    $display("pairing: both starts of frame in one cycle");
    expect_frame(LEFT, 20, 0);
    expect_frame(RIGHT, 20, 0);
    queue_frame(LEFT, 20, 0, 2);
    queue_frame(RIGHT, 20, 0, 2);
    wait_frame_starts(1);
    wait_drained();
    require(delivered(LEFT, 20, 2) && delivered(RIGHT, 20, 2), "frame 20 delivered");

    $display("pairing: right start of frame 3,900 cycles after the left one");
    expect_frame(LEFT, 21, 0);
    expect_frame(RIGHT, 21, 0);
    queue_frame(LEFT, 21, 0, 2);
    cycles(3900);
    require(frame_starts == 1 && sof_waiting[LEFT], "left waits");
    queue_frame(RIGHT, 21, 0, 2);
    wait_frame_starts(2);
    require(event_counts[2] == 0 && !event_pairing_timeout, "no time-out within the window");
    wait_drained();
    require(delivered(LEFT, 21, 2) && delivered(RIGHT, 21, 2), "frame 21 delivered");

    $display("pairing: left times out, a right start of frame in the last cycle of the window is dropped");
    queue_frame(LEFT, 22, 0, 2);
    time_out(LEFT, WINDOW, 1'b1, 22);
    wait_drained();
    require(frame_starts == 2 && event_counts[2] == 1, "one time-out, nothing of frame 22 accepted");

    $display("pairing: the next frame pairs after the time-out");
    expect_frame(LEFT, 23, 0);
    expect_frame(RIGHT, 23, 0);
    queue_frame(LEFT, 23, 0, 2);
    queue_frame(RIGHT, 23, 0, 2);
    wait_frame_starts(3);
    wait_drained();
    require(delivered(LEFT, 23, 2) && delivered(RIGHT, 23, 2), "frame 23 delivered");

    $display("pairing: a right start of frame one cycle after the window is kept");
    queue_frame(LEFT, 24, 0, 2);
    expect_frame(RIGHT, 24, 0);
    time_out(LEFT, WINDOW + 1, 1'b0, 24);
    require(sof_waiting[RIGHT], "right holds its start of frame");
    expect_frame(LEFT, 25, 0);
    queue_frame(LEFT, 25, 0, 2);
    wait_frame_starts(4);
    wait_drained();
    require(delivered(LEFT, 25, 2) && delivered(RIGHT, 24, 2), "left frame 25 pairs with right frame 24");

    $display("pairing: right times out and the late left start of frame is dropped");
    queue_frame(RIGHT, 26, 0, 2);
    time_out(RIGHT, 2000, 1'b1, 26);
    wait_drained();
    expect_frame(LEFT, 27, 0);
    expect_frame(RIGHT, 27, 0);
    queue_frame(RIGHT, 27, 0, 2);
    cycles(100);
    queue_frame(LEFT, 27, 0, 2);
    wait_frame_starts(5);
    wait_drained();
    require(delivered(LEFT, 27, 2) && delivered(RIGHT, 27, 2), "frame 27 delivered");

    $display("pairing: a late start of frame in the last cycle of the window is dropped while the early stream waits again");
    queue_frame(LEFT, 28, 0, 1);
    queue_beats(LEFT, 28, 1, 0, 9);
    fork
      time_out(LEFT, WINDOW, 1'b1, 28, 10);
      begin
        wait_discard(LEFT, discards[LEFT] + 1);
        expect_frame(LEFT, 29, 0);
        queue_frame(LEFT, 29, 0, 2);
      end
    join
    cycles(200);
    require(frame_starts == 5 && sof_waiting[LEFT], "the late right start of frame does not pair");
    expect_frame(RIGHT, 29, 0);
    queue_frame(RIGHT, 29, 0, 2);
    wait_frame_starts(6);
    wait_drained();
    require(delivered(LEFT, 29, 2) && delivered(RIGHT, 29, 2), "frame 29 delivered");

    $display("pairing: a late left start of frame is dropped while the right stream waits again");
    queue_frame(RIGHT, 50, 0, 1);
    queue_beats(RIGHT, 50, 1, 0, 9);
    wait_discard(RIGHT, discards[RIGHT] + 1);
    expect_frame(RIGHT, 51, 0);
    queue_frame(RIGHT, 51, 0, 2);
    while (!sof_waiting[RIGHT]) begin
      @(negedge clk);
    end
    queue_frame(LEFT, 50, 0, 2);
    cycles(200);
    require(frame_starts == 6 && sof_waiting[RIGHT], "the late left start of frame does not pair");
    expect_frame(LEFT, 51, 0);
    queue_frame(LEFT, 51, 0, 2);
    wait_frame_starts(7);
    wait_drained();
    require(delivered(LEFT, 51, 2) && delivered(RIGHT, 51, 2), "frame 51 delivered");
    require(event_counts[2] == 5, "five pairing time-outs");
  endtask

  // Test every kind of framing error
  task automatic test_errors();
    int errors_before [2];
    int discards_before [2];

    $display("errors: tlast missing on beat 639 of left line 1");
    expect_frame(LEFT, 30, 0);
    expect_frame(RIGHT, 30, 0);
    queue_frame(LEFT, 30, 0, 2, 1, BEATS - 1);
    queue_frame(RIGHT, 30, 0, 3);
    wait_drained();
    require(stream_errors[LEFT] == 1 && stream_errors[RIGHT] == 0, "left framing error");
    require(discards[RIGHT] == 1 && discards[LEFT] == 0, "right discarded");
    require(event_counts[0] == 1 && aborts == 1, "one framing error event and one abort");
    require(!frame_active && current_row[RIGHT] <= 2, "no frame is active after the abort");

    $display("errors: tlast on beat 17 of right line 2");
    expect_frame(LEFT, 31, 0);
    expect_frame(RIGHT, 31, 0);
    queue_frame(LEFT, 31, 0, 4);
    queue_frame(RIGHT, 31, 0, 3, 2, 17);
    wait_drained();
    require(stream_errors[RIGHT] == 1 && stream_errors[LEFT] == 1, "right framing error");
    require(discards[LEFT] == 1, "left discarded");
    require(current_row[LEFT] < 4, "left drops the rest of its frame");

    $display("errors: tuser on beat 5 of left line 3 starts the next frame");
    expect_frame(LEFT, 32, 0);
    expect_frame(RIGHT, 32, 0);
    queue_frame(LEFT, 32, 0, 3);
    queue_beats(LEFT, 32, 3, 0, 4);
    queue_frame(RIGHT, 32, 0, 6);
    expect_frame(LEFT, 33, 0);
    expect_frame(RIGHT, 33, 0);
    queue_frame(LEFT, 33, 0, 2);
    queue_frame(RIGHT, 33, 0, 2);
    while (stream_errors[LEFT] < 2) begin
      @(negedge clk);
    end
    require(discards[RIGHT] == 2 && sof_waiting[LEFT], "the tuser beat is held as the next start of frame");
    wait_frame_starts(4);
    wait_drained();
    require(delivered(LEFT, 33, 2) && delivered(RIGHT, 33, 2), "frame 33 starts with the tuser beat");

    $display("errors: tlast on the right start-of-frame beat");
    expect_frame(LEFT, 34, 0);
    expect_frame(RIGHT, 34, 0);
    queue_frame(LEFT, 34, 0, 2);
    queue_frame(RIGHT, 34, 0, 2, 0, 0);
    wait_frame_starts(5);
    errors_before = stream_errors;
    discards_before = discards;
    cycles(2);
    require(stream_errors[RIGHT] == errors_before[RIGHT] + 1, "error in the cycle after the frame start");
    require(discards[LEFT] == discards_before[LEFT] + 1, "left discarded at once");
    wait_drained();

    $display("errors: a framing error flushes a full buffer");
    ready_percent = '{0, 100};
    expect_frame(LEFT, 35, 0);
    expect_frame(RIGHT, 35, 0);
    queue_frame(LEFT, 35, 0, 2);
    queue_frame(RIGHT, 35, 0, 2, 1, 200);
    wait_frame_starts(6);
    cycles(200);
    require(buffer_level[LEFT] == 3'd4 && !tready[LEFT], "left buffer full");
    discards_before = discards;
    wait_sent(RIGHT);
    cycles(5);
    require(discards[LEFT] == discards_before[LEFT] + 1, "right line-length error discards the left stream");
    require(buffer_level[LEFT] == 3'd0, "left buffer flushed");
    ready_percent = '{100, 100};
    wait_drained();

    $display("errors: both streams fail in one cycle");
    errors_before = stream_errors;
    discards_before = discards;
    expect_frame(LEFT, 36, 0);
    expect_frame(RIGHT, 36, 0);
    queue_frame(LEFT, 36, 0, 2, 1, 300);
    queue_frame(RIGHT, 36, 0, 2, 1, 300);
    wait_drained();
    require(stream_errors[LEFT] == errors_before[LEFT] + 1 && stream_errors[RIGHT] == errors_before[RIGHT] + 1,
            "both streams report");
    require(discards[LEFT] == discards_before[LEFT] + 1 && discards[RIGHT] == discards_before[RIGHT] + 1,
            "both streams discarded");

    $display("errors: recovery");
    expect_frame(LEFT, 37, 0);
    expect_frame(RIGHT, 37, 0);
    queue_frame(LEFT, 37, 0, 2);
    queue_frame(RIGHT, 37, 0, 2);
    wait_drained();
    require(delivered(LEFT, 37, 2) && delivered(RIGHT, 37, 2), "frame 37 delivered");
  endtask

  // Test the record stores, read-back hold, fit start and skip, and a reset in mid-frame
  task automatic short_frame(int tag);
    int starts;
    starts = frame_starts;
    expect_frame(LEFT, tag, 0);
    expect_frame(RIGHT, tag, 0);
    queue_frame(LEFT, tag, 0, 1);
    queue_frame(RIGHT, tag, 0, 1);
    wait_frame_starts(starts + 1);
    wait_drained();
  endtask

  task automatic test_records();
    int events_before;

    record_write_percent = 30;
    fit_cycles = 50;

    $display("records: frame 0 completes with the fit idle");
    short_frame(40);
    require(!records_valid && frame_active, "frame 0 open, no records yet");
    complete_records();
    cycles(3);
    require(records_valid && readback_frame == 16'd0 && readback_store == 1'b0 && write_store == 1'b1,
            "read-back moves to store 0");
    require(fit_starts == 1 && fit_store == 1'b0 && !frame_active, "fit starts on store 0");

    $display("records: hold keeps store 0 while frame 1 completes");
    set_hold(1'b1);
    short_frame(41);
    complete_records();
    cycles(3);
    require(readback_frame == 16'd0 && readback_store == 1'b0 && write_store == 1'b0, "read-back held");
    require(fit_starts == 2 && fit_store == 1'b1, "fit starts on store 1");

    $display("records: frame 2 writes into the held store");
    events_before = event_counts[1];
    short_frame(42);
    cycles(40);
    require(event_counts[1] > events_before, "hold overwritten");

    $display("records: release of the hold moves read-back to frame 1");
    set_hold(1'b0);
    cycles(2);
    require(readback_frame == 16'd1 && readback_store == 1'b1, "read-back on the last completed store");
    cycles(4);
    events_before = event_counts[1];
    cycles(40);
    require(event_counts[1] == events_before, "no overwrite without the hold");

    $display("records: frame 3 completes while the fit of frame 2 runs");
    fit_cycles = 5000;
    complete_records();
    cycles(3);
    require(fit_starts == 3 && readback_frame == 16'd2 && fit_busy, "fit of frame 2 starts");
    short_frame(43);
    complete_records();
    cycles(5);
    require(fit_starts == 3 && event_counts[3] == 1 && readback_frame == 16'd3, "frame 3 gets no fit");
    while (fit_busy) begin
      @(negedge clk);
    end
    fit_cycles = 50;

    $display("records: hold rises in the cycle of the completion");
    short_frame(44);
    @(negedge clk);
    done_pulse = 1'b1;
    readback_hold = 1'b1;
    @(negedge clk);
    done_pulse = 1'b0;
    cycles(3);
    require(readback_frame == 16'd3 && readback_store == 1'b1, "read-back stays on frame 3");
    set_hold(1'b0);
    cycles(2);
    require(readback_frame == 16'd4 && readback_store == 1'b0, "read-back follows after the hold");

    $display("records: core reset in mid-frame");
    record_write_percent = 0;
    expect_frame(LEFT, 45, 0);
    expect_frame(RIGHT, 45, 0);
    queue_frame(LEFT, 45, 0, 4);
    queue_frame(RIGHT, 45, 0, 4);
    wait_frame_starts(frame_starts + 1);
    cycles(700);
    reset_block(5);
    clear_counters();
    require(!records_valid && write_store == 1'b0 && readback_frame == 16'd0 && !frame_active,
            "reset clears the records state");
    require(frame_settings == DEFAULTS, "reset restores the default settings copy");
    wait_drained();
    require(words[LEFT] == 0 && words[RIGHT] == 0 && stream_errors[LEFT] == 0 && stream_errors[RIGHT] == 0,
            "the rest of the frame is dropped after the reset");

    $display("records: first frame after the reset is number 0");
    short_frame(46);
    require(frame_number == 16'd0, "frame numbers restart");
    complete_records();
    cycles(3);
    require(readback_frame == 16'd0 && records_valid && fit_starts == 1, "records valid again");
  endtask

  // Run the selected tests
  initial begin
    string  test;
    int     seed;
    real    period;

    if ($value$plusargs("period_ns=%f", period)) begin
      period_ns = period;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    for (int s = 0; s < 2; s++) begin
      current_active[s] = 1'b0;
    end
    model_reset();

    $display("input_tb: test %s, seed %0d", test, seed);
    reset_port_n = 1'b0;
    cycles(4);
    require(!tready[LEFT] && !tready[RIGHT], "tready low in reset");
    @(negedge clk);
    reset_port_n = 1'b1;
    wait (arst_n && srst_n);
    @(negedge clk);
    require(frame_settings == DEFAULTS, "settings copy starts from the defaults");

    if (test == "frames" || test == "all") begin
      clear_counters();
      test_frames();
    end
    if (test == "pairing" || test == "all") begin
      reset_block(3);
      clear_counters();
      test_pairing();
    end
    if (test == "errors" || test == "all") begin
      reset_block(3);
      clear_counters();
      test_errors();
    end
    if (test == "records" || test == "all") begin
      reset_block(3);
      clear_counters();
      test_records();
    end

    check_finished(test);
    $display("input_tb: %0d left words, %0d right words, %0d frame starts, %0d cycles",
             words[LEFT], words[RIGHT], frame_starts, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung test
  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 12_000_000;
    end
    wait (cycle > limit);
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
