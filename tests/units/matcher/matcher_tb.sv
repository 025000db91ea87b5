// Matcher unit testbench

module matcher_tb;

  import calibrator_pkg::*;

  parameter int PE_COLUMNS = 8;

  localparam int MODE_FAST = 0;
  localparam int MODE_LINE_RATE = 1;
  localparam int LINE_CYCLES = 2000;
  localparam int WORD_CYCLES = 4;
  localparam int RESIDENCY_CYCLES = 16000;
  localparam int RECORDS_DELAY = 300;
  localparam int WATCHDOG_CYCLES = 2000000;

  // Frame under test
  typedef struct {
    settings_t settings;
    int        seed;
    int        shift_x;
    int        shift_y;
  } frame_t;

  logic        clk;
  logic        rst_n;
  logic        frame_start;
  logic        frame_abort;
  settings_t   frame_settings;
  logic        frame_records_done;

  logic        left_word_valid;
  logic        left_word_ready;
  logic [63:0] left_word_data;
  logic [9:0]  left_word_row;
  logic [7:0]  left_word_index;
  logic        right_word_valid;
  logic        right_word_ready;
  logic [63:0] right_word_data;
  logic [9:0]  right_word_row;
  logic [7:0]  right_word_index;
  logic [2:0]  right_buffer_level;

  settings_t   match_settings;
  logic        cost_valid;
  logic [15:0] cost_value;
  logic [3:0]  cost_v;
  logic [4:0]  cost_h;
  logic        cost_last;
  logic        cost_patch_invalid;
  logic [3:0]  cost_grid;
  logic [4:0]  cost_patch;
  logic        cost_store_write;
  logic [8:0]  cost_store_write_address;
  logic [15:0] cost_store_write_data;

  matcher #(
    .PE_COLUMNS (PE_COLUMNS)
  ) u_dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .frame_start              (frame_start),
    .frame_abort              (frame_abort),
    .frame_settings           (frame_settings),
    .frame_records_done       (frame_records_done),
    .left_word_valid          (left_word_valid),
    .left_word_ready          (left_word_ready),
    .left_word_data           (left_word_data),
    .left_word_row            (left_word_row),
    .left_word_index          (left_word_index),
    .right_word_valid         (right_word_valid),
    .right_word_ready         (right_word_ready),
    .right_word_data          (right_word_data),
    .right_word_row           (right_word_row),
    .right_word_index         (right_word_index),
    .right_buffer_level       (right_buffer_level),
    .match_settings           (match_settings),
    .cost_valid               (cost_valid),
    .cost_value               (cost_value),
    .cost_v                   (cost_v),
    .cost_h                   (cost_h),
    .cost_last                (cost_last),
    .cost_patch_invalid       (cost_patch_invalid),
    .cost_grid                (cost_grid),
    .cost_patch               (cost_patch),
    .cost_store_write         (cost_store_write),
    .cost_store_write_address (cost_store_write_address),
    .cost_store_write_data    (cost_store_write_data)
  );

  // Clock and cycle count
  int cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Test image: a hashed texture, the right image shifted against the left
  function automatic logic [7:0] texture(int x, int y, int seed);
    logic [31:0] hash;
    hash = (32'(x) * 32'd2654435761) ^ (32'(y) * 32'd2246822519) ^ (32'(seed) * 32'd3266489917);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'd668265263;
    hash = hash ^ (hash >> 13);
    return hash[7:0];
  endfunction

  function automatic logic [7:0] left_pixel(frame_t frame, int x, int y);
    return texture(x, y, frame.seed);
  endfunction

  function automatic logic [7:0] right_pixel(frame_t frame, int x, int y);
    return texture(x + frame.shift_x, y + frame.shift_y, frame.seed);
  endfunction

  function automatic logic [63:0] pack_word(frame_t frame, bit right, int row, int index);
    logic [63:0] word;
    word = '0;
    for (int lane = 0; lane < word_lanes; lane++) begin
      word[8*lane +: 8] = right ? right_pixel(frame, 8 * index + lane, row) : left_pixel(frame, 8 * index + lane, row);
    end
    return word;
  endfunction

  // Reference costs of one patch, straight from the definition
  int expected_cost [VERTICAL_SHIFTS][HORIZONTAL_SHIFTS];

  // Keep the loop bounds in variables, because the simulator unrolls constant loops into very large code
  int vertical_shifts = VERTICAL_SHIFTS;
  int horizontal_shifts = HORIZONTAL_SHIFTS;
  int patch_height = PATCH_HEIGHT;
  int patch_width = PATCH_WIDTH;
  int word_lanes = 8;

  task automatic compute_patch(frame_t frame, int grid, int patch);
    int y0;
    int x;
    int base;
    int sum;
    int difference;
    y0 = int'(grid_row_y0(frame.settings, 4'(grid)));
    x = int'(patch_x(frame.settings, 5'(patch)));
    base = int'(signed'(frame.settings.hbase[grid]));
    for (int v = 0; v < vertical_shifts; v++) begin
      for (int h = 0; h < horizontal_shifts; h++) begin
        sum = 0;
        for (int y = 0; y < patch_height; y++) begin
          for (int i = 0; i < patch_width; i++) begin
            difference = int'(left_pixel(frame, x + i, y0 + y)) - int'(right_pixel(frame, x + base + h + i, y0 + y + v - 4));
            sum += (difference < 0) ? -difference : difference;
          end
        end
        expected_cost[v][h] = sum;
      end
    end
  endtask

  // Errors and the final verdict
  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] ERROR: %s", cycle, message);
    end
  endtask

  // Stream drivers
  bit stop_streams;
  int right_row_done [960];

  task automatic stream(frame_t frame, bit right, int rows, int mode);
    int line_start;
    int word_time;
    line_start = cycle;
    word_time = cycle;
    @(negedge clk);
    for (int row = 0; row < rows && !stop_streams; row++) begin
      if (mode == MODE_LINE_RATE) begin
        while (cycle < line_start) begin
          @(negedge clk);
        end
        line_start = cycle + LINE_CYCLES;
      end
      for (int index = 0; index < WORDS_PER_LINE && !stop_streams; index++) begin
        while (mode == MODE_LINE_RATE && cycle < word_time) begin
          @(negedge clk);
        end

        // Present the word and wait for the handshake
        if (right) begin
          right_word_valid = 1'b1;
          right_word_data = pack_word(frame, 1'b1, row, index);
          right_word_row = 10'(row);
          right_word_index = 8'(index);
          right_buffer_level = 3'd1;
        end else begin
          left_word_valid = 1'b1;
          left_word_data = pack_word(frame, 1'b0, row, index);
          left_word_row = 10'(row);
          left_word_index = 8'(index);
        end
        do begin
          @(posedge clk);
        end while (!stop_streams && !(right ? right_word_ready : left_word_ready));
        word_time = cycle + WORD_CYCLES;
        if (right && index == WORDS_PER_LINE - 1) begin
          right_row_done[row] = cycle;
        end

        @(negedge clk);
        if (right) begin
          right_word_valid = 1'b0;
          right_buffer_level = 3'd0;
        end else begin
          left_word_valid = 1'b0;
        end
      end
    end
  endtask

  task automatic stream_frame(frame_t frame, int rows, int mode);
    fork
      stream(frame, 1'b0, rows, mode);
      stream(frame, 1'b1, rows, mode);
    join
  endtask

  // Cost-stream checker: patch order, invalid tokens, every cost, store writes
  frame_t frames [$];
  int     check_grid;
  int     check_patch;
  int     seen_count;
  bit     seen [VERTICAL_SHIFTS][HORIZONTAL_SHIFTS];
  bit     patch_prepared;
  int     costs_checked;
  int     tokens_checked;
  int     grid_rows_checked;
  int     frames_completed;
  int     last_beat_cycle [16];
  bit     records_done_seen;
  bit     expect_records_done;
  bit     store_half;
  int     half_off_parity;

  task automatic next_patch();
    check_patch++;
    patch_prepared = 1'b0;
    if (check_patch == PATCHES_PER_ROW) begin
      last_beat_cycle[check_grid] = cycle;
      grid_rows_checked++;
      check_patch = 0;
      check_grid++;
      if (check_grid == GRID_ROWS) begin
        check_grid = 0;
        frames_completed++;
        expect_records_done = 1'b1;
        records_done_seen = 1'b0;
        void'(frames.pop_front());
      end
    end
  endtask

  task automatic check_beat();
    frame_t frame;
    bit     valid_patch;
    if (frames.size() == 0) begin
      fail("cost beat with no frame expected");
      return;
    end
    frame = frames[0];
    if (expect_records_done && !records_done_seen) begin
      fail("a frame started before the records of the previous one were done");
    end
    expect_records_done = 1'b0;
    if (match_settings != frame.settings) begin
      fail("match_settings differ from the frame's settings");
    end
    if (32'(cost_grid) != check_grid || 32'(cost_patch) != check_patch) begin
      fail($sformatf("beat for grid %0d patch %0d, expected grid %0d patch %0d", cost_grid, cost_patch, check_grid, check_patch));
    end
    valid_patch = patch_in_window(frame.settings, 4'(check_grid), 5'(check_patch));
    if (!valid_patch) begin
      if (!cost_patch_invalid || !cost_last) begin
        fail($sformatf("grid %0d patch %0d: expected one invalid token", check_grid, check_patch));
      end
      tokens_checked++;
      next_patch();
      return;
    end
    if (!patch_prepared) begin
      compute_patch(frame, check_grid, check_patch);
      for (int v = 0; v < vertical_shifts; v++) begin
        for (int h = 0; h < horizontal_shifts; h++) begin
          seen[v][h] = 1'b0;
        end
      end
      seen_count = 0;
      patch_prepared = 1'b1;
    end
    if (cost_patch_invalid) begin
      fail($sformatf("grid %0d patch %0d: unexpected invalid token", check_grid, check_patch));
      next_patch();
      return;
    end
    if (cost_v >= 4'(VERTICAL_SHIFTS) || cost_h >= 5'(HORIZONTAL_SHIFTS)) begin
      fail($sformatf("cost at v %0d h %0d out of range", cost_v, cost_h));
      return;
    end
    if (seen[cost_v][cost_h]) begin
      fail($sformatf("grid %0d patch %0d: cost v %0d h %0d twice", check_grid, check_patch, cost_v, cost_h));
    end
    seen[cost_v][cost_h] = 1'b1;
    seen_count++;
    costs_checked++;
    if (32'(cost_value) != expected_cost[cost_v][cost_h]) begin
      fail($sformatf("grid %0d patch %0d v %0d h %0d: cost %0d, expected %0d", check_grid, check_patch, cost_v, cost_h, cost_value, expected_cost[cost_v][cost_h]));
    end
    if (!cost_store_write || cost_store_write_data != cost_value || 32'(cost_store_write_address) != 32'(store_half) * 256 + 32'(cost_v) * 24 + 32'(cost_h)) begin
      fail($sformatf("grid %0d patch %0d v %0d h %0d: cost store write wrong", check_grid, check_patch, cost_v, cost_h));
    end
    if (cost_last != (seen_count == SHIFT_COSTS)) begin
      fail($sformatf("grid %0d patch %0d: cost_last %0d after %0d costs", check_grid, check_patch, cost_last, seen_count));
    end
    if (seen_count == SHIFT_COSTS) begin
      if (32'(store_half) != check_patch % 2) begin
        half_off_parity++;
      end
      store_half = !store_half;
      next_patch();
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && cost_valid) begin
      check_beat();
    end
    if (rst_n && cost_store_write && !cost_valid) begin
      fail("cost store write without a beat");
    end
  end

  // Records of a frame are written a while after its last cost
  int records_due;

  always @(posedge clk) begin
    frame_records_done <= 1'b0;
    if (records_due != 0 && cycle == records_due) begin
      frame_records_done <= 1'b1;
      records_done_seen <= 1'b1;
      records_due <= 0;
    end
    if (cost_valid && cost_last && cost_grid == 4'(GRID_ROWS - 1) && cost_patch == 5'(PATCHES_PER_ROW - 1)) begin
      records_due <= cycle + RECORDS_DELAY;
    end
  end

  // Grid-row timing, read stalls and write conflicts seen inside the matcher
  int grid_start_cycle;
  int write_conflicts;
  int array_stalls;
  int left_holds;
  int right_holds;
  int busy_total;
  int busy_rows;
  bit measure;

  always @(posedge clk) begin
    if (u_dut.u_band_scheduler.grid_start) begin
      grid_start_cycle <= cycle;
    end
    if (u_dut.u_band_scheduler.grid_done && u_dut.u_band_scheduler.any_valid) begin
      $display("  [%0d] grid row %0d: %0d cycles from start to last cost, %0d stalls so far",
               cycle, u_dut.u_band_scheduler.grid, cycle - grid_start_cycle, array_stalls);
      if (measure && u_dut.u_band_scheduler.last_patch - u_dut.u_band_scheduler.first_patch == 5'(PATCHES_PER_ROW - 1)) begin
        busy_total += cycle - grid_start_cycle;
        busy_rows++;
      end
    end
    if (left_word_valid && !left_word_ready) begin
      left_holds <= left_holds + 1;
    end
    if (right_word_valid && !right_word_ready) begin
      right_holds <= right_holds + 1;
    end
    if ((u_dut.u_band_writer.bank_hit & u_dut.bank_reading) != 8'd0) begin
      write_conflicts <= write_conflicts + 1;
    end
    if (u_dut.u_band_scheduler.end_of_row && !u_dut.u_band_scheduler.swap && u_dut.u_band_scheduler.walk_more) begin
      array_stalls <= array_stalls + 1;
    end
  end

  // Frames used by the runs
  function automatic frame_t make_frame(int seed, int grid_y0, int grid_y_step, int patch_x0, int patch_x_step);
    frame_t frame;
    frame.seed = seed;
    frame.shift_x = 2 + seed % 5;
    frame.shift_y = seed % 3 - 1;
    frame.settings = '0;
    frame.settings.grid_y0 = 10'(grid_y0);
    frame.settings.grid_y_step = 6'(grid_y_step);
    frame.settings.patch_x0 = 8'(patch_x0);
    frame.settings.patch_x_step = 3'(patch_x_step);
    frame.settings.conf_threshold = 8'(seed);
    for (int grid = 0; grid < GRID_ROWS; grid++) begin
      frame.settings.hbase[grid] = 11'(((grid * 37 + seed) % 23) - 11);
    end
    return frame;
  endfunction

  task automatic begin_frame(frame_t frame);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    frame_settings = frame.settings;
    frames.push_back(frame);
  endtask

  task automatic wait_grid_rows(int count);
    while (grid_rows_checked < count) begin
      @(posedge clk);
    end
  endtask

  // Watchdog
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    frame_t frame_a;
    frame_t frame_b;
    frame_t frame_c;
    int     latency;
    int     y0;

    rst_n = 1'b0;
    store_half = 1'b0;
    frame_start = 1'b0;
    frame_abort = 1'b0;
    frame_settings = '0;
    left_word_valid = 1'b0;
    right_word_valid = 1'b0;
    left_word_data = '0;
    right_word_data = '0;
    left_word_row = '0;
    right_word_row = '0;
    left_word_index = '0;
    right_word_index = '0;
    right_buffer_level = '0;
    $display("matcher bench, PE_COLUMNS = %0d", PE_COLUMNS);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Frame A: grid row 0 above the image, edge patches, writes at one word a cycle, abort in grid row 4
    frame_a = make_frame(5, 0, 9, 2, 6);
    frame_a.settings.hbase[1] = -11'sd37;
    frame_a.settings.hbase[2] = 11'sd200;
    frame_a.settings.hbase[3] = 11'sd5;
    $display("frame A: y0 0 step 9, writes every cycle, abort in grid row 4");
    begin_frame(frame_a);
    fork
      stream_frame(frame_a, IMAGE_HEIGHT, MODE_FAST);
    join_none
    wait_grid_rows(4);
    while (!(cost_valid && cost_grid == 4'd4 && cost_patch == 5'd3)) begin
      @(posedge clk);
    end
    @(negedge clk);
    frame_abort = 1'b1;
    stop_streams = 1'b1;
    @(negedge clk);
    frame_abort = 1'b0;
    @(negedge clk);
    frames.delete();
    check_grid = 0;
    check_patch = 0;
    patch_prepared = 1'b0;
    store_half = 1'b0;
    repeat (2) @(posedge clk);
    stop_streams = 1'b0;
    $display("  costs %0d, tokens %0d, write conflicts %0d, array stalls %0d, left hold cycles %0d, right hold cycles %0d",
             costs_checked, tokens_checked, write_conflicts, array_stalls, left_holds, right_holds);
    if (write_conflicts == 0 || array_stalls == 0 || left_holds == 0 || right_holds == 0) begin
      fail("a write conflict, a stall or a held stream was not exercised");
    end
    repeat (200) @(posedge clk);

    // Frame B: one grid row near the bottom, the rest below the image, next frame's rows held behind it
    frame_b = make_frame(8, 920, 40, 0, 7);
    frame_b.settings.hbase[0] = -11'sd3;
    $display("frame B: y0 920 step 40, next frame streamed behind it");
    grid_rows_checked = 0;
    begin_frame(frame_b);
    stream_frame(frame_b, IMAGE_HEIGHT, MODE_FAST);
    $display("  frame B streamed at cycle %0d", cycle);

    // Frame C: line rate, measured against the residency of its band
    frame_c = make_frame(11, 4, 8, 1, 2);
    frame_c.settings.hbase[0] = 11'sd0;
    frame_c.settings.hbase[1] = 11'sd7;
    $display("frame C: y0 4 step 8, line rate");
    begin_frame(frame_c);
    fork
      stream_frame(frame_c, 40, MODE_LINE_RATE);
    join_none
    wait_grid_rows(GRID_ROWS);
    measure = 1'b1;
    if (frames_completed != 1) begin
      fail("frame B did not complete");
    end
    wait_grid_rows(GRID_ROWS + 3);
    for (int grid = 0; grid < 3; grid++) begin
      y0 = int'(grid_row_y0(frame_c.settings, 4'(grid)));
      latency = last_beat_cycle[grid] - right_row_done[y0 + PATCH_HEIGHT + 3];
      $display("  C grid row %0d: last cost %0d cycles after its last band row", grid, latency);
      if (latency > RESIDENCY_CYCLES) begin
        fail($sformatf("grid row %0d took %0d cycles after its last band row", grid, latency));
      end
    end
    stop_streams = 1'b1;
    repeat (4) @(posedge clk);

    $display("costs checked %0d, invalid tokens %0d, grid rows %0d, write conflicts %0d, array stalls %0d",
             costs_checked, tokens_checked, grid_rows_checked, write_conflicts, array_stalls);
    $display("matched patches whose store half differs from the patch parity: %0d", half_off_parity);
    if (half_off_parity == 0) begin
      fail("no matched patch took a half other than its patch parity");
    end
    if (busy_rows != 0) begin
      $display("PE_COLUMNS %0d: %0d cycles per grid row of 24 patches at line rate", PE_COLUMNS, busy_total / busy_rows);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
