// Second pass over a patch's costs

module minimum_second_pass
  import calibrator_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_abort,

  // Best of the patch that just ended
  input  logic        start,
  input  logic [15:0] start_cost,
  input  logic [3:0]  start_v,
  input  logic [4:0]  start_h,
  input  logic [8:0]  start_address,
  input  logic        start_half,

  // Cost store read port
  output logic        store_read,
  output logic [8:0]  store_read_address,
  input  logic [15:0] store_read_data,

  // Finished record
  output logic        busy,
  output logic        record_ready,
  output logic [8:0]  record_address,
  output logic [31:0] record_data
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETUP,
    OFFSET,
    CONFIDENCE,
    FINISHED
  } phase_t;

  localparam logic [7:0] LAST_OFFSET = 8'(SHIFT_COSTS - 1);
  localparam logic [3:0] LAST_V = 4'(VERTICAL_SHIFTS - 1);
  localparam logic [4:0] LAST_H = 5'(HORIZONTAL_SHIFTS - 1);
  localparam int OFFSET_STEPS = 5;
  localparam int CONFIDENCE_STEPS = 8;

  phase_t      phase;
  logic [15:0] best_cost;
  logic [3:0]  best_v;
  logic [4:0]  best_h;

  assign busy = (phase != IDLE);
  assign record_ready = (phase == FINISHED);

  // Latch the patch best
  always_ff @(posedge clk) begin
    if (start) begin
      best_cost <= start_cost;
      best_v <= start_v;
      best_h <= start_h;
      record_address <= start_address;
    end
  end

  // Read the patch's half of the store in address order
  logic [3:0] scan_v;
  logic [4:0] scan_h;
  logic       scan_row_end;

  assign scan_row_end = (scan_h == LAST_H);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read <= 1'b0;
    end else if (frame_abort) begin
      store_read <= 1'b0;
    end else if (start) begin
      store_read <= 1'b1;
    end else if (store_read_address[7:0] == LAST_OFFSET) begin
      store_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store_read_address <= {start_half, 8'd0};
      scan_v <= '0;
      scan_h <= '0;
    end else begin
      store_read_address <= {store_read_address[8], store_read_address[7:0] + 8'd1};
      scan_v <= scan_v + 4'(scan_row_end);
      scan_h <= scan_row_end ? 5'd0 : scan_h + 5'd1;
    end
  end

  // Classify each read against the best
  logic [4:0] vertical_step;
  logic [5:0] horizontal_step;
  logic       vertical_near;
  logic       horizontal_near;
  logic       horizontal_same;

  assign vertical_step = {1'b0, scan_v} - {1'b0, best_v};
  assign horizontal_step = {1'b0, scan_h} - {1'b0, best_h};
  assign vertical_near = (vertical_step == 5'd0) | (vertical_step == 5'd1) | (vertical_step == 5'h1f);
  assign horizontal_near = (horizontal_step == 6'd0) | (horizontal_step == 6'd1) | (horizontal_step == 6'h3f);
  assign horizontal_same = (horizontal_step == 6'd0);

  // Align the class with the read data
  logic        issued_valid;
  logic        issued_candidate;
  logic        issued_minus;
  logic        issued_plus;
  logic        data_valid;
  logic        data_candidate;
  logic        data_minus;
  logic        data_plus;
  logic [15:0] read_data;

  always_ff @(posedge clk) begin
    issued_valid <= store_read;
    issued_candidate <= store_read & ~(vertical_near & horizontal_near);
    issued_minus <= store_read & horizontal_same & (vertical_step == 5'h1f);
    issued_plus <= store_read & horizontal_same & (vertical_step == 5'd1);
    data_valid <= issued_valid;
    data_candidate <= issued_candidate;
    data_minus <= issued_minus;
    data_plus <= issued_plus;
  end

  // Capture the macro output with no logic in front of the register, because the
  // SRAM's clock-to-output takes about 7 ns of the period.
  always_ff @(posedge clk) begin
    read_data <= store_read_data;
  end

  // Second best and vertical neighbours
  logic [15:0] second_cost;
  logic [15:0] minus_cost;
  logic [15:0] plus_cost;

  always_ff @(posedge clk) begin
    if (start) begin
      second_cost <= '1;
    end else if (data_candidate && (read_data < second_cost)) begin
      second_cost <= read_data;
    end
    if (data_minus) begin
      minus_cost <= read_data;
    end
    if (data_plus) begin
      plus_cost <= read_data;
    end
  end

  // Sequence the scan and both divisions
  logic [2:0] step;
  logic       step_last;
  logic       scan_done;

  assign step_last = (step == 3'd0);
  assign scan_done = data_valid & ~issued_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (frame_abort) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= SCAN;
    end else begin
      case (phase)
        SCAN: begin
          if (scan_done) begin
            phase <= SETUP;
          end
        end
        SETUP: begin
          phase <= OFFSET;
        end
        OFFSET: begin
          if (step_last) begin
            phase <= CONFIDENCE;
          end
        end
        CONFIDENCE: begin
          if (step_last) begin
            phase <= FINISHED;
          end
        end
        FINISHED: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      step <= 3'(OFFSET_STEPS - 1);
    end else if ((phase == OFFSET) && step_last) begin
      step <= 3'(CONFIDENCE_STEPS - 1);
    end else begin
      step <= step - 3'd1;
    end
  end

  // Parabola terms
  logic        minus_larger;
  logic [15:0] difference;
  logic [16:0] denominator;
  logic        offset_negative;

  assign minus_larger = (minus_cost >= plus_cost);
  assign difference = minus_larger ? (minus_cost - plus_cost) : (plus_cost - minus_cost);

  // Restoring divider, one quotient bit a cycle. The trial needs no borrow bit of its own
  // because the remainder stays below the divisor.
  logic [16:0] remainder;
  logic [7:0]  quotient;
  logic [17:0] partial;
  logic [17:0] trial;
  logic        fits;
  logic [4:0]  offset_quotient;

  assign partial = {remainder, quotient[7]};
  assign trial = partial - {1'b0, denominator};
  assign fits = ~trial[17];

  // Divide 16 |C- - C+| by D for 5 bits, then 16 C2 by C_best for 8 bits. Five offset bits
  // are enough because |C- - C+| <= D while C_best is the least cost in the store. The
  // divisor register holds D until the offset is done, then C_best.
  // D needs no sign bit. C- is above C_best, since the minimum takes the lowest v on a tie,
  // and C+ is not below it, so D lies between 1 and 2^17 - 2.
  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      denominator <= {1'b0, minus_cost} + {1'b0, plus_cost} - {best_cost, 1'b0};
      offset_negative <= ~minus_larger;
      remainder <= {2'b00, difference[15:1]};
      quotient <= {difference[0], 7'd0};
    end else if ((phase == OFFSET) && step_last) begin
      denominator <= {1'b0, best_cost};
      offset_quotient <= {quotient[3:0], fits};
      remainder <= {5'd0, second_cost[15:4]};
      quotient <= {second_cost[3:0], 4'd0};
    end else begin
      remainder <= fits ? trial[16:0] : partial[16:0];
      quotient <= {quotient[6:0], fits};
    end
  end

  // Build the record
  logic       edge_shift;
  logic       second_zero;
  logic       saturated;
  logic [2:0] reason;
  logic       record_valid;
  logic [7:0] confidence;
  logic [5:0] signed_quotient;
  logic [8:0] offset;

  assign edge_shift = (best_v == 4'd0) | (best_v == LAST_V) | (best_h == 5'd0) | (best_h == LAST_H);
  assign second_zero = (second_cost == 16'd0);

  always_comb begin
    reason = 3'(REASON_VALID);
    if (edge_shift) begin
      reason = 3'(REASON_EDGE);
    end else if (second_zero) begin
      reason = 3'(REASON_SECOND_ZERO);
    end
  end

  // Saturate when 16 C2 >= 256 C_best, which includes C_best = 0
  assign saturated = ({4'd0, second_cost[15:4]} >= best_cost);
  assign confidence = saturated ? 8'd255 : quotient;
  assign signed_quotient = offset_negative ? -{1'b0, offset_quotient} : {1'b0, offset_quotient};
  assign offset = {best_v - 4'd4, 5'd0} + {{3{signed_quotient[5]}}, signed_quotient};
  assign record_valid = (reason == 3'(REASON_VALID));

  assign record_data = {
    record_valid,
    2'b00,
    reason,
    best_v,
    best_h,
    record_valid ? confidence : 8'd0,
    record_valid ? offset : 9'd0
  };

endmodule
