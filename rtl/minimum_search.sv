// Minimum search and record writer

module minimum_search
  import calibrator_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_abort,

  // Cost stream
  input  logic        cost_valid,
  input  logic [15:0] cost_value,
  input  logic [3:0]  cost_v,
  input  logic [4:0]  cost_h,
  input  logic        cost_last,
  input  logic        cost_patch_invalid,
  input  logic [3:0]  cost_grid,
  input  logic [4:0]  cost_patch,

  // Cost store read port
  output logic        cost_store_read,
  output logic [8:0]  cost_store_read_address,
  input  logic [15:0] cost_store_read_data,

  // Records
  output logic        record_write,
  output logic [8:0]  record_address,
  output logic [31:0] record_data,
  output logic        frame_records_done
);

  // All ones lies above every real key, since v never exceeds 8
  localparam logic [24:0] EMPTY_KEY = '1;
  localparam logic [8:0] LAST_RECORD = 9'(RECORDS - 1);
  localparam logic [31:0] WINDOW_RECORD = 32'(REASON_WINDOW) << 26;

  // Gate the unit's clock while there is no work. The enable takes cost_valid straight
  // from the cost writer's register, so the gate opens in the cycle of the first beat.
  // Queued window records need no term of their own, since record_write stays high
  // while they drain. The gate also stays open during reset, because a reset held low
  // from power-on has no falling edge and these registers then reset only on a clock edge.
  logic       gated_clk;
  logic       clock_enable;
  logic       engine_busy;

  assign clock_enable = ~rst_n | cost_valid | frame_abort | engine_busy | record_write;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Running minimum, ordered by cost, then v, then h
  logic [24:0] best_key;
  logic [24:0] beat_key;
  logic [24:0] patch_key;
  logic        patch_done;
  logic        window_token;
  logic [8:0]  beat_address;

  assign beat_key = {cost_value, cost_v, cost_h};
  assign patch_key = (beat_key < best_key) ? beat_key : best_key;
  assign patch_done = cost_valid & cost_last & ~cost_patch_invalid;
  assign window_token = cost_valid & cost_patch_invalid;
  assign beat_address = {1'b0, cost_grid, 4'b0000} + {2'b00, cost_grid, 3'b000} + {4'b0000, cost_patch};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= EMPTY_KEY;
    end else if (frame_abort) begin
      best_key <= EMPTY_KEY;
    end else if (cost_valid) begin
      best_key <= cost_last ? EMPTY_KEY : patch_key;
    end
  end

  // Alternate the store half with every matched patch, as the cost writer does
  logic store_half;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_half <= 1'b0;
    end else if (frame_abort) begin
      store_half <= 1'b0;
    end else if (patch_done) begin
      store_half <= ~store_half;
    end
  end

  // Second pass, parabola and confidence
  logic        record_ready;
  logic [8:0]  engine_address;
  logic [31:0] engine_record;

  minimum_second_pass u_second_pass (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .frame_abort        (frame_abort),
    .start              (patch_done),
    .start_cost         (patch_key[24:9]),
    .start_v            (patch_key[8:5]),
    .start_h            (patch_key[4:0]),
    .start_address      (beat_address),
    .start_half         (store_half),
    .store_read         (cost_store_read),
    .store_read_address (cost_store_read_address),
    .store_read_data    (cost_store_read_data),
    .busy               (engine_busy),
    .record_ready       (record_ready),
    .record_address     (engine_address),
    .record_data        (engine_record)
  );

  // Count window tokens behind the second pass. The count is cleared when a patch
  // starts the engine and used only at the handover, so tokens that went straight
  // to the writer may count too.
  logic [8:0] trailing_records;
  logic       token_direct;

  assign token_direct = window_token & ~engine_busy;

  always_ff @(posedge gated_clk) begin
    if (patch_done) begin
      trailing_records <= '0;
    end else if (window_token) begin
      trailing_records <= trailing_records + 9'd1;
    end
  end

  // Write queued window records first, then the engine's record, then a new token.
  // Queued records follow the last one written, because patches arrive in address order.
  // The queue is always empty when the engine finishes, because tokens come at most one
  // a cycle and the next patch brings 216 beats after them.
  logic [8:0]  queued_records;
  logic        queue_active;
  logic        next_write;
  logic [8:0]  next_address;
  logic [31:0] next_data;
  logic [8:0]  next_queued;

  assign queue_active = |queued_records;

  always_comb begin
    next_write = 1'b1;
    next_address = record_address + 9'd1;
    next_data = WINDOW_RECORD;
    next_queued = queued_records - 9'd1 + 9'(token_direct);
    if (!queue_active) begin
      next_queued = '0;
      if (record_ready) begin
        next_address = engine_address;
        next_data = engine_record;
        next_queued = trailing_records + 9'(window_token);
      end else if (token_direct) begin
        next_address = beat_address;
      end else begin
        next_write = 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      frame_records_done <= 1'b0;
      queued_records <= '0;
    end else if (frame_abort) begin
      record_write <= 1'b0;
      frame_records_done <= 1'b0;
      queued_records <= '0;
    end else begin
      record_write <= next_write;
      frame_records_done <= next_write & (next_address == LAST_RECORD);
      queued_records <= next_queued;
    end
  end

  // Register the record, bits 30:29 are always zero
  always_ff @(posedge gated_clk) begin
    record_address <= next_address;
    record_data[31] <= next_data[31];
    record_data[28:0] <= next_data[28:0];
  end

  assign record_data[30:29] = 2'b00;

  // Check the stream and the store timing
  stream_token_is_last: assert property (
    @(posedge clk) disable iff (!rst_n)
    cost_valid && cost_patch_invalid |-> cost_last
  ) else $error("window token without cost_last");

  stream_shift_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    cost_valid && !cost_patch_invalid |-> (cost_v < 4'(VERTICAL_SHIFTS)) && (cost_h < 5'(HORIZONTAL_SHIFTS))
  ) else $error("cost shift out of range");

  queue_empty_at_handover: assert property (
    @(posedge clk) disable iff (!rst_n)
    record_ready |-> !queue_active
  ) else $error("second pass finished while window records were still queued");

  engine_free_at_patch_end: assert property (
    @(posedge clk) disable iff (!rst_n)
    patch_done && !frame_abort |-> !engine_busy
  ) else $error("patch ended while the second pass was still busy");

endmodule
