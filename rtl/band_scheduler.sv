// Band scheduler

module band_scheduler
  import calibrator_pkg::*;
#(
  parameter int PE_COLUMNS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Frames
  input  logic        frame_start,
  input  logic        frame_abort,
  input  settings_t   frame_settings,
  input  logic        frame_records_done,
  output settings_t   match_settings,

  // Writer progress and band residency
  input  logic [1:0]  right_epoch,
  input  logic [9:0]  right_rows,
  input  logic [1:0]  left_held,
  output logic        pending_valid,
  output logic [1:0]  pending_epoch,
  output logic [10:0] pending_limit,
  output logic [1:0]  match_epoch,
  output logic        release_left,
  output logic        release_buffer,

  // Window-fill reads
  output logic [7:0]  bank_reading,
  output logic [8:0]  bank_read_address [8],
  input  logic [7:0]  bank_read_grant,
  output logic [7:0]  bank_issue_second,
  output logic [2:0]  bank_issue_index [8],
  output logic        left_read,
  output logic        left_read_buffer,
  output logic [8:0]  left_read_address,
  output logic        left_issue_half,
  output logic [2:0]  issue_phase,
  output logic [2:0]  issue_shift,
  output logic        issue_window,
  output logic        issue_last,
  input  logic        fill_landed,
  input  logic        landed_window,

  // Array control
  output logic        array_compute,
  output logic        array_first,
  output logic        array_last_pixel,
  output logic        array_copy,
  output logic        array_current,
  output logic        array_swap,

  // Cost writer
  output logic        grid_start,
  output logic [3:0]  grid_index,
  output logic [4:0]  grid_first_patch,
  output logic [4:0]  grid_last_patch,
  output logic        grid_any_valid,
  input  logic        grid_done
);

  localparam int PASSES = (HORIZONTAL_SHIFTS + PE_COLUMNS - 1) / PE_COLUMNS;
  localparam int WORDS = (21 + PE_COLUMNS) / 8 + 1;
  localparam int FILL_LEAD = PATCH_WIDTH - BANK_PIPELINE_CYCLES - 2;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    WAIT,
    RUN
  } grid_state_t;

  grid_state_t grid_state;
  logic        frame_waiting;
  logic        records_outstanding;
  logic [3:0]  grid;
  logic [10:0] grid_y0;
  logic [10:0] grid_hbase;

  logic        frame_begin;
  logic        grid_advance;
  logic        last_grid_done;
  logic        scan_entry;
  settings_t   next_settings;
  logic [10:0] next_y0;
  logic [10:0] next_hbase;
  logic        y0_valid;
  logic [1:0]  epoch_gap;
  logic        right_ready;
  logic        rows_ready;
  logic        run_entry;
  logic [10:0] pending_y0;

  logic [4:0]  scan_patch;
  logic [11:0] scan_column;
  logic [10:0] band_remainder;
  logic [4:0]  first_patch;
  logic [4:0]  last_patch;
  logic        any_valid;
  logic [11:0] first_column;

  logic signed [13:0] patch_left;
  logic        patch_valid;
  logic [10:0] remainder_step;
  logic [2:0]  band_phase;
  logic [1:0]  band_slot;

  // Start a frame once the previous one has written its records
  assign frame_begin = grid_state == IDLE && frame_waiting && !records_outstanding;
  assign grid_advance = grid_state == RUN && grid_done && grid != 4'(GRID_ROWS - 1);
  assign last_grid_done = grid_state == RUN && grid_done && grid == 4'(GRID_ROWS - 1);
  assign scan_entry = frame_begin || grid_advance;
  assign next_settings = frame_begin ? frame_settings : match_settings;
  assign next_y0 = frame_begin ? 11'(frame_settings.grid_y0) : grid_y0 + 11'(match_settings.grid_y_step);
  assign next_hbase = frame_begin ? frame_settings.hbase[0] : match_settings.hbase[grid + 4'd1];
  assign y0_valid = grid_y0 >= 11'(Y0_MIN) && grid_y0 <= 11'(Y0_MAX);

  // A grid row waits for its left rows and right rows up to y0 + 11
  assign epoch_gap = right_epoch - match_epoch;
  assign right_ready = epoch_gap == 2'd1 || (epoch_gap == 2'd0 && 11'(right_rows) >= grid_y0 + 11'(PATCH_HEIGHT + 4));
  assign rows_ready = !y0_valid || (left_held[grid[0]] && right_ready);
  assign run_entry = grid_state == WAIT && rows_ready;

  // Sequence the frames and grid rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_state <= IDLE;
      frame_waiting <= 1'b0;
      records_outstanding <= 1'b0;
      match_epoch <= 2'd0;
      grid <= 4'd0;
      grid_y0 <= 11'd0;
      grid_hbase <= 11'd0;
      grid_start <= 1'b0;
      release_left <= 1'b0;
      release_buffer <= 1'b0;
    end else if (frame_abort) begin
      grid_state <= IDLE;
      frame_waiting <= frame_start;
      records_outstanding <= 1'b0;
      grid_start <= 1'b0;
      release_left <= 1'b0;
    end else begin
      grid_start <= run_entry;
      release_left <= 1'b0;

      if (frame_start) begin
        frame_waiting <= 1'b1;
      end else if (frame_begin) begin
        frame_waiting <= 1'b0;
      end

      // Clear on the last record even when it comes with grid row 15's end
      if (frame_records_done) begin
        records_outstanding <= 1'b0;
      end else if (last_grid_done) begin
        records_outstanding <= 1'b1;
      end

      if (frame_begin) begin
        match_epoch <= match_epoch + 2'd1;
        grid <= 4'd0;
      end else if (grid_advance) begin
        grid <= grid + 4'd1;
      end

      if (scan_entry) begin
        grid_y0 <= next_y0;
        grid_hbase <= next_hbase;
      end

      case (grid_state)
        IDLE: begin
          if (frame_begin) begin
            grid_state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_patch == 5'(PATCHES_PER_ROW - 1)) begin
            grid_state <= WAIT;
          end
        end
        WAIT: begin
          if (rows_ready) begin
            grid_state <= RUN;
          end
        end
        default: begin
          if (grid_done) begin
            release_left <= y0_valid;
            release_buffer <= grid[0];
            if (grid == 4'(GRID_ROWS - 1)) begin
              grid_state <= IDLE;
            end else begin
              grid_state <= SCAN;
            end
          end
        end
      endcase
    end
  end

  // Copy the settings for the whole frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_settings <= '0;
    end else if (frame_begin && !frame_abort) begin
      match_settings <= frame_settings;
    end
  end

  // Find the oldest waiting or running grid row
  always_comb begin
    pending_valid = 1'b1;
    pending_epoch = match_epoch;
    pending_y0 = grid_y0;
    if (grid_state == IDLE) begin
      pending_valid = frame_waiting;
      pending_epoch = match_epoch + 2'd1;
      pending_y0 = 11'(frame_settings.grid_y0);
    end
  end

  assign pending_limit = ((pending_y0 > 11'(Y0_MAX)) ? 11'(Y0_MAX) : pending_y0) + 11'(BAND_LIMIT);

  // Check one patch a cycle and reduce y0 - 4 modulo 24
  assign patch_left = signed'(14'(scan_column)) + 14'(signed'(grid_hbase));
  assign patch_valid = y0_valid && patch_left >= 0 && patch_left <= 14'(IMAGE_WIDTH - 1 - WINDOW_REACH) && scan_column <= 12'(IMAGE_WIDTH - PATCH_WIDTH);
  assign remainder_step = 11'(BAND_ROWS * 32) >> scan_patch;
  assign band_phase = band_remainder[2:0];
  assign band_slot = band_remainder[4:3];

  // Scan the patches of the next grid row
  always_ff @(posedge clk) begin
    if (scan_entry) begin
      scan_patch <= 5'd0;
      scan_column <= {1'b0, next_settings.patch_x0, 3'b000};
      band_remainder <= next_y0 - 11'(Y0_MIN);
      any_valid <= 1'b0;
    end else if (grid_state == SCAN) begin
      scan_patch <= scan_patch + 5'd1;
      scan_column <= scan_column + {6'd0, match_settings.patch_x_step, 3'b000};
      if (scan_patch < 5'd6 && band_remainder >= remainder_step) begin
        band_remainder <= band_remainder - remainder_step;
      end
      if (patch_valid) begin
        if (!any_valid) begin
          first_patch <= scan_patch;
          first_column <= patch_left[11:0];
        end
        last_patch <= scan_patch;
        any_valid <= 1'b1;
      end
    end
  end

  assign grid_index = grid;
  assign grid_first_patch = first_patch;
  assign grid_last_patch = last_patch;
  assign grid_any_valid = any_valid;

  // Array state
  logic       computing;
  logic [3:0] pixel;
  logic [2:0] array_row;
  logic       current;
  logic [1:0] full;
  logic [1:0] fills_pending;
  logic       first;
  logic       copy;

  logic       end_of_row;
  logic       next_full;
  logic       swap;

  // Fill walk and fill context
  logic [4:0]  walk_patch;
  logic [1:0]  walk_pass;
  logic [2:0]  walk_row;
  logic [11:0] patch_column;
  logic [11:0] pass_column;
  logic        walk_more;
  logic        next_window;

  logic [2:0]  fill_phase;
  logic [2:0]  fill_shift;
  logic        fill_window;
  logic [7:0]  fill_left_address;
  logic [8:0]  fill_second_address;

  // Bank and left-buffer sequencers
  logic [7:0]  bank_busy;
  logic [7:0]  bank_second;
  logic [2:0]  bank_word [8];
  logic [8:0]  bank_address [8];
  logic        left_busy;
  logic        left_half;

  logic        issue_busy;
  logic        window_free;
  logic        start_fill;
  logic [3:0]  row_sum;
  logic [2:0]  start_phase;
  logic [1:0]  start_slot;
  logic [1:0]  start_slot_next;
  logic [8:0]  slot_base [3];
  logic [8:0]  second_base;
  logic [7:0]  bank_last;
  logic [7:0]  bank_finishing;

  // Swap the windows, or stall while the next one is not full
  assign end_of_row = computing && pixel == 4'(PATCH_WIDTH - 1);
  assign next_full = full[!current] || (fill_landed && landed_window == !current);
  assign swap = (!computing || end_of_row) && next_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
      pixel <= 4'd0;
      array_row <= 3'd0;
      current <= 1'b0;
      full <= 2'b00;
      fills_pending <= 2'd0;
      first <= 1'b0;
      copy <= 1'b0;
    end else if (frame_abort) begin
      computing <= 1'b0;
      full <= 2'b00;
      fills_pending <= 2'd0;
      first <= 1'b0;
      copy <= 1'b0;
    end else begin
      first <= swap && array_row == 3'(PATCH_HEIGHT - 1);
      copy <= end_of_row && array_row == 3'(PATCH_HEIGHT - 1);

      if (run_entry) begin
        current <= 1'b1;
        array_row <= 3'(PATCH_HEIGHT - 1);
      end else if (swap) begin
        computing <= 1'b1;
        pixel <= 4'd0;
        current <= !current;
        array_row <= array_row + 3'd1;
      end else if (end_of_row) begin
        computing <= 1'b0;
      end else if (computing) begin
        pixel <= pixel + 4'd1;
      end

      for (int side = 0; side < 2; side++) begin
        if (swap && !current == 1'(side)) begin
          full[side] <= 1'b0;
        end else if (fill_landed && landed_window == 1'(side)) begin
          full[side] <= 1'b1;
        end
      end

      fills_pending <= fills_pending + 2'(start_fill) - 2'(swap);
    end
  end

  assign array_compute = computing;
  assign array_first = first;
  assign array_last_pixel = pixel == 4'(PATCH_WIDTH - 1);
  assign array_copy = copy;
  assign array_current = current;
  assign array_swap = swap;

  // Start a fill
  // A fill may start at pixel 10 of the last patch row that uses its window, because its first word lands after pixel 15.
  assign issue_busy = |bank_busy || left_busy;
  assign window_free = fills_pending == 2'd0 || (fills_pending == 2'd1 && (!computing || pixel >= 4'(FILL_LEAD)));
  assign start_fill = grid_state == RUN && walk_more && !issue_busy && window_free;

  // Find the bank and slot of the fill's first row, y0 - 4 + y
  assign row_sum = {1'b0, band_phase} + {1'b0, walk_row};
  assign start_phase = row_sum[2:0];
  assign start_slot = (band_slot + 2'(row_sum[3]) == 2'd3) ? 2'd0 : band_slot + 2'(row_sum[3]);
  assign start_slot_next = (start_slot == 2'd2) ? 2'd0 : start_slot + 2'd1;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot_base
    assign slot_base[slot] = 9'(slot * WORDS_PER_LINE) + 9'(pass_column[11:3]);
  end

  always_comb begin
    case (start_slot_next)
      2'd0: second_base = slot_base[0];
      2'd1: second_base = slot_base[1];
      default: second_base = slot_base[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_more <= 1'b0;
      next_window <= 1'b0;
    end else if (frame_abort) begin
      walk_more <= 1'b0;
    end else if (run_entry) begin
      walk_more <= any_valid;
      next_window <= 1'b0;
    end else if (start_fill) begin
      next_window <= !next_window;
      if (walk_row == 3'(PATCH_HEIGHT - 1) && walk_pass == 2'(PASSES - 1) && walk_patch == last_patch) begin
        walk_more <= 1'b0;
      end
    end
  end

  // Walk patch rows, passes and patches
  always_ff @(posedge clk) begin
    if (run_entry) begin
      walk_patch <= first_patch;
      walk_pass <= 2'd0;
      walk_row <= 3'd0;
      patch_column <= first_column;
      pass_column <= first_column;
    end else if (start_fill) begin
      if (walk_row != 3'(PATCH_HEIGHT - 1)) begin
        walk_row <= walk_row + 3'd1;
      end else begin
        walk_row <= 3'd0;
        if (walk_pass != 2'(PASSES - 1)) begin
          walk_pass <= walk_pass + 2'd1;
          pass_column <= pass_column + 12'(PE_COLUMNS);
        end else begin
          walk_pass <= 2'd0;
          walk_patch <= walk_patch + 5'd1;
          patch_column <= patch_column + {6'd0, match_settings.patch_x_step, 3'b000};
          pass_column <= patch_column + {6'd0, match_settings.patch_x_step, 3'b000};
        end
      end
    end
  end

  // Latch the fill context
  always_ff @(posedge clk) begin
    if (start_fill) begin
      fill_phase <= start_phase;
      fill_shift <= pass_column[2:0];
      fill_window <= next_window;
      fill_left_address <= {walk_patch, walk_row};
      fill_second_address <= second_base;
    end
  end

  // Sequence the reads of each bank
  // The bank of the fill's first row also holds the row eight below it and reads both, the first row first.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0] shift_row;
    logic       shared;
    logic [1:0] first_slot;
    logic [8:0] first_base;

    assign first_slot = (3'(bank) < start_phase) ? start_slot_next : start_slot;

    always_comb begin
      case (first_slot)
        2'd0: first_base = slot_base[0];
        2'd1: first_base = slot_base[1];
        default: first_base = slot_base[2];
      endcase
    end

    assign shift_row = 3'(bank) - fill_phase;
    assign shared = shift_row == 3'd0;
    assign bank_last[bank] = bank_word[bank] == 3'(WORDS - 1) && (!shared || bank_second[bank]);
    assign bank_finishing[bank] = !bank_busy[bank] || (bank_read_grant[bank] && bank_last[bank]);
    assign bank_issue_index[bank] = bank_word[bank];
    assign bank_read_address[bank] = bank_address[bank];
    assign bank_reading[bank] = bank_busy[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_busy[bank] <= 1'b0;
      end else if (frame_abort) begin
        bank_busy[bank] <= 1'b0;
      end else if (start_fill) begin
        bank_busy[bank] <= 1'b1;
      end else if (bank_read_grant[bank] && bank_last[bank]) begin
        bank_busy[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start_fill) begin
        bank_second[bank] <= 1'b0;
        bank_word[bank] <= 3'd0;
        bank_address[bank] <= first_base;
      end else if (bank_read_grant[bank]) begin
        if (bank_word[bank] == 3'(WORDS - 1)) begin
          bank_second[bank] <= 1'b1;
          bank_word[bank] <= 3'd0;
          bank_address[bank] <= fill_second_address;
        end else begin
          bank_word[bank] <= bank_word[bank] + 3'd1;
          bank_address[bank] <= bank_address[bank] + 9'd1;
        end
      end
    end
  end

  // Read the two left words of the patch row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_busy <= 1'b0;
      left_half <= 1'b0;
    end else if (frame_abort) begin
      left_busy <= 1'b0;
    end else if (start_fill) begin
      left_busy <= 1'b1;
      left_half <= 1'b0;
    end else if (left_busy) begin
      left_half <= 1'b1;
      left_busy <= !left_half;
    end
  end

  assign left_read = left_busy;
  assign left_read_buffer = grid[0];
  assign left_read_address = {fill_left_address, left_half};
  assign left_issue_half = left_half;
  assign bank_issue_second = bank_second;
  assign issue_phase = fill_phase;
  assign issue_shift = fill_shift;
  assign issue_window = fill_window;
  assign issue_last = issue_busy && (&bank_finishing) && (!left_busy || left_half);

  // The last record of a frame never comes before grid row 15 ends, so its pulse always
  // meets or follows the flag that it clears
  last_record_after_grid: assert property (@(posedge clk) disable iff (!rst_n) (grid_state == RUN && grid == 4'(GRID_ROWS - 1) && !grid_done) |-> !frame_records_done);

endmodule
