// Pipelined multiplier

module fit_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SPLIT = 8,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a,
  input  logic signed [B_WIDTH-1:0]       b,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int LOW_FULL = A_WIDTH + SPLIT + 1;
  localparam int HIGH_FULL = A_WIDTH + B_WIDTH - SPLIT;
  localparam int LOW_WIDTH = (LOW_FULL < PRODUCT_WIDTH) ? LOW_FULL : PRODUCT_WIDTH;
  localparam int HIGH_WIDTH = (HIGH_FULL < PRODUCT_WIDTH - SPLIT) ? HIGH_FULL : PRODUCT_WIDTH - SPLIT;

  logic signed [LOW_FULL-1:0]   low_a;
  logic signed [LOW_FULL-1:0]   low_b;
  logic signed [LOW_FULL-1:0]   low_full;
  logic signed [HIGH_FULL-1:0]  high_a;
  logic signed [HIGH_FULL-1:0]  high_b;
  logic signed [HIGH_FULL-1:0]  high_full;
  logic signed [LOW_WIDTH-1:0]  low_partial;
  logic signed [HIGH_WIDTH-1:0] high_partial;

  // Split b into an unsigned low part and a signed high part
  assign low_a = LOW_FULL'(a);
  assign low_b = LOW_FULL'({1'b0, b[SPLIT-1:0]});
  assign low_full = low_a * low_b;
  assign high_a = HIGH_FULL'(a);
  assign high_b = HIGH_FULL'(signed'(b[B_WIDTH-1:SPLIT]));
  assign high_full = high_a * high_b;

  // Register the two partial products
  always_ff @(posedge clk) begin
    low_partial <= LOW_WIDTH'(low_full);
    high_partial <= HIGH_WIDTH'(high_full);
  end

  // Add the halves in the second cycle
  assign product = (PRODUCT_WIDTH'(high_partial) <<< SPLIT) + PRODUCT_WIDTH'(low_partial);

endmodule
