// Fit unit

module fit_unit
  import calibrator_pkg::*;
  import solver_timing_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         fit_start,
  input  logic [15:0]  fit_frame_number,
  input  settings_t    match_settings,
  output logic         fit_busy,
  output logic         status_busy,
  output logic         fit_read,
  input  logic         fit_read_grant,
  output logic [8:0]   fit_read_address,
  input  logic         fit_read_valid,
  input  logic [31:0]  fit_read_data,
  output logic         fit_done,
  output logic [127:0] fit_result
);

  localparam int TIMER_BITS = $clog2(MULTIPLY_CYCLES + 1);

  // The sums pass the head of a ring of 20 registers once every 20 cycles, and a record
  // takes a frame of three turns
  localparam int RING_SLOTS = 20;
  localparam logic [4:0] LAST_SLOT = 5'(RING_SLOTS - 1);
  localparam logic [5:0] LAST_STEP = 6'(3 * RING_SLOTS - 1);

  // The next record's data land at the earliest in the step that loads the frame's own
  // offset for the last time, which still takes the old value
  localparam logic [5:0] LAST_OFFSET_STEP = 6'd51;
  localparam logic [5:0] READ_STEP = LAST_OFFSET_STEP - 6'd4;

  // Ring slots of M and q. The six sums that elimination both updates and reads unchanged
  // are accumulated twice, as the updated entry and as the copy (the lower entry or D_k).
  localparam logic [4:0] SLOT_M00 = 5'd6;
  localparam logic [4:0] SLOT_M01 = 5'd18;
  localparam logic [4:0] SLOT_M02 = 5'd9;
  localparam logic [4:0] SLOT_M03 = 5'd10;
  localparam logic [4:0] SLOT_M11 = 5'd2;
  localparam logic [4:0] SLOT_M12 = 5'd7;
  localparam logic [4:0] SLOT_M13 = 5'd4;
  localparam logic [4:0] SLOT_M21 = 5'd5;
  localparam logic [4:0] SLOT_M22 = 5'd19;
  localparam logic [4:0] SLOT_M23 = 5'd12;
  localparam logic [4:0] SLOT_M31 = 5'd3;
  localparam logic [4:0] SLOT_M32 = 5'd11;
  localparam logic [4:0] SLOT_M33 = 5'd15;
  localparam logic [4:0] SLOT_D1 = 5'd1;
  localparam logic [4:0] SLOT_D2 = 5'd17;
  localparam logic [4:0] SLOT_D3 = 5'd14;
  localparam logic [4:0] SLOT_Q0 = 5'd8;
  localparam logic [4:0] SLOT_Q1 = 5'd0;
  localparam logic [4:0] SLOT_Q2 = 5'd16;
  localparam logic [4:0] SLOT_Q3 = 5'd13;

  typedef enum logic [4:0] {
    IDLE,
    SCALE_LOAD,
    SCALE_STORE,
    SCALE_DIVIDE,
    SCALE_WAIT,
    SOLVE_START,
    ACCUMULATE,
    NORMALIZE,
    PIVOT_LOAD,
    PIVOT_TEST,
    FACTOR_DIVISOR,
    FACTOR,
    UPDATE_LOAD,
    UPDATE_WRITE,
    BACK_START,
    BACK_LOAD,
    BACK_ACCUMULATE,
    BACK_DIVIDE,
    BACK_WAIT,
    SOLVE_END,
    FINISH
  } state_t;

  typedef enum logic [3:0] {
    A_KEEP,
    A_COLUMN,
    A_THETA,
    A_RESIDUAL,
    A_PRODUCT,
    A_TAPER,
    A_WEIGHT,
    A_CUTOFF,
    A_FRACTION,
    A_QUOTIENT
  } operand_a_t;

  typedef enum logic [3:0] {
    B_HEAD,
    B_COLUMN,
    B_ROW,
    B_CROSS,
    B_OFFSET,
    B_ONE,
    B_SCALE,
    B_RESIDUAL,
    B_TAPER,
    B_CUTOFF
  } operand_b_t;

  typedef enum logic [1:0] {
    LEFT_NONE,
    LEFT_HEAD,
    LEFT_SUM,
    LEFT_OFFSET
  } left_t;

  typedef enum logic [1:0] {
    RIGHT_NONE,
    RIGHT_PRODUCT,
    RIGHT_BACK,
    RIGHT_UPDATE
  } right_t;

  typedef enum logic [1:0] {
    WRITE_HOLD,
    WRITE_TOTAL,
    WRITE_SATURATED,
    WRITE_HALVED
  } ring_write_t;

  // Locate entry (row, col) of M, whose row 0 and column 0 never change
  function automatic logic [4:0] matrix_slot(logic [1:0] row, logic [1:0] col);
    case ({row, col})
      4'b0000: return SLOT_M00;
      4'b0001: return SLOT_M01;
      4'b0100: return SLOT_M01;
      4'b0010: return SLOT_M02;
      4'b1000: return SLOT_M02;
      4'b0011: return SLOT_M03;
      4'b1100: return SLOT_M03;
      4'b0101: return SLOT_M11;
      4'b0110: return SLOT_M12;
      4'b0111: return SLOT_M13;
      4'b1001: return SLOT_M21;
      4'b1010: return SLOT_M22;
      4'b1011: return SLOT_M23;
      4'b1101: return SLOT_M31;
      4'b1110: return SLOT_M32;
      default: return SLOT_M33;
    endcase
  endfunction

  function automatic logic [4:0] right_slot(logic [1:0] row);
    case (row)
      2'd0: return SLOT_Q0;
      2'd1: return SLOT_Q1;
      2'd2: return SLOT_Q2;
      default: return SLOT_Q3;
    endcase
  endfunction

  function automatic logic [4:0] diagonal_slot(logic [1:0] row);
    case (row)
      2'd0: return SLOT_M00;
      2'd1: return SLOT_D1;
      2'd2: return SLOT_D2;
      default: return SLOT_D3;
    endcase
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

  function automatic logic signed [31:0] saturate32(logic signed [52:0] value);
    if (value > 53'sd2147483647) begin
      return 32'sh7FFF_FFFF;
    end
    if (value < -53'sd2147483648) begin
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
    .enable      (~rst_n | fit_start | fit_busy),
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
  logic signed [12:0] row_origin;
  logic signed [12:0] row_step;

  assign column_origin = signed'({2'b00, patch_x0, 3'b000}) - 13'sd632;
  assign column_step = signed'({7'b0000000, patch_x_step, 3'b000});
  assign row_origin = signed'({3'b000, grid_y0}) - 13'sd476;
  assign row_step = signed'({7'b0000000, grid_y_step});

  // Count solves and the solver indices
  logic [2:0] solves_completed;
  logic [1:0] pivot_index;
  logic [1:0] row_index;
  logic [2:0] column_index;

  // Hold the result fields
  logic [1:0] status;
  logic [8:0] records_used;

  // Hold the ring of sums, theta, the running sum and the Tukey scale
  logic signed [39:0] ring [RING_SLOTS];
  logic [4:0]         slot;
  logic signed [39:0] head;
  logic signed [31:0] head_value;
  logic signed [39:0] head_next;
  logic signed [31:0] theta [4];
  logic signed [52:0] sum;
  logic [22:0]        tukey_scale;

  assign head = ring[0];
  assign head_value = head[31:0];

  // Share one multiplier and one divider
  logic signed [31:0]    multiply_operand_a;
  logic signed [31:0]    multiply_operand_b;
  logic signed [63:0]    multiply_product;
  logic [TIMER_BITS-1:0] multiply_timer;
  logic                  multiply_load;
  logic                  multiply_capture;
  operand_a_t            a_select;
  operand_b_t            b_select;
  logic [1:0]            theta_index;
  logic signed [31:0]    load_a;
  logic signed [31:0]    load_b;

  logic                  divider_start;
  logic signed [47:0]    divider_dividend;
  logic                  divider_busy;
  logic signed [31:0]    divider_quotient;

  // Select the adder inputs and the ring write
  left_t       left_select;
  right_t      right_select;
  logic        subtract;
  logic        carry_in;
  ring_write_t ring_write;

  // Track the record being fetched and the one in its frame
  logic               read_granted;
  logic               record_pending;
  logic               record_ready;
  logic               record_included;
  logic signed [8:0]  record_offset;
  logic               frame_running;
  logic               frame_begin;
  logic [5:0]         step;
  logic               first_record;
  logic               last_record;
  logic [3:0]         record_row;
  logic [4:0]         record_patch;
  logic signed [12:0] column_u;
  logic signed [12:0] row_w;
  logic signed [12:0] cross_term;
  logic [8:0]         weight;
  logic [8:0]         weight_next;

  // Count weighted records and their coverage
  logic [8:0] weighted_count;
  logic [3:0] first_row;
  logic [1:0] rows_seen;
  logic [4:0] first_column;
  logic [4:0] second_column;
  logic [1:0] columns_seen;

  // Normalize the sums
  logic shift_active;
  logic unfit_seen;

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

  // Copy busy for STATUS with the synchronous reset, because the configuration
  // domain samples it and must not see it fall in mid-cycle
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      status_busy <= 1'b0;
    end else if (fit_start) begin
      status_busy <= 1'b1;
    end else if (state == FINISH) begin
      status_busy <= 1'b0;
    end
  end

  // Find the ring slot that the solver waits for
  logic [4:0] target_slot;
  logic       target_ready;

  always_comb begin
    case (state)
      PIVOT_LOAD: target_slot = diagonal_slot(pivot_index);
      PIVOT_TEST: target_slot = matrix_slot(pivot_index, pivot_index);
      FACTOR_DIVISOR: target_slot = matrix_slot(pivot_index, pivot_index);
      FACTOR: target_slot = matrix_slot(row_index, pivot_index);
      UPDATE_LOAD: target_slot = column_index[2] ? right_slot(pivot_index) : matrix_slot(pivot_index, column_index[1:0]);
      UPDATE_WRITE: target_slot = column_index[2] ? right_slot(row_index) : matrix_slot(row_index, column_index[1:0]);
      BACK_START: target_slot = right_slot(pivot_index);
      BACK_LOAD: target_slot = matrix_slot(pivot_index, column_index[1:0]);
      BACK_DIVIDE: target_slot = matrix_slot(pivot_index, pivot_index);
      default: target_slot = '0;
    endcase
  end

  assign target_ready = (slot == target_slot) && (multiply_timer == '0) && !divider_busy;

  // Decode the record frame and the solver steps
  always_comb begin
    multiply_load = 1'b0;
    a_select = A_KEEP;
    b_select = B_HEAD;
    theta_index = column_index[1:0];
    ring_write = WRITE_HOLD;
    divider_start = 1'b0;
    divider_dividend = 48'(signed'({head_value, 4'h0}));
    case (state)
      SCALE_LOAD: begin
        multiply_load = 1'b1;
        a_select = A_CUTOFF;
        b_select = B_CUTOFF;
      end

      // Park c^2 in the ring, from where operand b takes it as the divisor
      SCALE_STORE: begin
        if ((slot == '0) && (multiply_timer == '0)) begin
          ring_write = WRITE_TOTAL;
        end
      end
      SCALE_DIVIDE: begin
        divider_dividend = 48'sd4096;
        if (slot == '0) begin
          multiply_load = 1'b1;
          divider_start = 1'b1;
        end
      end

      // Weight the record in steps 0 to 21, then add its 20 products to the ring. Each
      // product is captured two cycles after its load and stays until the next capture, and
      // each sum is added in a step whose slot (step mod 20) is that sum's ring slot.
      ACCUMULATE: begin
        if (frame_running) begin
          case (step)
            6'd0: begin
              multiply_load = 1'b1;
              a_select = A_COLUMN;
              b_select = B_ROW;
            end
            6'd2: begin
              multiply_load = 1'b1;
              a_select = A_THETA;
              b_select = B_ONE;
              theta_index = 2'd0;
            end
            6'd4: begin
              multiply_load = 1'b1;
              a_select = A_THETA;
              b_select = B_CROSS;
              theta_index = 2'd3;
            end
            6'd6: begin
              multiply_load = 1'b1;
              a_select = A_THETA;
              b_select = B_COLUMN;
              theta_index = 2'd1;
            end
            6'd8: begin
              multiply_load = 1'b1;
              a_select = A_THETA;
              b_select = B_ROW;
              theta_index = 2'd2;
            end
            6'd12: begin
              multiply_load = 1'b1;
              a_select = A_RESIDUAL;
              b_select = B_RESIDUAL;
            end
            6'd15: begin
              multiply_load = 1'b1;
              a_select = A_PRODUCT;
              b_select = B_SCALE;
            end
            6'd18: begin
              multiply_load = 1'b1;
              a_select = A_TAPER;
              b_select = B_TAPER;
            end
            6'd22: begin
              multiply_load = 1'b1;
              a_select = A_WEIGHT;
              b_select = B_ONE;
            end
            6'd24: begin
              multiply_load = 1'b1;
              a_select = A_WEIGHT;
              b_select = B_OFFSET;
            end
            6'd26: begin
              multiply_load = 1'b1;
              a_select = A_WEIGHT;
              b_select = B_CROSS;
            end
            6'd29: begin
              multiply_load = 1'b1;
              a_select = A_PRODUCT;
              b_select = B_OFFSET;
            end
            6'd31: begin
              multiply_load = 1'b1;
              b_select = B_CROSS;
            end
            6'd33: begin
              multiply_load = 1'b1;
              a_select = A_WEIGHT;
              b_select = B_COLUMN;
            end
            6'd36: begin
              multiply_load = 1'b1;
              a_select = A_PRODUCT;
              b_select = B_OFFSET;
            end
            6'd38: begin
              multiply_load = 1'b1;
              b_select = B_COLUMN;
            end
            6'd40: begin
              multiply_load = 1'b1;
              b_select = B_CROSS;
            end
            6'd42: begin
              multiply_load = 1'b1;
              b_select = B_ROW;
            end
            6'd45: begin
              multiply_load = 1'b1;
              a_select = A_WEIGHT;
              b_select = B_ROW;
            end
            6'd48: begin
              multiply_load = 1'b1;
              a_select = A_PRODUCT;
              b_select = B_CROSS;
            end
            6'd51: begin
              multiply_load = 1'b1;
              b_select = B_OFFSET;
            end
            6'd54: begin
              multiply_load = 1'b1;
              b_select = B_ROW;
            end
            default: begin
            end
          endcase

          // Add each product to the sum at the head, which the first record overwrites
          case (step)
            6'd26, 6'd28, 6'd30, 6'd33, 6'd34, 6'd35, 6'd38, 6'd40, 6'd41, 6'd42, 6'd43, 6'd44, 6'd45,
            6'd47, 6'd49, 6'd51, 6'd52, 6'd56, 6'd57, 6'd59: begin
              ring_write = WRITE_TOTAL;
            end
            default: begin
            end
          endcase
        end
      end

      NORMALIZE: begin
        if (shift_active) begin
          ring_write = WRITE_HALVED;
        end
      end

      // Eliminate below each pivot
      PIVOT_LOAD: begin
        if (target_ready) begin
          multiply_load = 1'b1;
          a_select = A_FRACTION;
        end
      end
      FACTOR_DIVISOR: begin
        if (target_ready) begin
          multiply_load = 1'b1;
        end
      end
      FACTOR: begin
        if (target_ready) begin
          divider_start = 1'b1;
        end
      end
      UPDATE_LOAD: begin
        if (target_ready) begin
          multiply_load = 1'b1;
          a_select = A_QUOTIENT;
        end
      end
      UPDATE_WRITE: begin
        if (target_ready) begin
          ring_write = WRITE_SATURATED;
        end
      end

      // Back-substitute from theta3 down
      BACK_LOAD: begin
        if (target_ready) begin
          multiply_load = 1'b1;
          a_select = A_THETA;
        end
      end
      BACK_DIVIDE: begin
        divider_dividend = saturate48(sum);
        if (target_ready) begin
          multiply_load = 1'b1;
          divider_start = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // Select the adder inputs by state, and in a frame by step. The running sum takes the
  // total every cycle, so the default adds nothing to it. In a frame it sums theta . phi
  // in the odd steps up to 11 and holds r until step 21, and the ring takes the total only
  // in the steps decoded above.
  logic weight_steps;

  assign weight_steps = (step < 6'd22);

  always_comb begin
    left_select = LEFT_SUM;
    right_select = RIGHT_NONE;
    subtract = 1'b0;
    case (state)
      SCALE_STORE: begin
        left_select = LEFT_NONE;
        right_select = RIGHT_PRODUCT;
      end
      ACCUMULATE: begin
        if (weight_steps) begin
          if (step == 6'd5) begin
            left_select = LEFT_OFFSET;
          end
          if ((step < 6'd12) && step[0]) begin
            right_select = RIGHT_PRODUCT;
          end
        end else begin
          left_select = first_record ? LEFT_NONE : LEFT_HEAD;
          right_select = RIGHT_PRODUCT;
        end
      end
      PIVOT_TEST, UPDATE_WRITE: begin
        left_select = LEFT_HEAD;
        right_select = RIGHT_UPDATE;
        subtract = 1'b1;
      end

      // Follow the head until q_k passes, then subtract each product once it is captured
      BACK_START: begin
        left_select = LEFT_HEAD;
      end
      BACK_ACCUMULATE: begin
        if (multiply_timer == '0) begin
          right_select = RIGHT_BACK;
          subtract = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // The pivot test takes P - floor(D pf / 256) and borrows one more where D pf / 256 has a
  // fraction, so the total is negative exactly where 256 P < D pf
  assign carry_in = subtract && !((state == PIVOT_TEST) && (multiply_product[15:8] != '0));

  // Select the multiplier operands
  logic signed [31:0] taper_operand;
  logic signed [31:0] residual_operand;

  assign taper_operand = signed'({24'hFF_FFFF, multiply_product[23:16]});
  assign residual_operand = 32'(signed'(sum[20:12]));

  always_comb begin
    case (a_select)
      A_COLUMN: load_a = 32'(column_u);
      A_THETA: load_a = theta[theta_index];
      A_RESIDUAL: load_a = residual_operand;
      A_PRODUCT: load_a = multiply_product[31:0];
      A_TAPER: load_a = taper_operand;
      A_WEIGHT: load_a = 32'(weight);
      A_CUTOFF: load_a = 32'(tukey_cutoff);
      A_FRACTION: load_a = 32'({pivot_fraction, 8'h00});
      default: load_a = divider_quotient;
    endcase
  end

  always_comb begin
    case (b_select)
      B_COLUMN: load_b = 32'(column_u);
      B_ROW: load_b = 32'(row_w);
      B_CROSS: load_b = 32'(cross_term);
      B_OFFSET: load_b = 32'(record_offset);
      B_ONE: load_b = 32'sd1;
      B_SCALE: load_b = 32'(tukey_scale);
      B_RESIDUAL: load_b = residual_operand;
      B_TAPER: load_b = taper_operand;
      B_CUTOFF: load_b = 32'(tukey_cutoff);
      default: load_b = head_value;
    endcase
  end

  assign multiply_capture = (multiply_timer == TIMER_BITS'(1));

  // The product path is a multicycle path: the operands hold until the capture. Operand b
  // also holds the divisor while the divider runs.
  always_ff @(posedge fit_clk) begin
    if (multiply_load && (a_select != A_KEEP)) begin
      multiply_operand_a <= load_a;
    end
    if (multiply_load) begin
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

  fit_divider u_divider (
    .clk      (fit_clk),
    .rst_n    (rst_n),
    .divisor  (multiply_operand_b[30:0]),
    .start    (divider_start),
    .dividend (divider_dividend),
    .busy     (divider_busy),
    .quotient (divider_quotient)
  );

  // Add or subtract a product, plain or shifted, to the head, the running sum or the offset
  logic signed [9:0]  offset_negated;
  logic signed [52:0] left_value;
  logic signed [52:0] right_value;

  assign offset_negated = -10'(record_offset);
  logic [53:0]        total_carry;
  logic signed [52:0] total;

  always_comb begin
    case (left_select)
      LEFT_HEAD: left_value = 53'(head);
      LEFT_SUM: left_value = sum;
      LEFT_OFFSET: left_value = 53'(signed'({offset_negated, 12'h000}));
      default: left_value = '0;
    endcase
    case (right_select)
      RIGHT_PRODUCT: right_value = multiply_product[52:0];
      RIGHT_BACK: right_value = 53'(multiply_product >>> THETA_FRACTION);
      RIGHT_UPDATE: right_value = 53'(multiply_product >>> MULTIPLIER_FRACTION);
      default: right_value = '0;
    endcase
  end

  // Carry the subtraction's +1 in below the lowest bit
  assign total_carry = {left_value, 1'b1} + {right_value ^ {53{subtract}}, carry_in};
  assign total = total_carry[53:1];

  always_comb begin
    case (ring_write)
      WRITE_SATURATED: head_next = 40'(saturate32(total));
      WRITE_HALVED: head_next = head >>> 1;
      WRITE_TOTAL: head_next = total[39:0];
      default: head_next = head;
    endcase
  end

  // Turn the ring every cycle, writing the head back at the tail
  always_ff @(posedge fit_clk) begin
    for (int index = 0; index < RING_SLOTS - 1; index++) begin
      ring[index] <= ring[index + 1];
    end
    ring[RING_SLOTS - 1] <= head_next;
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == LAST_SLOT) begin
      slot <= '0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  always_ff @(posedge fit_clk) begin
    sum <= total;
  end

  // Sequence the fit
  logic pivot_failed;
  logic count_failed;
  logic coverage_failed;
  logic head_fits;

  assign pivot_failed = (head_value <= 32'sd0) || total[52];
  assign count_failed = weighted_count < min_records;
  assign coverage_failed = (rows_seen < 2'd2) || (columns_seen < 2'd3);
  assign head_fits = fits_solver(shift_active ? (head >>> 1) : head);

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      solves_completed <= '0;
      status <= '0;
      records_used <= '0;
      pivot_index <= '0;
      row_index <= '0;
      column_index <= '0;
      shift_active <= 1'b0;
      unfit_seen <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fit_start) begin
            solves_completed <= '0;
            status <= '0;
            records_used <= '0;
            state <= SCALE_LOAD;
          end
        end

        // Compute the Tukey scale once a fit
        SCALE_LOAD: state <= SCALE_STORE;
        SCALE_STORE: begin
          if ((slot == '0) && (multiply_timer == '0)) begin
            state <= SCALE_DIVIDE;
          end
        end
        SCALE_DIVIDE: begin
          if (slot == '0) begin
            state <= SCALE_WAIT;
          end
        end
        SCALE_WAIT: begin
          if (!divider_busy) begin
            state <= SOLVE_START;
          end
        end

        // Run one frame per record, then check the count and coverage
        SOLVE_START: state <= ACCUMULATE;
        ACCUMULATE: begin
          if (frame_running && (step == LAST_STEP) && last_record) begin
            if (count_failed || coverage_failed) begin
              status <= count_failed ? 2'(FIT_FEW_RECORDS) : 2'(FIT_COVERAGE);
              state <= FINISH;
            end else begin
              shift_active <= 1'b0;
              unfit_seen <= 1'b0;
              state <= NORMALIZE;
            end
          end
        end

        // Halve every sum for one turn while any of them does not fit
        NORMALIZE: begin
          if (slot == LAST_SLOT) begin
            if (unfit_seen || !head_fits) begin
              shift_active <= 1'b1;
              unfit_seen <= 1'b0;
            end else begin
              pivot_index <= '0;
              state <= PIVOT_LOAD;
            end
          end else if (!head_fits) begin
            unfit_seen <= 1'b1;
          end
        end

        // Eliminate below each pivot
        PIVOT_LOAD: begin
          if (target_ready) begin
            state <= PIVOT_TEST;
          end
        end
        PIVOT_TEST: begin
          if (target_ready) begin
            if (pivot_failed) begin
              status <= 2'(FIT_PIVOT);
              state <= FINISH;
            end else if (pivot_index == 2'd3) begin
              state <= BACK_START;
            end else begin
              row_index <= pivot_index + 2'd1;
              state <= FACTOR_DIVISOR;
            end
          end
        end
        FACTOR_DIVISOR: begin
          if (target_ready) begin
            state <= FACTOR;
          end
        end
        FACTOR: begin
          if (target_ready) begin
            column_index <= 3'(pivot_index) + 3'd1;
            state <= UPDATE_LOAD;
          end
        end
        UPDATE_LOAD: begin
          if (target_ready) begin
            state <= UPDATE_WRITE;
          end
        end
        UPDATE_WRITE: begin
          if (target_ready) begin
            if (!column_index[2]) begin
              column_index <= column_index + 3'd1;
              state <= UPDATE_LOAD;
            end else if (row_index != 2'd3) begin
              row_index <= row_index + 2'd1;
              state <= FACTOR_DIVISOR;
            end else begin
              pivot_index <= pivot_index + 2'd1;
              state <= PIVOT_LOAD;
            end
          end
        end

        // Back-substitute from theta3 down
        BACK_START: begin
          if (target_ready) begin
            column_index <= 3'(pivot_index) + 3'd1;
            state <= (pivot_index == 2'd3) ? BACK_DIVIDE : BACK_LOAD;
          end
        end
        BACK_LOAD: begin
          if (target_ready) begin
            state <= BACK_ACCUMULATE;
          end
        end
        BACK_ACCUMULATE: begin
          if (multiply_timer == '0) begin
            column_index <= column_index + 3'd1;
            state <= (column_index == 3'd3) ? BACK_DIVIDE : BACK_LOAD;
          end
        end
        BACK_DIVIDE: begin
          if (target_ready) begin
            state <= BACK_WAIT;
          end
        end
        BACK_WAIT: begin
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
          state <= (solves_completed == 3'(SOLVES - 1)) ? FINISH : SOLVE_START;
        end

        FINISH: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Tukey scale K = 2^24 / c^2, which is 2^24 at c = 1 and is then kept as 0 because only
  // r = 0 passes that cut-off
  always_ff @(posedge fit_clk) begin
    if ((state == SCALE_WAIT) && !divider_busy) begin
      tukey_scale <= divider_quotient[22:0];
    end
  end

  // Write theta from theta3 down. Solve 0 weights every record alike, so theta needs no
  // clearing, and the result shows zeros until a solve completes.
  always_ff @(posedge fit_clk) begin
    if ((state == BACK_WAIT) && !divider_busy) begin
      theta[pivot_index] <= divider_quotient;
    end
  end

  // Request each record once, one ahead of its frame
  assign read_granted = fit_read && fit_read_grant;

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_read <= 1'b0;
      record_pending <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      if (read_granted) begin
        fit_read <= 1'b0;
      end else if ((state == ACCUMULATE) && !record_ready && !record_pending
                   && (fit_read_address != 9'(RECORDS)) && (!frame_running || (step >= READ_STEP))) begin
        fit_read <= 1'b1;
      end
      if (read_granted) begin
        record_pending <= 1'b1;
      end else if (fit_read_valid) begin
        record_pending <= 1'b0;
      end
      if (fit_read_valid) begin
        record_ready <= 1'b1;
      end else if (frame_begin) begin
        record_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge fit_clk) begin
    if (state == SOLVE_START) begin
      fit_read_address <= '0;
    end else if (read_granted) begin
      fit_read_address <= fit_read_address + 9'd1;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (fit_read_valid) begin
      record_included <= fit_read_data[31] && (fit_read_data[16:9] >= conf_threshold);
      record_offset <= signed'(fit_read_data[8:0]);
    end
  end

  // Start a frame at the turn of the ring once its record is in
  assign frame_begin = (state == ACCUMULATE) && (slot == LAST_SLOT) && record_ready;
  assign last_record = (record_row == 4'd15) && (record_patch == 5'd23);

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
      step <= '0;
    end else if (frame_begin) begin
      frame_running <= 1'b1;
      step <= '0;
    end else if (frame_running) begin
      frame_running <= (step != LAST_STEP);
      step <= step + 6'd1;
    end
  end

  // Step the record position at the end of each frame
  always_ff @(posedge fit_clk) begin
    if (state == SOLVE_START) begin
      first_record <= 1'b1;
      record_row <= '0;
      record_patch <= '0;
      column_u <= column_origin;
      row_w <= row_origin;
    end else if (frame_running && (step == LAST_STEP)) begin
      first_record <= 1'b0;
      if (record_patch == 5'd23) begin
        record_row <= record_row + 4'd1;
        record_patch <= '0;
        column_u <= column_origin;
        row_w <= row_w + row_step;
      end else begin
        record_patch <= record_patch + 5'd1;
        column_u <= column_u + column_step;
      end
    end
  end

  // Take v = floor(u w / 1024)
  always_ff @(posedge fit_clk) begin
    if (frame_running && (step == 6'd3)) begin
      cross_term <= multiply_product[22:10];
    end
  end

  // Weight the record: 256 in solve 0, else ((256 - t)^2) >> 8 for a residual inside the
  // cut-off. The running sum ends as theta . phi - 4096 d, whose top bits give -r.
  logic signed [8:0] residual;
  logic [8:0]        residual_magnitude;
  logic              residual_inside;

  assign residual = sum[20:12];
  assign residual_magnitude = residual[8] ? 9'(-residual) : 9'(residual);
  assign residual_inside = ((sum[52:20] == '0) || (sum[52:20] == '1)) && (residual_magnitude < 9'(tukey_cutoff));

  always_comb begin
    if (!record_included) begin
      weight_next = '0;
    end else if (solves_completed == '0) begin
      weight_next = 9'(UNIT_WEIGHT);
    end else if (residual_inside) begin
      weight_next = multiply_product[16:8];
    end else begin
      weight_next = '0;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (frame_running && (step == 6'd21)) begin
      weight <= weight_next;
    end
  end

  // Count weighted records, rows and columns
  always_ff @(posedge fit_clk) begin
    if (state == SOLVE_START) begin
      weighted_count <= '0;
      rows_seen <= '0;
      columns_seen <= '0;
    end else if (frame_running && (step == 6'd21) && (weight_next != '0)) begin
      weighted_count <= weighted_count + 9'd1;
      if (rows_seen == 2'd0) begin
        first_row <= record_row;
        rows_seen <= 2'd1;
      end else if ((rows_seen == 2'd1) && (record_row != first_row)) begin
        rows_seen <= 2'd2;
      end
      if (columns_seen == 2'd0) begin
        first_column <= record_patch;
        columns_seen <= 2'd1;
      end else if ((columns_seen == 2'd1) && (record_patch != first_column)) begin
        second_column <= record_patch;
        columns_seen <= 2'd2;
      end else if ((columns_seen == 2'd2) && (record_patch != first_column) && (record_patch != second_column)) begin
        columns_seen <= 2'd3;
      end
    end
  end

  // Pack the result
  logic [95:0] theta_fields;

  always_comb begin
    theta_fields = '0;
    if (solves_completed != '0) begin
      theta_fields = {saturate24(theta[3]), saturate24(theta[2]), saturate24(theta[1]), saturate24(theta[0])};
    end
  end

  assign fit_result = {
    1'b0,
    status,
    solves_completed == 3'(SOLVES),
    solves_completed,
    records_used,
    frame_number,
    theta_fields
  };

  // Check the multiplier timing at elaboration
  if (MULTIPLY_CYCLES < 1) begin : g_multiply_cycles
    $error("MULTIPLY_CYCLES must be at least 1");
  end

  if (MULTIPLY_CYCLES > MULTIPLY_CYCLE_BUDGET) begin : g_multiply_budget
    $error("MULTIPLY_CYCLES %0d exceeds its budget of %0d cycles", MULTIPLY_CYCLES, MULTIPLY_CYCLE_BUDGET);
  end

  // The record frame places every load and every sum by step for a product that is
  // captured two cycles after its load, so another count needs another frame
  if (MULTIPLY_CYCLES != 2) begin : g_frame_schedule
    $error("the record frame is laid out for MULTIPLY_CYCLES = 2, not %0d", MULTIPLY_CYCLES);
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
  divisor_held_in_operand: assert property (@(posedge clk) disable iff (!rst_n) divider_busy |-> !multiply_load);
  data_only_when_read: assert property (@(posedge clk) disable iff (!rst_n) fit_read_valid |-> record_pending);
  busy_after_start: assert property (@(posedge clk) disable iff (!rst_n) $past(fit_start) |-> fit_busy);
  done_ends_busy: assert property (@(posedge clk) disable iff (!rst_n) fit_done |-> !fit_busy);

  // A frame starts only at the turn of the ring, and keeps its record until the last
  // offset product is loaded
  frame_at_turn: assert property (@(posedge clk) disable iff (!rst_n) frame_begin |-> (!frame_running || (step == LAST_STEP)));
  offset_held_in_frame: assert property (@(posedge clk) disable iff (!rst_n) (frame_running && (step < LAST_OFFSET_STEP)) |-> !fit_read_valid);

endmodule
