// Solver multiplier timing

package solver_timing_pkg;

  // Clock and register overhead at the slow corner, in ps
  // The period is the 133 MHz grade's, because a count that holds at 7.5 ns also holds at
  // the 120 MHz grade's 8.333 ns.
  localparam int CLOCK_PERIOD_PS = 7500;
  localparam int CLOCK_TO_OUTPUT_PS = 350;
  localparam int SETUP_PS = 150;
  localparam int UNCERTAINTY_PS = 250;
  localparam int REGISTER_OVERHEAD_PS = CLOCK_TO_OUTPUT_PS + SETUP_PS + UNCERTAINTY_PS;

  // The 32 x 32 signed product as laid out and repaired for two periods of 7.5 ns, from
  // its slack at the slow corner (run 25). A count of logic levels gave 9.4 ns, far short.
  localparam int MULTIPLY_DELAY_PS = 13400;

  // Periods from operand load to product capture, rounded up
  localparam int MULTIPLY_CYCLES = (MULTIPLY_DELAY_PS + REGISTER_OVERHEAD_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;

  // The fit's cycle estimate allows at most this many
  localparam int MULTIPLY_CYCLE_BUDGET = 4;

endpackage
