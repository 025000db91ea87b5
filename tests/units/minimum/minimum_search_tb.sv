// Minimum search unit testbench

`timescale 1ns / 1ps

module minimum_search_tb;
  import calibrator_pkg::*;

  localparam int ROWS = VERTICAL_SHIFTS;
  localparam int COLUMNS = HORIZONTAL_SHIFTS;

  // Matcher timing at 12 PE columns: a patch's last cost comes 363 cycles
  // after its start, and the matched patch after next writes the same half at 640.
  localparam longint HALF_REUSE_GAP = 640 - 363;
  localparam longint WATCHDOG_CYCLES = 2_000_000;

  // Cost set kinds
  localparam int KIND_WIDE = 0;
  localparam int KIND_NARROW = 1;
  localparam int KIND_FLAT = 2;
  localparam int KIND_ZERO = 3;
  localparam int KIND_EDGE = 4;
  localparam int KIND_BOWL = 5;
  localparam int KIND_SECOND_ZERO = 6;
  localparam int KIND_BEST_ZERO = 7;
  localparam int KIND_CONFIDENCE = 8;
  localparam int KIND_LARGE = 9;
  localparam int KIND_SLOPE = 10;
  localparam int KIND_RATIO = 11;
  localparam int KIND_CORNER = 12;
  localparam int KIND_STEEP = 13;
  localparam int KINDS = 14;

  typedef struct {
    longint cycle;
    bit     invalid;
    bit     last;
    int     v;
    int     h;
    int     value;
    int     store_value;
    int     grid;
    int     patch;
    int     expected;
  } beat_t;

  typedef struct {
    int address;
    int data;
  } record_t;

  class Patch;
    bit invalid;
    int grid;
    int patch;
    int stream_cost[ROWS][COLUMNS];
    int store_cost[ROWS][COLUMNS];

    function new(int grid_index, int patch_index, bit window_invalid, int kind);
      grid = grid_index;
      patch = patch_index;
      invalid = window_invalid;
      if (!invalid) begin
        fill(kind);
      end
    endfunction

    static function int abs_int(int value);
      return (value < 0) ? -value : value;
    endfunction

    // Reference record from the stream and the store contents
    function int golden();
      int best;
      int best_v;
      int best_h;
      int second;
      int minus;
      int plus;
      int denominator;
      int offset;
      int confidence;
      int reason;
      if (invalid) begin
        return REASON_WINDOW << 26;
      end
      best = 1 << 30;
      best_v = 0;
      best_h = 0;
      for (int v = 0; v < ROWS; v++) begin
        for (int h = 0; h < COLUMNS; h++) begin
          if (stream_cost[v][h] < best) begin
            best = stream_cost[v][h];
            best_v = v;
            best_h = h;
          end
        end
      end
      if (best_v == 0 || best_v == ROWS - 1 || best_h == 0 || best_h == COLUMNS - 1) begin
        return (REASON_EDGE << 26) | (best_v << 22) | (best_h << 17);
      end
      second = 1 << 30;
      for (int v = 0; v < ROWS; v++) begin
        for (int h = 0; h < COLUMNS; h++) begin
          if ((abs_int(v - best_v) > 1 || abs_int(h - best_h) > 1) && store_cost[v][h] < second) begin
            second = store_cost[v][h];
          end
        end
      end
      minus = store_cost[best_v - 1][best_h];
      plus = store_cost[best_v + 1][best_h];
      denominator = minus - 2 * best + plus;
      if (second == 0) begin
        reason = REASON_SECOND_ZERO;
      end else begin
        reason = REASON_VALID;
      end
      if (reason != REASON_VALID) begin
        return (reason << 26) | (best_v << 22) | (best_h << 17);
      end
      offset = (best_v - 4) * 32 + (16 * (minus - plus)) / denominator;
      if (best == 0) begin
        confidence = 255;
      end else begin
        confidence = (16 * second) / best;
        if (confidence > 255) begin
          confidence = 255;
        end
      end
      return (1 << 31) | (best_v << 22) | (best_h << 17) | (confidence << 9) | (offset & 32'h1ff);
    endfunction

    function void fill(int kind);
      int v0;
      int h0;
      int base;
      int a;
      int b;
      int level;
      v0 = $urandom_range(1, ROWS - 2);
      h0 = $urandom_range(1, COLUMNS - 2);
      base = $urandom_range(1, 2000);
      for (int v = 0; v < ROWS; v++) begin
        for (int h = 0; h < COLUMNS; h++) begin
          case (kind)
            KIND_NARROW: stream_cost[v][h] = $urandom_range(0, 7);
            KIND_FLAT: stream_cost[v][h] = base;
            KIND_ZERO: stream_cost[v][h] = 0;
            KIND_LARGE: stream_cost[v][h] = $urandom_range(60000, 65535);
            KIND_BOWL: stream_cost[v][h] = base + 40 * ((v - v0) * (v - v0) + (h - h0) * (h - h0)) + $urandom_range(0, 30);
            default: stream_cost[v][h] = $urandom_range(0, 32767);
          endcase
        end
      end
      case (kind)
        KIND_EDGE: begin
          case ($urandom_range(0, 3))
            0: v0 = 0;
            1: v0 = ROWS - 1;
            2: h0 = 0;
            default: h0 = COLUMNS - 1;
          endcase
          stream_cost[v0][h0] = $urandom_range(0, 3);
        end
        KIND_SECOND_ZERO: begin
          stream_cost[v0][h0] = 0;
          stream_cost[v0 - 1][h0] = $urandom_range(1, 500);
          stream_cost[v0 + 1][h0] = $urandom_range(1, 500);
          for (int v = 0; v < ROWS; v++) begin
            for (int h = 0; h < COLUMNS; h++) begin
              if ((v > v0 + 1 || (v == v0 + 1 && h > h0)) && (abs_int(v - v0) > 1 || abs_int(h - h0) > 1) && $urandom_range(0, 20) == 0) begin
                stream_cost[v][h] = 0;
              end
            end
          end
          if (v0 + 2 < ROWS) begin
            stream_cost[v0 + 2][h0] = 0;
          end else begin
            stream_cost[v0 + 1][(h0 + 5) % COLUMNS] = 0;
          end
        end
        KIND_BEST_ZERO: begin
          for (int v = 0; v < ROWS; v++) begin
            for (int h = 0; h < COLUMNS; h++) begin
              stream_cost[v][h] = stream_cost[v][h] | 1;
            end
          end
          stream_cost[v0][h0] = 0;
        end
        KIND_CONFIDENCE: begin
          level = $urandom_range(1, 4000);
          for (int v = 0; v < ROWS; v++) begin
            for (int h = 0; h < COLUMNS; h++) begin
              stream_cost[v][h] = 16 * level + $urandom_range(5, 500);
            end
          end
          stream_cost[v0][h0] = level;
          stream_cost[v0 - 1][h0] = level + $urandom_range(1, 50);
          stream_cost[v0 + 1][h0] = level + $urandom_range(0, 50);
          stream_cost[(v0 + 4) % ROWS][(h0 + 7) % COLUMNS] = 16 * level + $urandom_range(0, 8) - 4;
        end
        KIND_RATIO: begin
          level = $urandom_range(1, 40);
          for (int v = 0; v < ROWS; v++) begin
            for (int h = 0; h < COLUMNS; h++) begin
              stream_cost[v][h] = $urandom_range(20000, 32767);
            end
          end
          stream_cost[v0][h0] = level;
          stream_cost[v0 - 1][h0] = level + $urandom_range(1, 9);
        end
        KIND_CORNER: begin
          for (int v = 0; v < ROWS; v++) begin
            for (int h = 0; h < COLUMNS; h++) begin
              stream_cost[v][h] = $urandom_range(5000, 32767);
            end
          end
          stream_cost[v0][h0] = 1000;
          if ($urandom_range(0, 1) == 0) begin
            stream_cost[ROWS - 1][COLUMNS - 1] = 2000;
          end else begin
            stream_cost[0][0] = 2000;
          end
        end
        KIND_STEEP: begin
          level = $urandom_range(0, 200);
          stream_cost[v0][h0] = level;
          stream_cost[v0 - 1][h0] = $urandom_range(33000, 65535);
          stream_cost[v0 + 1][h0] = $urandom_range(33000, 65535);
          for (int v = 0; v < ROWS; v++) begin
            for (int h = 0; h < COLUMNS; h++) begin
              if (stream_cost[v][h] <= level && !(v == v0 && h == h0)) begin
                stream_cost[v][h] = level + 1;
              end
            end
          end
        end
        KIND_SLOPE: begin
          level = $urandom_range(0, 3000);
          case ($urandom_range(0, 3))
            0: begin
              a = 1;
              b = $urandom_range(0, 20000);
            end
            1: begin
              a = $urandom_range(1, 20000);
              b = 0;
            end
            2: begin
              a = $urandom_range(1, 9);
              b = $urandom_range(0, 9);
            end
            default: begin
              a = $urandom_range(1, 30000);
              b = $urandom_range(0, 30000);
            end
          endcase
          for (int v = 0; v < ROWS; v++) begin
            for (int h = 0; h < COLUMNS; h++) begin
              stream_cost[v][h] = level + 1 + $urandom_range(0, 32767 - level - 1);
            end
          end
          stream_cost[v0][h0] = level;
          stream_cost[v0 - 1][h0] = level + a;
          stream_cost[v0 + 1][h0] = level + b;
        end
        default: begin
        end
      endcase
      foreach (stream_cost[v, h]) begin
        store_cost[v][h] = stream_cost[v][h];
      end
    endfunction

  endclass

  // Matcher model: passes of 128 cycles, costs drained during the next pass
  class Matcher;
    beat_t  beats[$];
    longint array_time = 0;
    longint last_beat = 0;
    longint half_last[2];
    bit     half = 1'b0;
    int     pe_columns = 12;
    bit     shuffle = 1'b0;
    bit     stalls = 1'b0;
    int     invalid_slot_max = 256;
    int     token_jitter = 0;
    int     token_delay = 0;
    bit     keep_half_rule = 1'b1;

    static function longint max_time(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    // Schedule the beats of one patch as the matcher would send them
    function void schedule(Patch p);
      beat_t beat;
      longint start;
      longint t;
      int passes;
      int first_h;
      int last_h;
      int order_v[$];
      int order_h[$];
      int pick;
      beat.grid = p.grid;
      beat.patch = p.patch;
      beat.expected = p.golden();
      if (p.invalid) begin
        beat.cycle = max_time(array_time, last_beat + 1) + longint'(token_delay) + longint'($urandom_range(0, token_jitter));
        beat.invalid = 1'b1;
        beat.last = 1'b1;
        beat.v = $urandom_range(0, 15);
        beat.h = $urandom_range(0, 31);
        beat.value = $urandom_range(0, 65535);
        beat.store_value = 0;
        beats.push_back(beat);
        last_beat = beat.cycle;
        array_time = array_time + longint'($urandom_range(0, invalid_slot_max));
        return;
      end
      passes = (COLUMNS + pe_columns - 1) / pe_columns;
      start = max_time(array_time, last_beat + 1 - longint'(PASS_CYCLES));
      if (keep_half_rule) begin
        start = max_time(start, half_last[half] + HALF_REUSE_GAP - longint'(PASS_CYCLES));
      end
      if (stalls) begin
        start = start + longint'($urandom_range(0, 3));
      end
      beat.invalid = 1'b0;
      t = start;
      for (int k = 0; k < passes; k++) begin
        first_h = k * pe_columns;
        last_h = (k + 1) * pe_columns - 1;
        if (last_h > COLUMNS - 1) begin
          last_h = COLUMNS - 1;
        end
        order_v.delete();
        order_h.delete();
        for (int v = 0; v < ROWS; v++) begin
          for (int h = first_h; h <= last_h; h++) begin
            order_v.push_back(v);
            order_h.push_back(h);
          end
        end
        t = start + longint'(PASS_CYCLES * (k + 1));
        while (order_v.size() > 0) begin
          pick = shuffle ? $urandom_range(0, order_v.size() - 1) : 0;
          if (stalls && $urandom_range(0, 15) == 0) begin
            t = t + 1;
          end
          beat.cycle = t;
          beat.v = order_v[pick];
          beat.h = order_h[pick];
          beat.value = p.stream_cost[beat.v][beat.h];
          beat.store_value = p.store_cost[beat.v][beat.h];
          order_v.delete(pick);
          order_h.delete(pick);
          beat.last = (k == passes - 1) && (order_v.size() == 0);
          beats.push_back(beat);
          t = t + 1;
        end
      end
      last_beat = t - 1;
      half_last[half] = last_beat;
      half = !half;
      array_time = start + longint'(PASS_CYCLES * passes);
    endfunction

    // Send a matched patch as its last beat alone, so that the patch after it comes early
    function void schedule_short(Patch p);
      beat_t beat;
      beat.grid = p.grid;
      beat.patch = p.patch;
      beat.expected = p.golden();
      beat.cycle = last_beat + 1;
      beat.invalid = 1'b0;
      beat.last = 1'b1;
      beat.v = 4;
      beat.h = 4;
      beat.value = p.stream_cost[4][4];
      beat.store_value = p.store_cost[4][4];
      beats.push_back(beat);
      last_beat = beat.cycle;
      half_last[half] = last_beat;
      half = !half;
    endfunction

    function void restart(longint now);
      array_time = now + 2;
      last_beat = now + 1;
      half_last[0] = -100000;
      half_last[1] = -100000;
    endfunction

    // Follow the unit, which starts again from half 0 after a reset or an abort
    function void clear_half();
      half = 1'b0;
    endfunction

  endclass

  // Clock and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        frame_abort = 1'b0;
  logic        cost_valid = 1'b0;
  logic [15:0] cost_value = '0;
  logic [3:0]  cost_v = '0;
  logic [4:0]  cost_h = '0;
  logic        cost_last = 1'b0;
  logic        cost_patch_invalid = 1'b0;
  logic [3:0]  cost_grid = '0;
  logic [4:0]  cost_patch = '0;
  logic        store_write = 1'b0;
  logic [8:0]  store_write_address = '0;
  logic [15:0] store_write_data = '0;
  logic        cost_store_read;
  logic [8:0]  cost_store_read_address;
  logic [15:0] cost_store_read_data;
  logic        record_write;
  logic [8:0]  record_address;
  logic [31:0] record_data;
  logic        frame_records_done;

  always #4.1665 clk = ~clk;

  sram_2p_512x16 u_cost_store (
    .clk           (clk),
    .test_mode     (1'b0),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (cost_store_read),
    .read_address  (cost_store_read_address),
    .read_data     (cost_store_read_data)
  );

  minimum_search u_dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .frame_abort             (frame_abort),
    .cost_valid              (cost_valid),
    .cost_value              (cost_value),
    .cost_v                  (cost_v),
    .cost_h                  (cost_h),
    .cost_last               (cost_last),
    .cost_patch_invalid      (cost_patch_invalid),
    .cost_grid               (cost_grid),
    .cost_patch              (cost_patch),
    .cost_store_read         (cost_store_read),
    .cost_store_read_address (cost_store_read_address),
    .cost_store_read_data    (cost_store_read_data),
    .record_write            (record_write),
    .record_address          (record_address),
    .record_data             (record_data),
    .frame_records_done      (frame_records_done)
  );

  // Bench state
  longint  cycle = 0;
  longint  abort_cycle = -1;
  beat_t   beats[$];
  record_t expected[$];
  int      errors = 0;
  int      records_checked = 0;
  int      reason_count[8] = '{default: 0};
  int      saturated_count = 0;
  int      negative_offset_count = 0;
  int      positive_offset_count = 0;
  int      latency_max = 0;
  longint  last_beat_cycle[int];
  bit      abort_seen = 1'b0;
  int      gated_edges = 0;
  bit      write_half = 1'b0;
  int      short_patch_beats = 0;

  Matcher  matcher = new();

  // Check records, then drive the next beat
  always @(posedge clk) begin
    beat_t beat;
    record_t record;
    int patch_address;

    if (rst_n) begin
      if (record_write) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected record %h at %0d", cycle, record_data, record_address);
          errors++;
        end else begin
          record = expected.pop_front();
          records_checked++;
          if (record_address !== 9'(record.address) || record_data !== record.data) begin
            $display("ERROR cycle %0d: record %0d = %h, expected %0d = %h", cycle, record_address, record_data, record.address, record.data);
            errors++;
          end
          if (frame_records_done !== (record_address == 9'd383)) begin
            $display("ERROR cycle %0d: frame_records_done %b at record %0d", cycle, frame_records_done, record_address);
            errors++;
          end
          reason_count[record_data[28:26]]++;
          if (record_data[31] && record_data[16:9] == 8'hff) begin
            saturated_count++;
          end
          if (record_data[31] && record_data[8]) begin
            negative_offset_count++;
          end
          if (record_data[31] && !record_data[8] && record_data[8:0] != 9'd0) begin
            positive_offset_count++;
          end
          if (last_beat_cycle.exists(record.address) && int'(cycle - last_beat_cycle[record.address]) > latency_max) begin
            latency_max = int'(cycle - last_beat_cycle[record.address]);
          end
        end
      end else if (frame_records_done) begin
        $display("ERROR cycle %0d: frame_records_done without a record", cycle);
        errors++;
      end
      if (abort_seen && cost_store_read) begin
        $display("ERROR cycle %0d: store still read after frame_abort", cycle);
        errors++;
      end
    end
    abort_seen = frame_abort;
    if (frame_abort) begin
      expected.delete();
    end

    cost_valid <= 1'b0;
    store_write <= 1'b0;
    frame_abort <= (cycle == abort_cycle);
    if (!rst_n || cycle == abort_cycle) begin
      write_half = 1'b0;
    end
    if (matcher.beats.size() > 0 && matcher.beats[0].cycle < cycle) begin
      $display("ERROR cycle %0d: beat scheduled in the past", cycle);
      errors++;
      void'(matcher.beats.pop_front());
    end
    if (matcher.beats.size() > 0 && matcher.beats[0].cycle == cycle) begin
      beat = matcher.beats.pop_front();
      cost_valid <= 1'b1;
      cost_value <= 16'(beat.value);
      cost_v <= 4'(beat.v);
      cost_h <= 5'(beat.h);
      cost_last <= beat.last;
      cost_patch_invalid <= beat.invalid;
      cost_grid <= 4'(beat.grid);
      cost_patch <= 5'(beat.patch);
      if (!beat.invalid) begin
        store_write <= 1'b1;
        store_write_address <= {write_half, 8'(beat.v * COLUMNS + beat.h)};
        store_write_data <= 16'(beat.store_value);
        if (beat.last) begin
          write_half = !write_half;
        end
      end
      if (beat.last) begin
        patch_address = beat.grid * PATCHES_PER_ROW + beat.patch;
        record.address = patch_address;
        record.data = beat.expected;
        expected.push_back(record);
        last_beat_cycle[patch_address] = cycle;
      end
    end
    if (cycle == abort_cycle) begin
      matcher.beats.delete();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "BENCH FAIL: watchdog at cycle %0d", cycle);
    end
    cycle <= cycle + 1;
  end

  // Count edges of the unit's gated clock
  always @(posedge u_dut.gated_clk) begin
    gated_edges++;
  end

  // Wait until every beat is sent and every record written
  task automatic wait_idle(string name);
    int idle_edges;
    while (matcher.beats.size() > 0 || expected.size() > 0 || u_dut.clock_enable) begin
      @(posedge clk);
    end
    idle_edges = gated_edges;
    repeat (20) @(posedge clk);
    idle_edges = gated_edges - idle_edges;
    if (idle_edges > 1) begin
      $display("ERROR %s: gated clock runs while idle (%0d edges)", name, idle_edges);
      errors++;
    end
    $display("  %-28s done at cycle %0d, %0d records checked, errors %0d", name, cycle, records_checked, errors);
  endtask

  // A grid-ordered sequence of patches from first_address
  task automatic run_sequence(string name, int first_address, int count, int invalid_percent, int kind);
    Patch p;
    int address;
    int chosen;
    matcher.restart(cycle);
    for (int i = 0; i < count; i++) begin
      address = (first_address + i) % RECORDS;
      chosen = (kind < 0) ? $urandom_range(0, KINDS - 1) : kind;
      p = new(address / PATCHES_PER_ROW, address % PATCHES_PER_ROW, $urandom_range(0, 99) < invalid_percent, chosen);
      matcher.schedule(p);
    end
  endtask

  task automatic set_timing(int columns, bit shuffled, bit stalled, int slot_max, int jitter);
    matcher.pe_columns = columns;
    matcher.shuffle = shuffled;
    matcher.stalls = stalled;
    matcher.invalid_slot_max = slot_max;
    matcher.token_jitter = jitter;
  endtask

  // Directed cost sets at 12 columns, back to back
  task automatic test_directed();
    $display("directed cost sets");
    for (int kind = 0; kind < KINDS; kind++) begin
      set_timing(12, kind % 2 == 1, 1'b0, 256, 0);
      run_sequence($sformatf("kind %0d", kind), kind * 8, 8, 0, kind);
      wait_idle($sformatf("kind %0d", kind));
    end
  endtask

  // Every PE column count, random order and stalls
  task automatic test_columns();
    $display("column counts 6 to 12");
    for (int columns = 6; columns <= 12; columns++) begin
      set_timing(columns, 1'b1, 1'b1, 256, 3);
      run_sequence($sformatf("%0d columns", columns), $urandom_range(0, 300), 24, 15, -1);
      wait_idle($sformatf("%0d columns", columns));
    end
  endtask

  // One whole frame with runs of window tokens
  task automatic test_frame();
    Patch p;
    int run_left;
    bit invalid;
    $display("full frame at 12 columns");
    set_timing(12, 1'b1, 1'b0, 0, 0);
    matcher.restart(cycle);
    run_left = 0;
    for (int address = 0; address < RECORDS; address++) begin
      if (run_left > 0) begin
        run_left--;
        invalid = 1'b1;
      end else if ($urandom_range(0, 19) == 0) begin
        run_left = $urandom_range(0, 30);
        invalid = 1'b1;
      end else begin
        invalid = 1'b0;
      end
      p = new(address / PATCHES_PER_ROW, address % PATCHES_PER_ROW, invalid, $urandom_range(0, KINDS - 1));
      matcher.schedule(p);
    end
    wait_idle("frame");
  endtask

  // Window tokens only, and tokens around a busy second pass
  task automatic test_tokens();
    $display("window tokens");
    set_timing(12, 1'b0, 1'b0, 0, 0);
    run_sequence("tokens only", 0, 30, 100, KIND_WIDE);
    wait_idle("tokens only");
    for (int jitter = 0; jitter <= 240; jitter += 40) begin
      set_timing(12, 1'b0, 1'b0, 0, jitter);
      run_sequence($sformatf("token jitter %0d", jitter), 200, 40, 50, -1);
      wait_idle($sformatf("token jitter %0d", jitter));
    end
    set_timing(12, 1'b1, 1'b0, 300, 300);
    run_sequence("sparse tokens", 100, 40, 40, -1);
    wait_idle("sparse tokens");
  endtask

  // Tokens around the cycle in which the second pass hands its record over
  task automatic test_handover();
    Patch p;
    int address;
    $display("tokens around the handover");
    set_timing(12, 1'b0, 1'b0, 0, 0);
    for (int delay = 215; delay <= 245; delay++) begin
      matcher.restart(cycle);
      address = 100;
      p = new(address / PATCHES_PER_ROW, address % PATCHES_PER_ROW, 1'b0, KIND_BOWL);
      matcher.schedule(p);
      for (int token = 0; token < 4; token++) begin
        address++;
        matcher.token_delay = (token == 0) ? delay - 1 : 0;
        p = new(address / PATCHES_PER_ROW, address % PATCHES_PER_ROW, 1'b1, KIND_WIDE);
        matcher.schedule(p);
      end
      matcher.token_delay = 0;
      address++;
      p = new(address / PATCHES_PER_ROW, address % PATCHES_PER_ROW, 1'b0, KIND_WIDE);
      matcher.schedule(p);
      wait_idle($sformatf("token at %0d", delay));
    end
  endtask

  // Abort at a chosen state of the unit, then a new frame from record 0
  task automatic abort_at(string name, int state);
    Patch p;
    longint first;
    bit hit;
    first = cycle + 2;
    // A flushed zero minimum would win every later patch
    run_sequence(name, 300, 6, (state == 2 || state == 0) ? 0 : 30, (state == 0) ? KIND_ZERO : KIND_BOWL);
    if (state == 2) begin
      // Queue window records behind the last patch
      for (int address = 306; address < 326; address++) begin
        p = new(address / PATCHES_PER_ROW, address % PATCHES_PER_ROW, 1'b1, KIND_WIDE);
        matcher.schedule(p);
      end
    end
    hit = 1'b0;
    while (!hit && (matcher.beats.size() > 0 || expected.size() > 0)) begin
      @(posedge clk);
      case (state)
        0: hit = (cycle == first + longint'(PASS_CYCLES + 120));
        1: hit = cost_store_read;
        2: hit = (u_dut.queued_records > 9'd3);
        3: hit = (u_dut.u_second_pass.phase == u_dut.u_second_pass.CONFIDENCE);
        default: hit = ($urandom_range(0, 999) == 0);
      endcase
    end
    if (!hit && state < 4) begin
      $display("ERROR %s: state %0d never reached", name, state);
      errors++;
    end
    abort_cycle = cycle + 1;
    while (cycle <= abort_cycle + 2) begin
      @(posedge clk);
    end
    abort_cycle = -1;
    matcher.clear_half();
    wait_idle(name);
    run_sequence("after abort", 0, 3, 30, KIND_BOWL);
    wait_idle($sformatf("after %s", name));
  endtask

  task automatic test_abort();
    $display("frame abort");
    set_timing(12, 1'b1, 1'b0, 256, 0);
    abort_at("abort between passes", 0);
    abort_at("abort while reading", 1);
    set_timing(12, 1'b0, 1'b0, 0, 0);
    abort_at("abort with records queued", 2);
    set_timing(12, 1'b1, 1'b0, 256, 0);
    abort_at("abort while dividing", 3);
    for (int trial = 0; trial < 4; trial++) begin
      abort_at($sformatf("abort at random %0d", trial), 4);
    end
  endtask

  // Core reset while a record is written, then while the store is read
  task automatic test_reset();
    $display("core reset");
    for (int trial = 0; trial < 2; trial++) begin
      set_timing(12, 1'b0, 1'b0, 0, 0);
      run_sequence("reset", 40, 4, 0, KIND_ZERO);
      // Reset with a partial minimum of the next patch held
      while (!(((trial == 0) ? record_write : cost_store_read) && u_dut.best_key != '1)) begin
        @(posedge clk);
      end
      #1;
      rst_n = 1'b0;
      matcher.beats.delete();
      matcher.clear_half();
      expected.delete();
      repeat (3) @(posedge clk);
      #1;
      if (record_write || frame_records_done || cost_store_read) begin
        $display("ERROR: outputs active in reset");
        errors++;
      end
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      run_sequence("after reset", 0, 4, 25, KIND_BOWL);
      wait_idle($sformatf("after reset %0d", trial));
    end
  endtask

  // Matched patches of equal parity around window tokens, back to back. The second
  // patch writes the other half while the first one's second pass reads.
  task automatic test_parity();
    Patch p;
    $display("window tokens between matched patches");
    set_timing(12, 1'b0, 1'b0, 0, 0);
    for (int tokens = 1; tokens <= 3; tokens += 2) begin
      matcher.restart(cycle);
      p = new(4, 22, 1'b0, KIND_BOWL);
      matcher.schedule(p);
      for (int patch = 23; patch < 23 + tokens; patch++) begin
        p = new(4 + patch / PATCHES_PER_ROW, patch % PATCHES_PER_ROW, 1'b1, KIND_WIDE);
        matcher.schedule(p);
      end
      p = new(4 + (23 + tokens) / PATCHES_PER_ROW, (23 + tokens) % PATCHES_PER_ROW, 1'b0, KIND_WIDE);
      matcher.schedule(p);
      p = new(4 + (24 + tokens) / PATCHES_PER_ROW, (24 + tokens) % PATCHES_PER_ROW, 1'b0, KIND_SLOPE);
      matcher.schedule(p);
      wait_idle($sformatf("%0d tokens between", tokens));
    end
  endtask

  // A matched patch that ends while the second pass of the one before still reads
  task automatic test_hazard();
    Patch p;
    $display("patch ending early, the assertion must fire");
    set_timing(12, 1'b0, 1'b0, 0, 0);
    matcher.keep_half_rule = 1'b0;
    matcher.restart(cycle);
    p = new(0, 0, 1'b0, KIND_WIDE);
    matcher.schedule(p);
    p = new(0, 1, 1'b0, KIND_WIDE);
    matcher.schedule_short(p);
    p = new(0, 2, 1'b0, KIND_WIDE);
    matcher.schedule(p);
    wait_idle("hazard");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    $display("minimum_search_tb: test %s", test);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if (test == "hazard") begin
      test_hazard();
    end else begin
      test_directed();
      test_columns();
      test_tokens();
      test_handover();
      test_parity();
      test_frame();
      test_abort();
      test_reset();
      $display("coverage: reasons %0d %0d %0d %0d %0d, saturated %0d, offsets below %0d above %0d, longest record latency %0d",
               reason_count[0], reason_count[1], reason_count[2], reason_count[3], reason_count[4],
               saturated_count, negative_offset_count, positive_offset_count, latency_max);
      for (int reason = 0; reason <= 4; reason++) begin
        if (reason != REASON_NOT_CONVEX && reason_count[reason] == 0) begin
          $display("ERROR: no record with reason %0d", reason);
          errors++;
        end
      end
      if (reason_count[REASON_NOT_CONVEX] != 0) begin
        $display("ERROR: %0d records with reason %0d", reason_count[REASON_NOT_CONVEX], REASON_NOT_CONVEX);
        errors++;
      end
      if (saturated_count == 0 || negative_offset_count == 0 || positive_offset_count == 0) begin
        $display("ERROR: confidence or offset bins not reached");
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors, %0d records checked", errors, records_checked);
    end
    $display("BENCH PASS: %0d records checked in %0d cycles", records_checked, cycle);
    $finish;
  end

endmodule
