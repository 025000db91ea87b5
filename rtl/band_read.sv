// Band read data and rotation

module band_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Reads issued this cycle
  input  logic [7:0]  bank_issue,
  input  logic [7:0]  bank_issue_second,
  input  logic [2:0]  bank_issue_index [8],
  input  logic        left_issue,
  input  logic        left_issue_half,
  input  logic        left_issue_buffer,
  input  logic [2:0]  issue_phase,
  input  logic [2:0]  issue_shift,
  input  logic        issue_window,
  input  logic        issue_last,

  // Macro outputs
  input  logic [63:0] bank_data [8],
  input  logic [63:0] left_data [2],

  // Words for the shift rows
  output logic [63:0] row_word [9],
  output logic [8:0]  row_valid,
  output logic [2:0]  row_index [9],
  output logic [2:0]  word_shift,
  output logic        word_window,
  output logic [63:0] left_word,
  output logic        left_valid,
  output logic        left_half,
  output logic        fill_landed
);

  // Tags at the bank pins (edge 0)
  logic [7:0]  pin_valid;
  logic [7:0]  pin_second;
  logic [2:0]  pin_index [8];
  logic        pin_left;
  logic        pin_half;
  logic        pin_buffer;
  logic [2:0]  pin_phase;
  logic [2:0]  pin_shift;
  logic        pin_window;
  logic        pin_last;

  // Tags while the macros read (edge 1)
  logic [7:0]  macro_valid;
  logic [7:0]  macro_second;
  logic [2:0]  macro_index [8];
  logic        macro_left;
  logic        macro_half;
  logic        macro_buffer;
  logic [2:0]  macro_phase;
  logic [2:0]  macro_shift;
  logic        macro_window;
  logic        macro_last;

  // Read data and their tags (edge 2)
  logic [63:0] bank_word [8];
  logic [63:0] buffer_word [2];
  logic [7:0]  data_valid;
  logic [7:0]  data_second;
  logic [2:0]  data_index [8];
  logic        data_left;
  logic        data_half;
  logic        data_buffer;
  logic [2:0]  data_phase;
  logic [2:0]  data_shift;
  logic        data_window;
  logic        data_last;

  // Rotation and shift-row select
  logic [63:0] rotated [8];
  logic [63:0] word_by_one [8];
  logic [63:0] word_by_two [8];
  logic [63:0] word_by_four [8];
  logic [7:0]  valid_by_one;
  logic [7:0]  valid_by_two;
  logic [7:0]  valid_by_four;
  logic        second_at_phase;
  logic [2:0]  index_by_one [8];
  logic [2:0]  index_by_two [8];
  logic [2:0]  index_by_four [8];
  logic [63:0] row_word_next [9];
  logic [8:0]  row_valid_next;
  logic [2:0]  row_index_next [9];

  // Carry the valid bits
  // A flush drops only the fill-complete marks, so that reads in flight land but mark no window full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
      pin_left <= 1'b0;
      pin_last <= 1'b0;
      macro_valid <= '0;
      macro_left <= 1'b0;
      macro_last <= 1'b0;
      data_valid <= '0;
      data_left <= 1'b0;
      data_last <= 1'b0;
      row_valid <= '0;
      left_valid <= 1'b0;
      fill_landed <= 1'b0;
    end else begin
      pin_valid <= bank_issue;
      pin_left <= left_issue;
      pin_last <= issue_last && !flush;
      macro_valid <= pin_valid;
      macro_left <= pin_left;
      macro_last <= pin_last && !flush;
      data_valid <= macro_valid;
      data_left <= macro_left;
      data_last <= macro_last && !flush;
      row_valid <= row_valid_next;
      left_valid <= data_left;
      fill_landed <= data_last && !flush;
    end
  end

  logic pin_any;
  logic macro_any;
  logic data_any;

  assign pin_any = |pin_valid || pin_left;
  assign macro_any = |macro_valid || macro_left;
  assign data_any = |data_valid || data_left;

  // Issue tags load on every edge
  // Their enable would be the bank grant of the same cycle, which the gating check can't wait for.
  always_ff @(posedge clk) begin
    pin_second <= bank_issue_second;
    pin_index <= bank_issue_index;
    pin_half <= left_issue_half;
    pin_buffer <= left_issue_buffer;
    pin_phase <= issue_phase;
    pin_shift <= issue_shift;
    pin_window <= issue_window;
  end

  // Later tags load only behind a read
  always_ff @(posedge clk) begin
    if (pin_any) begin
      macro_second <= pin_second;
      macro_index <= pin_index;
      macro_half <= pin_half;
      macro_buffer <= pin_buffer;
      macro_phase <= pin_phase;
      macro_shift <= pin_shift;
      macro_window <= pin_window;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_any) begin
      data_second <= macro_second;
      data_index <= macro_index;
      data_half <= macro_half;
      data_buffer <= macro_buffer;
      data_phase <= macro_phase;
      data_shift <= macro_shift;
      data_window <= macro_window;
    end
  end

  // Register each macro output at its pins, at the edge where its read lands
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_word
    always_ff @(posedge clk) begin
      if (macro_valid[bank]) begin
        bank_word[bank] <= bank_data[bank];
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_word
    always_ff @(posedge clk) begin
      if (macro_left && macro_buffer == 1'(buffer)) begin
        buffer_word[buffer] <= left_data[buffer];
      end
    end
  end

  // Rotate each bank word so that the window's first pixel is in lane 0
  for (genvar bank = 0; bank < 8; bank++) begin : g_rotate
    logic [127:0] doubled;

    assign doubled = {bank_word[bank], bank_word[bank]} >> (8 * data_shift);
    assign rotated[bank] = doubled[63:0];
  end

  // Rotate the banks onto the shift rows
  // Shift row v takes bank (phase + v) mod 8, so three stages of 2:1 multiplexers do for all rows.
  for (genvar row = 0; row < 8; row++) begin : g_steer
    assign word_by_one[row] = data_phase[0] ? rotated[(row+1)%8] : rotated[row];
    assign word_by_two[row] = data_phase[1] ? word_by_one[(row+2)%8] : word_by_one[row];
    assign word_by_four[row] = data_phase[2] ? word_by_two[(row+4)%8] : word_by_two[row];
    assign valid_by_one[row] = data_phase[0] ? data_valid[(row+1)%8] : data_valid[row];
    assign valid_by_two[row] = data_phase[1] ? valid_by_one[(row+2)%8] : valid_by_one[row];
    assign valid_by_four[row] = data_phase[2] ? valid_by_two[(row+4)%8] : valid_by_two[row];
    assign index_by_one[row] = data_phase[0] ? data_index[(row+1)%8] : data_index[row];
    assign index_by_two[row] = data_phase[1] ? index_by_one[(row+2)%8] : index_by_one[row];
    assign index_by_four[row] = data_phase[2] ? index_by_two[(row+4)%8] : index_by_two[row];
  end

  // The bank of row 0 also reads row 8, after row 0
  assign second_at_phase = data_second[data_phase];

  for (genvar row = 0; row < 9; row++) begin : g_row
    localparam int SOURCE = row % 8;

    assign row_word_next[row] = word_by_four[SOURCE];
    assign row_index_next[row] = index_by_four[SOURCE];
    if (row == 0) begin : g_first
      assign row_valid_next[row] = valid_by_four[0] && !second_at_phase;
    end else if (row == 8) begin : g_last
      assign row_valid_next[row] = valid_by_four[0] && second_at_phase;
    end else begin : g_middle
      assign row_valid_next[row] = valid_by_four[row];
    end
  end

  // Load each shift row's word only when it is valid
  for (genvar row = 0; row < 9; row++) begin : g_row_word
    always_ff @(posedge clk) begin
      if (row_valid_next[row]) begin
        row_word[row] <= row_word_next[row];
        row_index[row] <= row_index_next[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_any) begin
      word_shift <= data_shift;
      word_window <= data_window;
    end
    if (data_left) begin
      left_word <= data_buffer ? buffer_word[1] : buffer_word[0];
      left_half <= data_half;
    end
  end

endmodule
