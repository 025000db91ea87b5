// Solver divider

module fit_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [30:0]        divisor,
  input  logic               start,
  input  logic signed [47:0] dividend,
  output logic               busy,
  output logic signed [31:0] quotient
);

  // Count one more cycle after the last step, which registers the last remainder's test
  logic        dividing;
  logic        settling;

  logic [30:0] remainder;
  logic [30:0] low_bits;
  logic [4:0]  step;
  logic        negative;
  logic        overflow;
  logic [47:0] magnitude;
  logic [31:0] trial;
  logic [32:0] difference;
  logic        fits;
  logic        last_remainder;

  assign busy = dividing || settling;

  // Divide the one's complement of a negative numerator, which is its magnitude less one,
  // and add the one back at the end. The numerator is the dividend shifted left by 12.
  assign magnitude = dividend ^ {48{dividend[47]}};

  // Step 0 compares the high part alone, which flags a quotient of 2^31 or more
  assign trial = (step == 5'd0) ? {1'b0, remainder} : {remainder, low_bits[30]};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign fits = !difference[32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      settling <= 1'b0;
      step <= 5'd0;
    end else begin
      settling <= dividing && (step == 5'd31);
      if (start) begin
        dividing <= 1'b1;
        step <= 5'd0;
      end else if (dividing) begin
        step <= step + 5'd1;
        if ((step == 5'd31) || ((step == 5'd0) && fits)) begin
          dividing <= 1'b0;
        end
      end
    end
  end

  // Shift and subtract, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, magnitude[47:19]};
      low_bits <= {magnitude[18:0], {12{dividend[47]}}};
      negative <= dividend[47];
      overflow <= 1'b0;
    end else if (dividing) begin
      if (step == 5'd0) begin
        overflow <= fits;
      end else begin
        remainder <= fits ? difference[30:0] : trial[30:0];
        low_bits <= {low_bits[29:0], fits};
      end
    end
  end

  // After the last step the step count has wrapped to 0, so the difference compares the
  // remainder with the divisor. A remainder of divisor - 1 means that the magnitude divides
  // one more time, and the quotient of a negative numerator is then -(q + 1) = ~q. Capture
  // the test only in the settling cycle, because the divisor operand is reloaded once the
  // quotient is out while the solver still reads the quotient.
  always_ff @(posedge clk) begin
    if (settling) begin
      last_remainder <= (difference == '1);
    end
  end

  // Truncate toward zero and saturate to 32 bits
  always_comb begin
    if (overflow) begin
      quotient = negative ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end else if (negative) begin
      quotient = ~signed'({1'b0, low_bits}) + 32'(!last_remainder);
    end else begin
      quotient = signed'({1'b0, low_bits});
    end
  end

  // Check the divisor, which arrives with the start and holds until the quotient is taken
  divisor_positive: assert property (@(posedge clk) disable iff (!rst_n) $past(start) |-> (divisor != '0));
  quotient_held: assert property (@(posedge clk) disable iff (!rst_n) (!busy && $past(!busy && !start)) |-> $stable(quotient));
  divisor_held: assert property (@(posedge clk) disable iff (!rst_n) (busy && !$past(start)) |-> $stable(divisor));

endmodule
