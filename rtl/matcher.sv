// Matcher

module matcher
  import calibrator_pkg::*;
#(
  parameter int PE_COLUMNS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Frame control
  input  logic        frame_start,
  input  logic        frame_abort,
  input  settings_t   frame_settings,
  input  logic        frame_records_done,

  // Left words
  input  logic        left_word_valid,
  output logic        left_word_ready,
  input  logic [63:0] left_word_data,
  input  logic [9:0]  left_word_row,
  input  logic [7:0]  left_word_index,

  // Right words
  input  logic        right_word_valid,
  output logic        right_word_ready,
  input  logic [63:0] right_word_data,
  input  logic [9:0]  right_word_row,
  input  logic [7:0]  right_word_index,
  input  logic [2:0]  right_buffer_level,

  // Settings of the frame being matched
  output settings_t   match_settings,

  // Cost stream
  output logic        cost_valid,
  output logic [15:0] cost_value,
  output logic [3:0]  cost_v,
  output logic [4:0]  cost_h,
  output logic        cost_last,
  output logic        cost_patch_invalid,
  output logic [3:0]  cost_grid,
  output logic [4:0]  cost_patch,

  // Cost store write port
  output logic        cost_store_write,
  output logic [8:0]  cost_store_write_address,
  output logic [15:0] cost_store_write_data
);

  // Residency and writer progress
  logic        pending_valid;
  logic [1:0]  pending_epoch;
  logic [10:0] pending_limit;
  logic [1:0]  match_epoch;
  logic        release_left;
  logic        release_buffer;
  logic [1:0]  right_epoch;
  logic [9:0]  right_rows;
  logic [1:0]  left_held;

  // Reads and their tags
  logic [7:0]  bank_reading;
  logic [8:0]  bank_read_address [8];
  logic [7:0]  bank_read_grant;
  logic [7:0]  bank_issue_second;
  logic [2:0]  bank_issue_index [8];
  logic        left_read;
  logic        left_read_buffer;
  logic [8:0]  left_read_address;
  logic        left_issue_half;
  logic [2:0]  issue_phase;
  logic [2:0]  issue_shift;
  logic        issue_window;
  logic        issue_last;

  // Macro pins
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [8:0]  bank_address [8];
  logic [63:0] bank_write_data;
  logic [63:0] bank_data [8];
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [8:0]  buffer_address [2];
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_data [2];

  // Words for the array
  logic [63:0] row_word [9];
  logic [8:0]  row_valid;
  logic [2:0]  row_index [9];
  logic [2:0]  word_shift;
  logic        word_window;
  logic [63:0] left_word;
  logic        left_valid;
  logic        left_half;
  logic        fill_landed;

  // Array control and drain
  logic        array_compute;
  logic        array_first;
  logic        array_last_pixel;
  logic        array_copy;
  logic        array_current;
  logic        array_swap;
  logic        draining;
  logic [14:0] holding_head;

  logic        grid_start;
  logic [3:0]  grid_index;
  logic [4:0]  grid_first_patch;
  logic [4:0]  grid_last_patch;
  logic        grid_any_valid;
  logic        grid_done;

  band_writer u_band_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .frame_abort        (frame_abort),
    .frame_settings     (frame_settings),
    .left_word_valid    (left_word_valid),
    .left_word_ready    (left_word_ready),
    .left_word_data     (left_word_data),
    .left_word_row      (left_word_row),
    .left_word_index    (left_word_index),
    .right_word_valid   (right_word_valid),
    .right_word_ready   (right_word_ready),
    .right_word_data    (right_word_data),
    .right_word_row     (right_word_row),
    .right_word_index   (right_word_index),
    .right_buffer_level (right_buffer_level),
    .pending_valid      (pending_valid),
    .pending_epoch      (pending_epoch),
    .pending_limit      (pending_limit),
    .match_epoch        (match_epoch),
    .release_left       (release_left),
    .release_buffer     (release_buffer),
    .right_epoch        (right_epoch),
    .right_rows         (right_rows),
    .left_held          (left_held),
    .bank_reading       (bank_reading),
    .bank_read_address  (bank_read_address),
    .bank_read_grant    (bank_read_grant),
    .left_read          (left_read),
    .left_read_buffer   (left_read_buffer),
    .left_read_address  (left_read_address),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .buffer_enable      (buffer_enable),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_write_data  (buffer_write_data)
  );

  band_scheduler #(
    .PE_COLUMNS (PE_COLUMNS)
  ) u_band_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .frame_abort        (frame_abort),
    .frame_settings     (frame_settings),
    .frame_records_done (frame_records_done),
    .match_settings     (match_settings),
    .right_epoch        (right_epoch),
    .right_rows         (right_rows),
    .left_held          (left_held),
    .pending_valid      (pending_valid),
    .pending_epoch      (pending_epoch),
    .pending_limit      (pending_limit),
    .match_epoch        (match_epoch),
    .release_left       (release_left),
    .release_buffer     (release_buffer),
    .bank_reading       (bank_reading),
    .bank_read_address  (bank_read_address),
    .bank_read_grant    (bank_read_grant),
    .bank_issue_second  (bank_issue_second),
    .bank_issue_index   (bank_issue_index),
    .left_read          (left_read),
    .left_read_buffer   (left_read_buffer),
    .left_read_address  (left_read_address),
    .left_issue_half    (left_issue_half),
    .issue_phase        (issue_phase),
    .issue_shift        (issue_shift),
    .issue_window       (issue_window),
    .issue_last         (issue_last),
    .fill_landed        (fill_landed),
    .landed_window      (word_window),
    .array_compute      (array_compute),
    .array_first        (array_first),
    .array_last_pixel   (array_last_pixel),
    .array_copy         (array_copy),
    .array_current      (array_current),
    .array_swap         (array_swap),
    .grid_start         (grid_start),
    .grid_index         (grid_index),
    .grid_first_patch   (grid_first_patch),
    .grid_last_patch    (grid_last_patch),
    .grid_any_valid     (grid_any_valid),
    .grid_done          (grid_done)
  );

  // Band banks
  sram_1p_512x64 u_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  sram_1p_512x64 u_bank2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_data[2])
  );

  sram_1p_512x64 u_bank3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_data[3])
  );

  sram_1p_512x64 u_bank4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .read_data  (bank_data[4])
  );

  sram_1p_512x64 u_bank5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data),
    .read_data  (bank_data[5])
  );

  sram_1p_512x64 u_bank6 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data),
    .read_data  (bank_data[6])
  );

  sram_1p_512x64 u_bank7 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data),
    .read_data  (bank_data[7])
  );

  // Left buffers
  sram_1p_512x64 u_left_buffer0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (buffer_write_data),
    .read_data  (buffer_data[0])
  );

  sram_1p_512x64 u_left_buffer1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (buffer_write_data),
    .read_data  (buffer_data[1])
  );

  band_read u_band_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (frame_abort),
    .bank_issue        (bank_read_grant),
    .bank_issue_second (bank_issue_second),
    .bank_issue_index  (bank_issue_index),
    .left_issue        (left_read),
    .left_issue_half   (left_issue_half),
    .left_issue_buffer (left_read_buffer),
    .issue_phase       (issue_phase),
    .issue_shift       (issue_shift),
    .issue_window      (issue_window),
    .issue_last        (issue_last),
    .bank_data         (bank_data),
    .left_data         (buffer_data),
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

  sad_array #(
    .PE_COLUMNS (PE_COLUMNS)
  ) u_sad_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .row_word     (row_word),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .word_shift   (word_shift),
    .word_window  (word_window),
    .left_word    (left_word),
    .left_valid   (left_valid),
    .left_half    (left_half),
    .compute      (array_compute),
    .first        (array_first),
    .last_pixel   (array_last_pixel),
    .copy         (array_copy),
    .current      (array_current),
    .swap         (array_swap),
    .draining     (draining),
    .holding_head (holding_head)
  );

  cost_writer #(
    .PE_COLUMNS (PE_COLUMNS)
  ) u_cost_writer (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .flush                    (frame_abort),
    .grid_start               (grid_start),
    .grid_index               (grid_index),
    .grid_first_patch         (grid_first_patch),
    .grid_last_patch          (grid_last_patch),
    .grid_any_valid           (grid_any_valid),
    .grid_done                (grid_done),
    .copy                     (array_copy),
    .holding_head             (holding_head),
    .draining                 (draining),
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

  // Every bank read reaches its window exactly four edges after its address. The shift row
  // is worked out inside the property, because logic outside an assertion may not reach
  // into band_read by name.
  for (genvar bank = 0; bank < 8; bank++) begin : g_read_bound
    assert property (@(posedge clk) disable iff (!rst_n)
      (bank_enable[bank] && !bank_write[bank]) == u_band_read.pin_valid[bank]);

    for (genvar row = 0; row < 9; row++) begin : g_row
      assert property (@(posedge clk) disable iff (!rst_n)
        $past(u_band_read.pin_valid[bank]
              && (u_band_read.pin_second[bank] ? 4'd8 : 4'(3'(bank) - u_band_read.pin_phase)) == 4'(row),
              BANK_PIPELINE_CYCLES - 1)
        |-> row_valid[row] && row_index[row] == $past(u_band_read.pin_index[bank], BANK_PIPELINE_CYCLES - 1));
    end
  end

  // A left buffer is never read and written in one cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(left_read && u_band_writer.buffer_hit[left_read_buffer]));

  // Holding registers are copied only when the cost writer waits for them
  assert property (@(posedge clk) disable iff (!rst_n)
    array_copy && !frame_abort |-> u_cost_writer.active && !draining && !u_cost_writer.patch_invalid);

endmodule
