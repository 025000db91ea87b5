// SAD shift row

module sad_row #(
  parameter int PE_COLUMNS = 8
) (
  input  logic        clk,

  // Word landing in the idle window
  input  logic [63:0] word,
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [2:0]  word_shift,
  input  logic        word_window,

  // Array control
  input  logic        compute,
  input  logic        first,
  input  logic        copy,
  input  logic        current,
  input  logic [7:0]  left_source,

  // Holding register chain
  input  logic [14:0] chain_in,
  output logic [14:0] chain_out
);

  localparam int WINDOW = PE_COLUMNS + 15;

  logic [7:0]        window_pixels [2][WINDOW];
  logic [WINDOW-1:0] load;
  logic [7:0]        left_pixel;
  logic [14:0]       holding [PE_COLUMNS+1];

  // Decode which positions the landing word covers
  for (genvar position = 0; position < WINDOW; position++) begin : g_load
    localparam int GROUP = position / 8;
    localparam int LANE = position % 8;

    logic low_lane;

    assign low_lane = (4'(LANE) + 4'(word_shift)) < 4'd8;
    assign load[position] = word_valid && ((low_lane && word_index == 3'(GROUP)) || (!low_lane && word_index == 3'(GROUP + 1)));
  end

  // Load the idle window, shift the active one
  for (genvar side = 0; side < 2; side++) begin : g_window
    for (genvar position = 0; position < WINDOW; position++) begin : g_position
      always_ff @(posedge clk) begin
        if (load[position] && word_window == 1'(side)) begin
          window_pixels[side][position] <= word[8*(position%8) +: 8];
        end else if (compute && current == 1'(side) && position < WINDOW - 1) begin
          window_pixels[side][position] <= window_pixels[side][(position+1)%WINDOW];
        end
      end
    end
  end

  // Take the left pixel of the next cycle
  always_ff @(posedge clk) begin
    left_pixel <= left_source;
  end

  // Processing elements
  assign holding[PE_COLUMNS] = chain_in;
  assign chain_out = holding[0];

  for (genvar column = 0; column < PE_COLUMNS; column++) begin : g_pe
    logic [7:0] right_pixel;

    assign right_pixel = current ? window_pixels[1][column] : window_pixels[0][column];

    sad_pe u_pe (
      .clk          (clk),
      .left_pixel   (left_pixel),
      .right_pixel  (right_pixel),
      .compute      (compute),
      .first        (first),
      .copy         (copy),
      .holding_next (holding[column+1]),
      .holding      (holding[column])
    );
  end

endmodule
