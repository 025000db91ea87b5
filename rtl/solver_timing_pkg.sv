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

  // The 32 x 32 signed product passes about 2 log1.5(32) reduction levels and a 64-bit
  // final adder, 27 levels in a probe synthesis. The level delay is that of minimum-size
  // cells at the slow corner, because the path is given whole cycles to save area.
  localparam int MULTIPLY_LEVELS = 27;
  localparam int LEVEL_DELAY_PS = 290;
  localparam int WIRE_ALLOWANCE_PERCENT = 20;
  localparam int MULTIPLY_DELAY_PS = MULTIPLY_LEVELS * LEVEL_DELAY_PS * (100 + WIRE_ALLOWANCE_PERCENT) / 100;

  // Cycles from operand load to product capture, rounded up
  localparam int MULTIPLY_CYCLES = (MULTIPLY_DELAY_PS + CLOCK_PERIOD_PS - REGISTER_OVERHEAD_PS - 1) / (CLOCK_PERIOD_PS - REGISTER_OVERHEAD_PS);

  // The fit's cycle estimate allows at most this many
  localparam int MULTIPLY_CYCLE_BUDGET = 4;

endpackage
