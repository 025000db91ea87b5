// Band and left-buffer writer

module band_writer
  import calibrator_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  settings_t   frame_settings,

  // Left stream
  input  logic        left_word_valid,
  output logic        left_word_ready,
  input  logic [63:0] left_word_data,
  input  logic [9:0]  left_word_row,
  input  logic [7:0]  left_word_index,

  // Right stream
  input  logic        right_word_valid,
  output logic        right_word_ready,
  input  logic [63:0] right_word_data,
  input  logic [9:0]  right_word_row,
  input  logic [7:0]  right_word_index,
  input  logic [2:0]  right_buffer_level,

  // Residency and buffer release from the scheduler
  input  logic        pending_valid,
  input  logic [1:0]  pending_epoch,
  input  logic [10:0] pending_limit,
  input  logic [1:0]  match_epoch,
  input  logic        release_left,
  input  logic        release_buffer,

  // Progress to the scheduler
  output logic [1:0]  right_epoch,
  output logic [9:0]  right_rows,
  output logic [1:0]  left_held,

  // Array reads
  input  logic [7:0]  bank_reading,
  input  logic [8:0]  bank_read_address [8],
  output logic [7:0]  bank_read_grant,
  input  logic        left_read,
  input  logic        left_read_buffer,
  input  logic [8:0]  left_read_address,

  // Macro pins
  output logic [7:0]  bank_enable,
  output logic [7:0]  bank_write,
  output logic [8:0]  bank_address [8],
  output logic [63:0] bank_write_data,
  output logic [1:0]  buffer_enable,
  output logic [1:0]  buffer_write,
  output logic [8:0]  buffer_address [2],
  output logic [63:0] buffer_write_data
);

  // Right rows
  logic        right_discard;
  logic        right_frame_seen;
  logic        right_first;
  logic        right_resume;
  logic        right_drop;
  logic [1:0]  word_epoch;
  logic [1:0]  epoch_gap;
  logic        right_allowed;
  logic        write_request;
  logic        write_grant;
  logic [2:0]  write_bank;
  logic [1:0]  write_slot;
  logic [8:0]  write_address;
  logic [7:0]  bank_hit;

  assign right_first = right_word_row == 10'd0 && right_word_index == 8'd0;
  assign right_resume = right_first && right_frame_seen;
  assign right_drop = right_discard && !right_resume;
  assign word_epoch = right_first ? right_epoch + 2'd1 : right_epoch;
  assign epoch_gap = word_epoch - pending_epoch;

  // Keep every row that a waiting or running grid row still needs
  // The epoch gap tells whether the word is of the pending grid row's frame, the next frame or the one before.
  always_comb begin
    if (!pending_valid) begin
      right_allowed = 1'b1;
    end else begin
      case (epoch_gap)
        2'd0: right_allowed = 11'(right_word_row) < pending_limit;
        2'd1: right_allowed = 11'(right_word_row) + 11'd960 < pending_limit;
        2'd3: right_allowed = 1'b1;
        default: right_allowed = 1'b0;
      endcase
    end
  end

  assign write_request = right_word_valid && !right_drop && right_allowed;
  assign right_word_ready = right_drop || write_grant;

  assign write_bank = right_word_row[2:0];
  assign write_slot = 2'(right_word_row[9:3] % 7'd3);
  assign write_address = 9'(write_slot) * 9'd160 + 9'(right_word_index);

  bank_arbiter u_bank_arbiter (
    .write_request (write_request),
    .write_bank    (write_bank),
    .buffer_level  (right_buffer_level),
    .bank_reading  (bank_reading),
    .write_grant   (write_grant),
    .read_grant    (bank_read_grant)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_hit
    assign bank_hit[bank] = write_grant && write_bank == 3'(bank);
  end

  // Track the frame and the rows written
  // After an abort the words are dropped up to the first word of a frame that started later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_discard <= 1'b1;
      right_frame_seen <= 1'b0;
      right_epoch <= 2'd0;
      right_rows <= 10'd0;
    end else if (frame_abort) begin
      right_discard <= 1'b1;
      right_frame_seen <= frame_start;
      right_epoch <= match_epoch;
      right_rows <= 10'd0;
    end else begin
      if (frame_start) begin
        right_frame_seen <= 1'b1;
      end
      if (write_grant) begin
        right_epoch <= word_epoch;
        if (right_first) begin
          right_discard <= 1'b0;
          right_frame_seen <= frame_start;
          right_rows <= 10'd0;
        end
        if (right_word_index == 8'(WORDS_PER_LINE - 1)) begin
          right_rows <= right_word_row + 10'd1;
        end
      end
    end
  end

  // Left rows
  logic        left_discard;
  logic        left_frame_seen;
  logic        left_fresh;
  logic [4:0]  fill_grid;
  logic [10:0] fill_y0;
  logic [4:0]  track_patch;
  logic [8:0]  track_column;
  logic [1:0]  held;

  logic        left_first;
  logic        left_restart;
  logic        fill_done;
  logic        fill_y0_valid;
  logic        row_before;
  logic [10:0] row_offset;
  logic        row_inside;
  logic [8:0]  patch_column;
  logic [4:0]  patch;
  logic        patch_half;
  logic        patch_word;
  logic        buffer_busy;
  logic        row_end;
  logic        left_take;
  logic        left_write;
  logic        grid_row_complete;
  logic [8:0]  left_write_address;
  logic [1:0]  buffer_hit;

  assign left_first = left_word_row == 10'd0 && left_word_index == 8'd0;
  assign left_restart = left_first && !left_fresh && (!left_discard || left_frame_seen);
  assign fill_done = fill_grid[4];
  assign fill_y0_valid = fill_y0 >= 11'(Y0_MIN) && fill_y0 <= 11'(Y0_MAX);
  assign row_before = 11'(left_word_row) < fill_y0;
  assign row_offset = 11'(left_word_row) - fill_y0;
  assign row_inside = !row_before && row_offset < 11'(PATCH_HEIGHT);

  // Follow the patch columns along the line
  assign patch_column = (left_word_index == 8'd0) ? 9'(frame_settings.patch_x0) : track_column;
  assign patch = (left_word_index == 8'd0) ? 5'd0 : track_patch;
  assign patch_half = 9'(left_word_index) != patch_column;
  assign patch_word = patch < 5'(PATCHES_PER_ROW) && (9'(left_word_index) == patch_column || 9'(left_word_index) == patch_column + 9'd1);
  assign buffer_busy = held[fill_grid[0]];
  assign row_end = row_offset[2:0] == 3'(PATCH_HEIGHT - 1) && left_word_index == 8'(WORDS_PER_LINE - 1);

  // Hold or drop each left word. The word that completes a grid row waits for the buffer
  // too, because a row with no patch inside the image has no patch word to wait, and its
  // hold would come before the release of the grid row that still reads the buffer.
  always_comb begin
    left_take = 1'b0;
    if (left_restart) begin
      left_take = 1'b0;
    end else if (left_discard || fill_done) begin
      left_take = 1'b1;
    end else if (!fill_y0_valid) begin
      left_take = 1'b0;
    end else if (row_inside && (patch_word || row_end) && buffer_busy) begin
      left_take = 1'b0;
    end else begin
      left_take = 1'b1;
    end
  end

  assign left_word_ready = left_take;
  assign left_write = left_word_valid && left_take && !left_discard && !fill_done && row_inside && patch_word;
  assign grid_row_complete = left_word_valid && left_take && !left_discard && !fill_done && row_inside && row_end;
  assign left_write_address = {patch, row_offset[2:0], patch_half};

  // Follow the grid rows of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_discard <= 1'b1;
      left_frame_seen <= 1'b0;
      left_fresh <= 1'b0;
      fill_grid <= 5'd16;
      fill_y0 <= 11'd0;
      track_patch <= 5'd0;
      track_column <= 9'd0;
      held <= 2'b00;
    end else if (frame_abort) begin
      left_discard <= 1'b1;
      left_frame_seen <= frame_start;
      left_fresh <= 1'b0;
      fill_grid <= 5'd16;
      held <= 2'b00;
    end else begin
      if (frame_start) begin
        left_frame_seen <= 1'b1;
      end

      // Start a frame on its first word, which is then taken in the next cycle
      if (left_word_valid && left_restart) begin
        left_discard <= 1'b0;
        left_frame_seen <= frame_start;
        left_fresh <= 1'b1;
        fill_grid <= 5'd0;
        fill_y0 <= 11'(frame_settings.grid_y0);
      end else if (!left_discard && !fill_done && !fill_y0_valid) begin
        fill_grid <= fill_grid + 5'd1;
        fill_y0 <= fill_y0 + 11'(frame_settings.grid_y_step);
      end else if (grid_row_complete) begin
        fill_grid <= fill_grid + 5'd1;
        fill_y0 <= fill_y0 + 11'(frame_settings.grid_y_step);
      end

      if (left_word_valid && left_take) begin
        left_fresh <= 1'b0;
        if (patch_word && patch_half) begin
          track_patch <= patch + 5'd1;
          track_column <= patch_column + 9'(frame_settings.patch_x_step);
        end else begin
          track_patch <= patch;
          track_column <= patch_column;
        end
      end

      // A buffer stays held from its last row until its grid row is done
      if (release_left) begin
        held[release_buffer] <= 1'b0;
      end
      if (grid_row_complete) begin
        held[fill_grid[0]] <= 1'b1;
      end
    end
  end

  assign left_held = held;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_hit
    assign buffer_hit[buffer] = left_write && fill_grid[0] == 1'(buffer);
  end

  // Register the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      buffer_enable <= '0;
      buffer_write <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= bank_hit[bank] || bank_read_grant[bank];
        bank_write[bank] <= bank_hit[bank];
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_enable[buffer] <= buffer_hit[buffer] || (left_read && left_read_buffer == 1'(buffer));
        buffer_write[buffer] <= buffer_hit[buffer];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_address[bank] <= bank_hit[bank] ? write_address : bank_read_address[bank];
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_address[buffer] <= buffer_hit[buffer] ? left_write_address : left_read_address;
    end
    bank_write_data <= right_word_data;
    buffer_write_data <= left_word_data;
  end

endmodule
