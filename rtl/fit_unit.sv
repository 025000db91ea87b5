// Fit unit

module fit_unit
  import calibrator_pkg::*;
  import solver_timing_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fit_start,
  input  logic [15:0]  fit_frame_number,
  input  settings_t    match_settings,
  output logic         fit_busy,
  output logic         fit_read,
  input  logic         fit_read_grant,
  output logic [8:0]   fit_read_address,
  input  logic         fit_read_valid,
  input  logic [31:0]  fit_read_data,
  output logic         fit_done,
  output logic [127:0] fit_result
);

  localparam int PASSES = 10;
  localparam int TIMER_BITS = $clog2(MULTIPLY_CYCLES + 1);

  // Index the accumulators, which the solver also uses as M and q
  localparam logic [4:0] ENTRY_A00 = 5'd0;
  localparam logic [4:0] ENTRY_A01 = 5'd1;
  localparam logic [4:0] ENTRY_A02 = 5'd2;
  localparam logic [4:0] ENTRY_A03 = 5'd3;
  localparam logic [4:0] ENTRY_A11 = 5'd4;
  localparam logic [4:0] ENTRY_A12 = 5'd5;
  localparam logic [4:0] ENTRY_A13 = 5'd6;
  localparam logic [4:0] ENTRY_A22 = 5'd7;
  localparam logic [4:0] ENTRY_A23 = 5'd8;
  localparam logic [4:0] ENTRY_A33 = 5'd9;
  localparam logic [4:0] ENTRY_B0 = 5'd10;
  localparam logic [4:0] ENTRY_M21 = 5'd14;
  localparam logic [4:0] ENTRY_M31 = 5'd15;
  localparam logic [4:0] ENTRY_M32 = 5'd16;

  typedef enum logic [4:0] {
    IDLE,
    SCALE_LOAD,
    SCALE_MULTIPLY,
    SCALE_DIVIDE_START,
    SCALE_DIVIDE,
    PASS_START,
    PROLOGUE,
    PHASE_START,
    PHASE_RUN,
    PHASE_END,
    PASS_END,
    NORMALIZE,
    PIVOT_LOAD,
    PIVOT_MULTIPLY,
    PIVOT_TEST,
    FACTOR_START,
    FACTOR_DIVIDE,
    UPDATE_LOAD,
    UPDATE_MULTIPLY,
    UPDATE_WRITE,
    BACK_START,
    BACK_LOAD,
    BACK_MULTIPLY,
    BACK_ACCUMULATE,
    BACK_DIVIDE_START,
    BACK_DIVIDE,
    SOLVE_END,
    FINISH
  } state_t;

  // Locate entry (row, col) of M, whose row 0 and column 0 never change
  function automatic logic [4:0] matrix_entry(logic [1:0] row, logic [1:0] col);
    case ({row, col})
      4'b0000: return ENTRY_A00;
      4'b0001: return ENTRY_A01;
      4'b0100: return ENTRY_A01;
      4'b0010: return ENTRY_A02;
      4'b1000: return ENTRY_A02;
      4'b0011: return ENTRY_A03;
      4'b1100: return ENTRY_A03;
      4'b0101: return ENTRY_A11;
      4'b0110: return ENTRY_A12;
      4'b1001: return ENTRY_M21;
      4'b0111: return ENTRY_A13;
      4'b1101: return ENTRY_M31;
      4'b1010: return ENTRY_A22;
      4'b1011: return ENTRY_A23;
      4'b1110: return ENTRY_M32;
      default: return ENTRY_A33;
    endcase
  endfunction

  function automatic logic [4:0] right_entry(logic [1:0] row);
    return ENTRY_B0 + 5'(row);
  endfunction

  function automatic logic signed [23:0] saturate24(logic signed [31:0] value);
    if (value > 32'sd8388607) begin
      return 24'sh7FFFFF;
    end
    if (value < -32'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [31:0] saturate32(logic signed [48:0] value);
    if (value > 49'sd2147483647) begin
      return 32'sh7FFF_FFFF;
    end
    if (value < -49'sd2147483648) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [47:0] saturate48(logic signed [52:0] value);
    if (value > 53'sd140737488355327) begin
      return 48'sh7FFF_FFFF_FFFF;
    end
    if (value < -53'sd140737488355328) begin
      return 48'sh8000_0000_0000;
    end
    return value[47:0];
  endfunction

  // Test for a magnitude below 2^29
  function automatic logic fits_solver(logic signed [39:0] value);
    return (value[39:29] == '0) || ((value[39:29] == '1) && (value[28:0] != '0));
  endfunction

  // Gate the clock while idle
  logic fit_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fit_start | fit_busy),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  state_t state;

  // Copy the settings and frame number at the start
  logic [9:0]  grid_y0;
  logic [5:0]  grid_y_step;
  logic [7:0]  patch_x0;
  logic [2:0]  patch_x_step;
  logic [7:0]  conf_threshold;
  logic [7:0]  tukey_cutoff;
  logic [7:0]  pivot_fraction;
  logic [8:0]  min_records;
  logic [15:0] frame_number;

  always_ff @(posedge fit_clk) begin
    if (fit_start) begin
      grid_y0 <= match_settings.grid_y0;
      grid_y_step <= match_settings.grid_y_step;
      patch_x0 <= match_settings.patch_x0;
      patch_x_step <= match_settings.patch_x_step;
      conf_threshold <= match_settings.conf_threshold;
      tukey_cutoff <= (match_settings.tukey_cutoff == 8'd0) ? 8'd1 : match_settings.tukey_cutoff;
      pivot_fraction <= match_settings.pivot_fraction;
      min_records <= match_settings.min_records;
      frame_number <= fit_frame_number;
    end
  end

  // Derive patch 0, grid row 0 and the steps between them
  logic signed [12:0] column_origin;
  logic signed [12:0] column_step;
  logic signed [12:0] row_step_back;
  logic signed [12:0] row_origin;
  logic signed [12:0] row_step;

  assign column_origin = signed'({2'b00, patch_x0, 3'b000}) - 13'sd632;
  assign column_step = signed'({7'b0000000, patch_x_step, 3'b000});
  assign row_step_back = -(13'sd23 * column_step);
  assign row_origin = signed'({3'b000, grid_y0}) - 13'sd476;
  assign row_step = signed'({7'b0000000, grid_y_step});

  // Count solves, passes, rows and solver indices
  logic [2:0] solves_completed;
  logic [3:0] pass;
  logic [3:0] row;
  logic       weights_phase;
  logic [2:0] prologue_step;
  logic [1:0] pivot_index;
  logic [1:0] row_index;
  logic [2:0] column_index;

  // Hold the result fields
  logic [1:0] status;
  logic [8:0] records_used;

  // Hold the sums, the eliminated matrix and theta
  logic signed [39:0] accumulator [14];
  logic signed [31:0] lower_entry [3];
  logic signed [31:0] diagonal [3];
  logic signed [31:0] theta [4];
  logic signed [52:0] back_error;
  logic [22:0]        tukey_scale;

  // Share one multiplier and one divider in the solver
  logic signed [31:0]       multiply_operand_a;
  logic signed [31:0]       multiply_operand_b;
  logic signed [63:0]       multiply_product;
  logic [TIMER_BITS-1:0]    multiply_timer;
  logic                     multiply_load;
  logic                     multiply_capture;
  logic signed [31:0]       load_a;
  logic signed [31:0]       load_b;

  logic                     divider_load;
  logic [30:0]              divider_divisor;
  logic                     divider_start;
  logic signed [59:0]       divider_numerator;
  logic                     divider_busy;
  logic signed [31:0]       divider_quotient;

  // Track record requests
  logic [8:0] row_address;
  logic [4:0] request_patch;
  logic [4:0] receive_patch;
  logic [1:0] outstanding;
  logic       read_granted;

  // Stage the record pipeline
  logic               fetch_valid;
  logic               fetch_included;
  logic signed [8:0]  fetch_offset;
  logic [4:0]         fetch_patch;
  logic signed [12:0] fetch_u;
  logic signed [12:0] row_w;

  logic               position_valid;
  logic               position_included;
  logic [8:0]         position_weight;
  logic signed [8:0]  position_offset;
  logic [4:0]         position_patch;
  logic signed [12:0] position_u;
  logic signed [22:0] position_uw;

  logic               regressor_valid;
  logic               regressor_included;
  logic [8:0]         regressor_weight;
  logic signed [8:0]  regressor_offset;
  logic [4:0]         regressor_patch;
  logic signed [12:0] regressor_u;
  logic signed [12:0] regressor_v;

  logic               stage3_valid;
  logic               stage3_included;
  logic signed [8:0]  stage3_offset;
  logic signed [12:0] stage3_factor;

  logic               stage4_valid;
  logic               stage4_included;
  logic signed [8:0]  stage4_offset;
  logic signed [12:0] stage4_factor;
  logic signed [21:0] stage4_weighted;
  logic signed [44:0] stage4_prediction;

  logic               stage5_valid;
  logic               stage5_keep;
  logic [7:0]         stage5_magnitude;

  logic               stage6_valid;
  logic               stage6_keep;
  logic [15:0]        stage6_square;

  logic               stage7_valid;
  logic               stage7_keep;

  logic               stage8_valid;
  logic               stage8_keep;
  logic [7:0]         stage8_taper;

  // Keep the Tukey weights of one grid row, computed in the row's first read and used in
  // its second
  logic [8:0]         weight_buffer [24];
  logic [4:0]         weight_patch;
  logic [4:0]         linear_patch;

  // Step the linear part theta0 + theta1 u + theta2 w of the prediction per record
  logic signed [44:0] linear_term;
  logic signed [37:0] linear_patch_step;
  logic signed [42:0] linear_row_step;

  // Count weighted records and their coverage in the first pass
  logic [8:0] weighted_count;
  logic [3:0] first_row;
  logic [1:0] rows_seen;
  logic [4:0] first_column;
  logic [4:0] second_column;
  logic [1:0] columns_seen;

  // Share the record multipliers between the two reads of a row
  logic signed [31:0] wide_a;
  logic signed [12:0] wide_b;
  logic signed [43:0] wide_product;
  logic signed [16:0] narrow_a;
  logic signed [23:0] narrow_b;
  logic signed [23:0] narrow_product;

  logic pipeline_busy;

  assign pipeline_busy = fit_read || (outstanding != 2'd0) || fetch_valid || position_valid
                         || regressor_valid || stage3_valid || stage4_valid || stage5_valid
                         || stage6_valid || stage7_valid || stage8_valid;

  // Drive busy and done from the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_busy <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= (state == FINISH);
      if (fit_start) begin
        fit_busy <= 1'b1;
      end else if (state == FINISH) begin
        fit_busy <= 1'b0;
      end
    end
  end

  // Select the solver read port
  logic [4:0]         read_entry;
  logic signed [31:0] read_value;

  always_comb begin
    case (state)
      PIVOT_TEST: read_entry = matrix_entry(pivot_index, pivot_index);
      FACTOR_START: read_entry = matrix_entry(row_index, pivot_index);
      UPDATE_LOAD: read_entry = column_index[2] ? right_entry(pivot_index) : matrix_entry(pivot_index, column_index[1:0]);
      UPDATE_WRITE: read_entry = column_index[2] ? right_entry(row_index) : matrix_entry(row_index, column_index[1:0]);
      BACK_START: read_entry = right_entry(pivot_index);
      BACK_LOAD: read_entry = matrix_entry(pivot_index, column_index[1:0]);
      default: read_entry = matrix_entry(pivot_index, pivot_index);
    endcase
  end

  always_comb begin
    case (read_entry)
      ENTRY_M21: read_value = lower_entry[0];
      ENTRY_M31: read_value = lower_entry[1];
      ENTRY_M32: read_value = lower_entry[2];
      default: read_value = accumulator[read_entry[3:0]][31:0];
    endcase
  end

  // Select the solver multiplier operands
  always_comb begin
    case (state)
      SCALE_LOAD: begin
        load_a = 32'(tukey_cutoff);
        load_b = 32'(tukey_cutoff);
      end
      PIVOT_LOAD: begin
        case (pivot_index)
          2'd0: load_a = accumulator[ENTRY_A00[3:0]][31:0];
          2'd1: load_a = diagonal[0];
          2'd2: load_a = diagonal[1];
          default: load_a = diagonal[2];
        endcase
        load_b = 32'(pivot_fraction);
      end
      UPDATE_LOAD: begin
        load_a = divider_quotient;
        load_b = read_value;
      end
      default: begin
        load_a = read_value;
        load_b = theta[column_index[1:0]];
      end
    endcase
  end

  assign multiply_load = (state == SCALE_LOAD) || (state == PIVOT_LOAD) || (state == UPDATE_LOAD)
                         || (state == BACK_LOAD);
  assign multiply_capture = (multiply_timer == TIMER_BITS'(1));

  // The product path is a multicycle path: the operands hold until the capture
  always_ff @(posedge fit_clk) begin
    if (multiply_load) begin
      multiply_operand_a <= load_a;
      multiply_operand_b <= load_b;
    end
    if (multiply_capture) begin
      multiply_product <= multiply_operand_a * multiply_operand_b;
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_timer <= '0;
    end else if (multiply_load) begin
      multiply_timer <= TIMER_BITS'(MULTIPLY_CYCLES);
    end else if (multiply_timer != '0) begin
      multiply_timer <= multiply_timer - TIMER_BITS'(1);
    end
  end

  // Drive the solver divider
  always_comb begin
    divider_load = 1'b0;
    divider_divisor = read_value[30:0];
    divider_start = 1'b0;
    divider_numerator = 60'(signed'({read_value, 16'h0000}));
    case (state)
      SCALE_DIVIDE_START: begin
        divider_load = 1'b1;
        divider_divisor = multiply_product[30:0];
        divider_start = 1'b1;
        divider_numerator = 60'sd16777216;
      end
      PIVOT_TEST: divider_load = 1'b1;
      FACTOR_START: divider_start = 1'b1;
      BACK_DIVIDE_START: begin
        divider_load = 1'b1;
        divider_start = 1'b1;
        divider_numerator = {saturate48(back_error), 12'h000};
      end
      default: begin
      end
    endcase
  end

  fit_divider u_divider (
    .clk          (fit_clk),
    .rst_n        (rst_n),
    .divisor_load (divider_load),
    .divisor_in   (divider_divisor),
    .start        (divider_start),
    .numerator    (divider_numerator),
    .busy         (divider_busy),
    .quotient     (divider_quotient)
  );

  // Sequence the fit
  logic pivot_failed;
  logic coverage_failed;
  logic count_failed;
  logic all_fit;

  assign pivot_failed = (read_value <= 32'sd0) || (41'(signed'({read_value, 8'h00})) < signed'(multiply_product[40:0]));
  assign count_failed = weighted_count < min_records;
  assign coverage_failed = (rows_seen < 2'd2) || (columns_seen < 2'd3);

  always_comb begin
    all_fit = 1'b1;
    for (int index = 0; index < 14; index++) begin
      if (!fits_solver(accumulator[index])) begin
        all_fit = 1'b0;
      end
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      solves_completed <= '0;
      status <= '0;
      records_used <= '0;
      pass <= '0;
      row <= '0;
      weights_phase <= 1'b0;
      prologue_step <= '0;
      pivot_index <= '0;
      row_index <= '0;
      column_index <= '0;
      fit_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fit_start) begin
            solves_completed <= '0;
            status <= '0;
            records_used <= '0;
            pass <= '0;
            state <= SCALE_LOAD;
          end
        end

        // Compute the Tukey scale once a fit
        SCALE_LOAD: state <= SCALE_MULTIPLY;
        SCALE_MULTIPLY: begin
          if (multiply_capture) begin
            state <= SCALE_DIVIDE_START;
          end
        end
        SCALE_DIVIDE_START: state <= SCALE_DIVIDE;
        SCALE_DIVIDE: begin
          if (!divider_busy) begin
            state <= PASS_START;
          end
        end

        // Read every grid row, twice in a Tukey solve
        PASS_START: begin
          row <= '0;
          weights_phase <= (solves_completed != '0);
          prologue_step <= '0;
          state <= (solves_completed != '0) ? PROLOGUE : PHASE_START;
        end
        PROLOGUE: begin
          prologue_step <= prologue_step + 3'd1;
          if (prologue_step == 3'd6) begin
            state <= PHASE_START;
          end
        end
        PHASE_START: begin
          fit_read <= 1'b1;
          state <= PHASE_RUN;
        end
        // Start the next read only when the pipeline is empty, because weights and sums
        // use the same multipliers at different stages
        PHASE_RUN: begin
          if (read_granted && (request_patch == 5'd23)) begin
            fit_read <= 1'b0;
          end
          if (!pipeline_busy) begin
            state <= PHASE_END;
          end
        end
        PHASE_END: begin
          if (weights_phase) begin
            weights_phase <= 1'b0;
            state <= PHASE_START;
          end else if (row == 4'd15) begin
            state <= PASS_END;
          end else begin
            row <= row + 4'd1;
            weights_phase <= (solves_completed != '0);
            state <= PHASE_START;
          end
        end
        PASS_END: begin
          if ((pass == 4'd0) && (count_failed || coverage_failed)) begin
            status <= count_failed ? 2'(FIT_FEW_RECORDS) : 2'(FIT_COVERAGE);
            state <= FINISH;
          end else if (pass == 4'(PASSES - 1)) begin
            pass <= '0;
            state <= NORMALIZE;
          end else begin
            pass <= pass + 4'd1;
            state <= PASS_START;
          end
        end

        // Find the common shift
        NORMALIZE: begin
          if (all_fit) begin
            pivot_index <= '0;
            state <= PIVOT_LOAD;
          end
        end

        // Eliminate below each pivot
        PIVOT_LOAD: state <= PIVOT_MULTIPLY;
        PIVOT_MULTIPLY: begin
          if (multiply_capture) begin
            state <= PIVOT_TEST;
          end
        end
        PIVOT_TEST: begin
          if (pivot_failed) begin
            status <= 2'(FIT_PIVOT);
            state <= FINISH;
          end else if (pivot_index == 2'd3) begin
            state <= BACK_START;
          end else begin
            row_index <= pivot_index + 2'd1;
            state <= FACTOR_START;
          end
        end
        FACTOR_START: state <= FACTOR_DIVIDE;
        FACTOR_DIVIDE: begin
          if (!divider_busy) begin
            column_index <= 3'(pivot_index) + 3'd1;
            state <= UPDATE_LOAD;
          end
        end
        UPDATE_LOAD: state <= UPDATE_MULTIPLY;
        UPDATE_MULTIPLY: begin
          if (multiply_capture) begin
            state <= UPDATE_WRITE;
          end
        end
        UPDATE_WRITE: begin
          if (!column_index[2]) begin
            column_index <= column_index + 3'd1;
            state <= UPDATE_LOAD;
          end else if (row_index != 2'd3) begin
            row_index <= row_index + 2'd1;
            state <= FACTOR_START;
          end else begin
            pivot_index <= pivot_index + 2'd1;
            state <= PIVOT_LOAD;
          end
        end

        // Back-substitute from theta3 down
        BACK_START: begin
          column_index <= 3'(pivot_index) + 3'd1;
          state <= (pivot_index == 2'd3) ? BACK_DIVIDE_START : BACK_LOAD;
        end
        BACK_LOAD: state <= BACK_MULTIPLY;
        BACK_MULTIPLY: begin
          if (multiply_capture) begin
            state <= BACK_ACCUMULATE;
          end
        end
        BACK_ACCUMULATE: begin
          column_index <= column_index + 3'd1;
          state <= (column_index == 3'd3) ? BACK_DIVIDE_START : BACK_LOAD;
        end
        BACK_DIVIDE_START: state <= BACK_DIVIDE;
        BACK_DIVIDE: begin
          if (!divider_busy) begin
            if (pivot_index == 2'd0) begin
              state <= SOLVE_END;
            end else begin
              pivot_index <= pivot_index - 2'd1;
              state <= BACK_START;
            end
          end
        end

        SOLVE_END: begin
          solves_completed <= solves_completed + 3'd1;
          records_used <= weighted_count;
          state <= (solves_completed == 3'(SOLVES - 1)) ? FINISH : PASS_START;
        end

        FINISH: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Tukey scale K = 2^24 / c^2, which is 2^24 at c = 1 and is then kept as 0 because only
  // r = 0 passes that cut-off
  always_ff @(posedge fit_clk) begin
    if ((state == SCALE_DIVIDE) && !divider_busy) begin
      tukey_scale <= divider_quotient[22:0];
    end
  end

  // Clear theta until the first solve completes
  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        theta[index] <= '0;
      end
    end else if (fit_start) begin
      for (int index = 0; index < 4; index++) begin
        theta[index] <= '0;
      end
    end else if ((state == BACK_DIVIDE) && !divider_busy) begin
      theta[pivot_index] <= divider_quotient;
    end
  end

  // Accumulate the back-substitution error
  always_ff @(posedge fit_clk) begin
    if (state == BACK_START) begin
      back_error <= 53'(read_value);
    end else if (state == BACK_ACCUMULATE) begin
      back_error <= back_error - 53'(multiply_product >>> 12);
    end
  end

  // Request the records of a row
  assign read_granted = fit_read && fit_read_grant;

  always_ff @(posedge fit_clk) begin
    if (state == PASS_START) begin
      row_address <= '0;
    end else if ((state == PHASE_END) && !weights_phase) begin
      row_address <= row_address + 9'd24;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (state == PHASE_START) begin
      fit_read_address <= row_address;
      request_patch <= '0;
    end else if (read_granted) begin
      fit_read_address <= fit_read_address + 9'd1;
      request_patch <= request_patch + 5'd1;
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(read_granted) - 2'(fit_read_valid);
    end
  end

  // Fetch the record fields and the column u
  always_ff @(posedge fit_clk) begin
    if (state == PHASE_START) begin
      receive_patch <= '0;
    end else if (fit_read_valid) begin
      receive_patch <= receive_patch + 5'd1;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (fit_read_valid) begin
      fetch_included <= fit_read_data[31] && (fit_read_data[16:9] >= conf_threshold);
      fetch_offset <= signed'(fit_read_data[8:0]);
      fetch_patch <= receive_patch;
      fetch_u <= (receive_patch == 5'd0) ? column_origin : fetch_u + column_step;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (state == PASS_START) begin
      row_w <= row_origin;
    end else if ((state == PHASE_END) && !weights_phase) begin
      row_w <= row_w + row_step;
    end
  end

  // Look up the weight and start u w
  fit_multiplier #(
    .A_WIDTH       (13),
    .B_WIDTH       (13),
    .SPLIT         (6),
    .PRODUCT_WIDTH (23)
  ) u_regressor_multiplier (
    .clk     (fit_clk),
    .a       (fetch_u),
    .b       (row_w),
    .product (position_uw)
  );

  always_ff @(posedge fit_clk) begin
    position_included <= fetch_included;
    position_offset <= fetch_offset;
    position_patch <= fetch_patch;
    position_u <= fetch_u;
    if (solves_completed == '0) begin
      position_weight <= fetch_included ? 9'(UNIT_WEIGHT) : 9'd0;
    end else begin
      position_weight <= weight_buffer[fetch_patch];
    end
  end

  // Take v = floor(u w / 1024)
  always_ff @(posedge fit_clk) begin
    regressor_included <= position_included;
    regressor_weight <= position_weight;
    regressor_offset <= position_offset;
    regressor_patch <= position_patch;
    regressor_u <= position_u;
    regressor_v <= position_uw[22:10];
  end

  // Select the regressors of this pass
  logic signed [12:0] first_factor;
  logic signed [12:0] second_factor;

  always_comb begin
    case (pass)
      4'd0: first_factor = 13'sd1;
      4'd1, 4'd4, 4'd5, 4'd7: first_factor = regressor_u;
      4'd2, 4'd6, 4'd8: first_factor = row_w;
      default: first_factor = regressor_v;
    endcase
    case (pass)
      4'd1: second_factor = regressor_u;
      4'd2, 4'd4: second_factor = row_w;
      4'd3, 4'd5, 4'd6: second_factor = regressor_v;
      default: second_factor = 13'(regressor_offset);
    endcase
  end

  // Feed theta3 v and r^2 K for weights, or w phi_j and w phi_j phi_k for sums
  always_comb begin
    if (state == PROLOGUE) begin
      case (prologue_step)
        3'd0: begin
          wide_a = theta[2];
          wide_b = row_step;
        end
        3'd1: begin
          wide_a = theta[1];
          wide_b = row_step_back;
        end
        3'd2: begin
          wide_a = theta[1];
          wide_b = column_step;
        end
        3'd3: begin
          wide_a = theta[0];
          wide_b = 13'sd1;
        end
        3'd4: begin
          wide_a = theta[1];
          wide_b = column_origin;
        end
        default: begin
          wide_a = theta[2];
          wide_b = row_origin;
        end
      endcase
    end else if (weights_phase) begin
      wide_a = theta[3];
      wide_b = regressor_v;
    end else begin
      wide_a = 32'(stage4_weighted);
      wide_b = stage4_factor;
    end
  end

  always_comb begin
    if (weights_phase) begin
      narrow_a = signed'({1'b0, stage6_square});
      narrow_b = signed'({1'b0, tukey_scale});
    end else begin
      narrow_a = signed'({8'h00, regressor_weight});
      narrow_b = 24'(first_factor);
    end
  end

  fit_multiplier #(
    .A_WIDTH       (32),
    .B_WIDTH       (13),
    .SPLIT         (6),
    .PRODUCT_WIDTH (44)
  ) u_wide_multiplier (
    .clk     (fit_clk),
    .a       (wide_a),
    .b       (wide_b),
    .product (wide_product)
  );

  fit_multiplier #(
    .A_WIDTH       (17),
    .B_WIDTH       (24),
    .SPLIT         (12),
    .PRODUCT_WIDTH (24)
  ) u_narrow_multiplier (
    .clk     (fit_clk),
    .a       (narrow_a),
    .b       (narrow_b),
    .product (narrow_product)
  );

  // Carry the second factor and step the linear part
  logic signed [44:0] linear_sum;
  logic               linear_clear;

  assign linear_clear = (state == PROLOGUE) && ((prologue_step == 3'd1) || (prologue_step == 3'd4));
  assign linear_sum = (linear_clear ? 45'sd0 : linear_term) + 45'(wide_product);

  always_ff @(posedge fit_clk) begin
    stage3_included <= regressor_included;
    stage3_offset <= regressor_offset;
    stage3_factor <= second_factor;
  end

  always_ff @(posedge fit_clk) begin
    if (state == PROLOGUE) begin
      case (prologue_step)
        3'd1, 3'd4, 3'd5, 3'd6: linear_term <= linear_sum;
        3'd2: linear_row_step <= 43'(linear_sum);
        3'd3: linear_patch_step <= 38'(wide_product);
        default: begin
        end
      endcase
    end else if (weights_phase && stage3_valid) begin
      if (linear_patch == 5'd23) begin
        linear_term <= linear_term + 45'(linear_row_step);
      end else begin
        linear_term <= linear_term + 45'(linear_patch_step);
      end
    end
  end

  always_ff @(posedge fit_clk) begin
    if (state == PHASE_START) begin
      linear_patch <= '0;
    end else if (stage3_valid) begin
      linear_patch <= linear_patch + 5'd1;
    end
  end

  // Register the weighted regressor or the prediction
  always_ff @(posedge fit_clk) begin
    stage4_included <= stage3_included;
    stage4_offset <= stage3_offset;
    stage4_factor <= stage3_factor;
    stage4_weighted <= narrow_product[21:0];
    stage4_prediction <= linear_sum;
  end

  // Compare the residual with the cut-off
  logic signed [33:0] residual;
  logic signed [33:0] cutoff;
  logic               residual_inside;
  logic [7:0]         residual_magnitude;

  assign residual = 34'(stage4_offset) - 34'(stage4_prediction >>> THETA_FRACTION);
  assign cutoff = 34'(tukey_cutoff);
  assign residual_inside = (residual < cutoff) && (residual > -cutoff);
  assign residual_magnitude = residual[33] ? 8'(-residual) : residual[7:0];

  always_ff @(posedge fit_clk) begin
    stage5_keep <= stage4_included && residual_inside;
    stage5_magnitude <= residual_magnitude;
  end

  // Square the residual
  always_ff @(posedge fit_clk) begin
    stage6_keep <= stage5_keep;
    stage6_square <= 16'(stage5_magnitude) * 16'(stage5_magnitude);
  end

  // Take t = (r^2 K) >> 16 from the narrow multiplier
  always_ff @(posedge fit_clk) begin
    stage7_keep <= stage6_keep;
    stage8_keep <= stage7_keep;
    stage8_taper <= narrow_product[23:16];
  end

  // Write the Tukey weight ((256 - t)^2) >> 8 into the buffer
  logic [8:0]  taper_complement;
  logic [17:0] taper_square;

  assign taper_complement = 9'd256 - 9'(stage8_taper);
  assign taper_square = 18'(taper_complement) * 18'(taper_complement);

  always_ff @(posedge fit_clk) begin
    if (state == PHASE_START) begin
      weight_patch <= '0;
    end else if (stage8_valid) begin
      weight_patch <= weight_patch + 5'd1;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (weights_phase && stage8_valid) begin
      weight_buffer[weight_patch] <= stage8_keep ? taper_square[16:8] : 9'd0;
    end
  end

  // Advance the stage valid bits
  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      position_valid <= 1'b0;
      regressor_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
    end else begin
      fetch_valid <= fit_read_valid;
      position_valid <= fetch_valid;
      regressor_valid <= position_valid;
      stage3_valid <= regressor_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
    end
  end

  // Count weighted records, rows and columns in the first pass
  always_ff @(posedge fit_clk) begin
    if ((state == PASS_START) && (pass == 4'd0)) begin
      weighted_count <= '0;
      rows_seen <= '0;
      columns_seen <= '0;
    end else if (regressor_valid && !weights_phase && (pass == 4'd0) && (regressor_weight != '0)) begin
      weighted_count <= weighted_count + 9'd1;
      if (rows_seen == 2'd0) begin
        first_row <= row;
        rows_seen <= 2'd1;
      end else if ((rows_seen == 2'd1) && (row != first_row)) begin
        rows_seen <= 2'd2;
      end
      if (columns_seen == 2'd0) begin
        first_column <= regressor_patch;
        columns_seen <= 2'd1;
      end else if ((columns_seen == 2'd1) && (regressor_patch != first_column)) begin
        second_column <= regressor_patch;
        columns_seen <= 2'd2;
      end else if ((columns_seen == 2'd2) && (regressor_patch != first_column) && (regressor_patch != second_column)) begin
        columns_seen <= 2'd3;
      end
    end
  end

  // Accumulate the sums and write the solver's updates in place
  logic [3:0]         first_target;
  logic [3:0]         second_target;
  logic signed [48:0] update_difference;
  logic signed [31:0] update_value;

  always_comb begin
    case (pass)
      4'd0: second_target = ENTRY_B0[3:0];
      4'd1: second_target = ENTRY_A11[3:0];
      4'd2: second_target = ENTRY_A22[3:0];
      4'd3: second_target = ENTRY_A33[3:0];
      4'd4: second_target = ENTRY_A12[3:0];
      4'd5: second_target = ENTRY_A13[3:0];
      4'd6: second_target = ENTRY_A23[3:0];
      4'd7: second_target = 4'd11;
      4'd8: second_target = 4'd12;
      default: second_target = 4'd13;
    endcase
  end

  assign first_target = pass;
  assign update_difference = 49'(read_value) - 49'(multiply_product >>> MULTIPLIER_FRACTION);
  assign update_value = saturate32(update_difference);

  always_ff @(posedge fit_clk) begin
    if ((state == PASS_START) && (pass == 4'd0)) begin
      for (int index = 0; index < 14; index++) begin
        accumulator[index] <= '0;
      end
    end else if (state == NORMALIZE) begin
      if (!all_fit) begin
        for (int index = 0; index < 14; index++) begin
          accumulator[index] <= accumulator[index] >>> 1;
        end
      end
    end else if (state == UPDATE_WRITE) begin
      if (read_entry < ENTRY_M21) begin
        accumulator[read_entry[3:0]] <= 40'(update_value);
      end
    end else begin
      if (stage4_valid && !weights_phase && (pass < 4'd4)) begin
        accumulator[first_target] <= accumulator[first_target] + 40'(stage4_weighted);
      end
      if (stage5_valid && !weights_phase) begin
        accumulator[second_target] <= accumulator[second_target] + 40'(wide_product);
      end
    end
  end

  // Copy the entries below the diagonal and the diagonal before elimination
  always_ff @(posedge fit_clk) begin
    if ((state == NORMALIZE) && all_fit) begin
      lower_entry[0] <= accumulator[ENTRY_A12[3:0]][31:0];
      lower_entry[1] <= accumulator[ENTRY_A13[3:0]][31:0];
      lower_entry[2] <= accumulator[ENTRY_A23[3:0]][31:0];
      diagonal[0] <= accumulator[ENTRY_A11[3:0]][31:0];
      diagonal[1] <= accumulator[ENTRY_A22[3:0]][31:0];
      diagonal[2] <= accumulator[ENTRY_A33[3:0]][31:0];
    end else if ((state == UPDATE_WRITE) && (read_entry >= ENTRY_M21)) begin
      lower_entry[2'(read_entry - ENTRY_M21)] <= update_value;
    end
  end

  // Pack the result
  assign fit_result = {
    1'b0,
    status,
    solves_completed == 3'(SOLVES),
    solves_completed,
    records_used,
    frame_number,
    saturate24(theta[3]),
    saturate24(theta[2]),
    saturate24(theta[1]),
    saturate24(theta[0])
  };

  // Check the multiplier timing at elaboration
  if (MULTIPLY_CYCLES < 1) begin : g_multiply_cycles
    $error("MULTIPLY_CYCLES must be at least 1");
  end

  if (MULTIPLY_CYCLES > MULTIPLY_CYCLE_BUDGET) begin : g_multiply_budget
    $error("MULTIPLY_CYCLES %0d exceeds its budget of %0d cycles", MULTIPLY_CYCLES, MULTIPLY_CYCLE_BUDGET);
  end

  // Multicycle contract of the solver multiplier: the product is captured exactly
  // MULTIPLY_CYCLES cycles after the load, and the operands hold in between
  multiply_capture_on_time: assert property (@(posedge clk) disable iff (!rst_n) $past(multiply_load, MULTIPLY_CYCLES) |-> multiply_capture);
  multiply_capture_only_after_load: assert property (@(posedge clk) disable iff (!rst_n) multiply_capture |-> $past(multiply_load, MULTIPLY_CYCLES));

  for (genvar held = 2; held <= MULTIPLY_CYCLES; held++) begin : g_operands_held
    multiply_operands_stable: assert property (@(posedge clk) disable iff (!rst_n) $past(multiply_load, held) |-> ($stable(multiply_operand_a) && $stable(multiply_operand_b)));
  end

  // Check the interface and the sequence
  logic [17:0] fit_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_cycles <= '0;
    end else if (fit_start) begin
      fit_cycles <= '0;
    end else if (fit_busy) begin
      fit_cycles <= fit_cycles + 18'd1;
    end
  end

  fit_within_limit: assert property (@(posedge clk) disable iff (!rst_n) fit_busy |-> (fit_cycles < 18'(FIT_CYCLE_LIMIT)));
  start_when_idle: assume property (@(posedge clk) disable iff (!rst_n) fit_start |-> !fit_busy);
  data_only_when_read: assert property (@(posedge clk) disable iff (!rst_n) fit_read_valid |-> (outstanding != 2'd0));
  busy_after_start: assert property (@(posedge clk) disable iff (!rst_n) $past(fit_start) |-> fit_busy);
  done_ends_busy: assert property (@(posedge clk) disable iff (!rst_n) fit_done |-> !fit_busy);

endmodule
