// SAD array

module sad_array #(
  parameter int PE_COLUMNS = 8
) (
  input  logic        clk,
  input  logic        scan_en,

  // Right words from the rotation stage
  input  logic [63:0] row_word [9],
  input  logic [8:0]  row_valid,
  input  logic [2:0]  row_index [9],
  input  logic [2:0]  word_shift,
  input  logic        word_window,

  // Left words
  input  logic [63:0] left_word,
  input  logic        left_valid,
  input  logic        left_half,

  // Array control
  input  logic        compute,
  input  logic        first,
  input  logic        last_pixel,
  input  logic        copy,
  input  logic        current,
  input  logic        swap,
  input  logic        draining,

  // Head of the holding chain
  output logic [14:0] holding_head
);

  logic [7:0]  left_pixels [2][16];
  logic [7:0]  left_source;
  logic        array_enable;
  logic [14:0] chain [10];

  // Load the idle left window, shift the active one
  for (genvar side = 0; side < 2; side++) begin : g_left
    for (genvar position = 0; position < 16; position++) begin : g_position
      always_ff @(posedge clk) begin
        if (left_valid && word_window == 1'(side) && left_half == 1'(position / 8)) begin
          left_pixels[side][position] <= left_word[8*(position%8) +: 8];
        end else if (compute && current == 1'(side) && position < 15) begin
          left_pixels[side][position] <= left_pixels[side][(position+1)%16];
        end
      end
    end
  end

  // Select the left pixel of the next cycle
  // Each row registers the broadcast, so the source is one pixel ahead. After the last pixel of a patch row comes the first pixel of the other window.
  always_comb begin
    if (compute && !last_pixel) begin
      left_source = current ? left_pixels[1][1] : left_pixels[0][1];
    end else begin
      left_source = current ? left_pixels[0][0] : left_pixels[1][0];
    end
  end

  assign array_enable = compute | swap | copy | draining;

  // Shift rows, each on its own gated clock
  assign chain[9] = 15'd0;
  assign holding_head = chain[0];

  for (genvar row = 0; row < 9; row++) begin : g_row
    logic row_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (array_enable | row_valid[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    sad_row #(
      .PE_COLUMNS (PE_COLUMNS)
    ) u_row (
      .clk         (row_clk),
      .word        (row_word[row]),
      .word_valid  (row_valid[row]),
      .word_index  (row_index[row]),
      .word_shift  (word_shift),
      .word_window (word_window),
      .compute     (compute),
      .first       (first),
      .copy        (copy),
      .current     (current),
      .left_source (left_source),
      .chain_in    (chain[row+1]),
      .chain_out   (chain[row])
    );
  end

endmodule
