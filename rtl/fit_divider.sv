// Solver divider

module fit_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               divisor_load,
  input  logic [30:0]        divisor_in,
  input  logic               start,
  input  logic signed [59:0] numerator,
  output logic               busy,
  output logic signed [31:0] quotient
);

  logic [30:0] divisor;
  logic [30:0] remainder;
  logic [30:0] low_bits;
  logic [4:0]  step;
  logic        negative;
  logic        overflow;
  logic [59:0] magnitude;
  logic [31:0] trial;
  logic [32:0] difference;
  logic        fits;

  assign magnitude = numerator[59] ? 60'(-numerator) : 60'(numerator);

  // Step 0 compares the high part alone, which flags a quotient of 2^31 or more
  assign trial = (step == 5'd0) ? {1'b0, remainder} : {remainder, low_bits[30]};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign fits = !difference[32];

  always_ff @(posedge clk) begin
    if (divisor_load) begin
      divisor <= divisor_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else if (busy) begin
      step <= step + 5'd1;
      if ((step == 5'd31) || ((step == 5'd0) && fits)) begin
        busy <= 1'b0;
      end
    end
  end

  // Shift and subtract, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, magnitude[59:31]};
      low_bits <= magnitude[30:0];
      negative <= numerator[59];
      overflow <= 1'b0;
    end else if (busy) begin
      if (step == 5'd0) begin
        overflow <= fits;
      end else begin
        remainder <= fits ? difference[30:0] : trial[30:0];
        low_bits <= {low_bits[29:0], fits};
      end
    end
  end

  // Truncate toward zero and saturate to 32 bits
  always_comb begin
    if (overflow) begin
      quotient = negative ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end else if (negative) begin
      quotient = -signed'({1'b0, low_bits});
    end else begin
      quotient = signed'({1'b0, low_bits});
    end
  end

  // Check the divisor
  divisor_positive: assert property (@(posedge clk) disable iff (!rst_n) start |-> (divisor_load ? divisor_in : divisor) != '0);

endmodule
