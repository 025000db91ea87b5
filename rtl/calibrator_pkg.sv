// Calibrator constants and types

package calibrator_pkg;

  // Image and grid
  localparam int IMAGE_WIDTH = 1280;
  localparam int IMAGE_HEIGHT = 960;
  localparam int BEATS_PER_LINE = IMAGE_WIDTH / 2;
  localparam int WORDS_PER_LINE = IMAGE_WIDTH / 8;
  localparam int GRID_ROWS = 16;
  localparam int PATCHES_PER_ROW = 24;
  localparam int RECORDS = GRID_ROWS * PATCHES_PER_ROW;
  localparam int PATCH_WIDTH = 16;
  localparam int PATCH_HEIGHT = 8;

  // Search range
  localparam int VERTICAL_SHIFTS = 9;
  localparam int HORIZONTAL_SHIFTS = 24;
  localparam int SHIFT_COSTS = VERTICAL_SHIFTS * HORIZONTAL_SHIFTS;
  localparam int PASS_CYCLES = PATCH_HEIGHT * PATCH_WIDTH;
  localparam int WINDOW_REACH = PATCH_WIDTH + HORIZONTAL_SHIFTS - 2;
  localparam int Y0_MIN = 4;
  localparam int Y0_MAX = IMAGE_HEIGHT - 1 - 11;

  // Band residency: a grid row's rows stay until row y0 + BAND_LIMIT arrives
  localparam int BAND_ROWS = 24;
  localparam int BAND_LIMIT = 20;

  // Bank read pipeline: bank address to PE operand
  localparam int BANK_PIPELINE_CYCLES = 4;

  // Frame pairing: longest wait for the other stream's start of frame
  localparam int PAIR_WINDOW_CYCLES = 4096;

  // Fit
  localparam int SOLVES = 5;
  localparam int UNIT_WEIGHT = 256;
  localparam int ACCUMULATOR_BITS = 40;
  localparam int SOLVER_BITS = 32;
  localparam int MULTIPLIER_FRACTION = 16;
  localparam int THETA_FRACTION = 12;
  localparam int FIT_CYCLE_LIMIT = 200000;

  // Record fields
  localparam int REASON_VALID = 0;
  localparam int REASON_WINDOW = 1;
  localparam int REASON_EDGE = 2;
  localparam int REASON_NOT_CONVEX = 3;
  localparam int REASON_SECOND_ZERO = 4;

  // Fit status codes
  localparam int FIT_OK = 0;
  localparam int FIT_PIVOT = 1;
  localparam int FIT_FEW_RECORDS = 2;
  localparam int FIT_COVERAGE = 3;

  // Register defaults
  localparam logic [9:0] DEFAULT_GRID_Y0 = 10'd24;
  localparam logic [5:0] DEFAULT_GRID_Y_STEP = 6'd60;
  localparam logic [7:0] DEFAULT_PATCH_X0 = 8'd8;
  localparam logic [2:0] DEFAULT_PATCH_X_STEP = 3'd6;
  localparam logic [7:0] DEFAULT_CONF_THRESHOLD = 8'd20;
  localparam logic [7:0] DEFAULT_TUKEY_CUTOFF = 8'd64;
  localparam logic [7:0] DEFAULT_PIVOT_FRACTION = 8'd4;
  localparam logic [8:0] DEFAULT_MIN_RECORDS = 9'd32;
  localparam logic [31:0] BLOCK_ID = 32'h5643_0001;

  // Settings of one frame
  typedef struct packed {
    logic [GRID_ROWS-1:0][10:0] hbase;
    logic [9:0] grid_y0;
    logic [5:0] grid_y_step;
    logic [7:0] patch_x0;
    logic [2:0] patch_x_step;
    logic [7:0] conf_threshold;
    logic [7:0] tukey_cutoff;
    logic [7:0] pivot_fraction;
    logic [8:0] min_records;
  } settings_t;

  // Grid row origin y0 = grid_y0 + g * grid_y_step
  function automatic logic [10:0] grid_row_y0(settings_t s, logic [3:0] g);
    return 11'(s.grid_y0) + 11'(s.grid_y_step) * 11'(g);
  endfunction

  // Patch origin x = 8 * (patch_x0 + p * patch_x_step)
  function automatic logic [11:0] patch_x(settings_t s, logic [4:0] p);
    return 12'((12'(s.patch_x0) + 12'(s.patch_x_step) * 12'(p)) << 3);
  endfunction

  // Search window inside the image
  function automatic logic patch_in_window(settings_t s, logic [3:0] g, logic [4:0] p);
    logic signed [13:0] left;
    logic [10:0] y0;
    left = 14'(patch_x(s, p)) + 14'(signed'(s.hbase[g]));
    y0 = grid_row_y0(s, g);
    return (left >= 0) && (left + 38 <= 1279) && (patch_x(s, p) + 15 <= 1279)
           && (y0 >= 11'(Y0_MIN)) && (y0 <= 11'(Y0_MAX));
  endfunction

endpackage
