// SAD processing element

module sad_pe (
  input  logic        clk,
  input  logic [7:0]  left_pixel,
  input  logic [7:0]  right_pixel,
  input  logic        compute,
  input  logic        first,
  input  logic        copy,
  input  logic [14:0] holding_next,
  output logic [14:0] holding
);

  logic [8:0]  difference;
  logic        negative;
  logic [7:0]  magnitude;
  logic [14:0] base;
  logic [14:0] sum;

  // Add |L - R| as the ones' complement of a negative difference plus a carry in
  assign difference = {1'b0, left_pixel} - {1'b0, right_pixel};
  assign negative = difference[8];
  assign magnitude = difference[7:0] ^ {8{negative}};

  // Restart the sum on the first pixel of a pass
  assign base = first ? 15'd0 : sum;

  always_ff @(posedge clk) begin
    if (compute) begin
      sum <= base + 15'(magnitude) + 15'(negative);
    end
  end

  // Copy at the end of a pass, otherwise shift towards the cost writer
  always_ff @(posedge clk) begin
    if (copy) begin
      holding <= sum;
    end else begin
      holding <= holding_next;
    end
  end

endmodule
