// Frame control

module frame_control
  import calibrator_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        scan_en,

  // Configuration domain
  input  settings_t   register_settings,
  input  logic        readback_hold,

  // Streams
  input  logic        left_sof_waiting,
  input  logic        right_sof_waiting,
  input  logic        left_framing_error,
  input  logic        right_framing_error,
  output logic        frame_start,
  output logic        left_discard,
  output logic        right_discard,

  // Matcher
  output logic        frame_abort,
  output settings_t   frame_settings,
  output logic [15:0] frame_number,

  // Records
  input  logic        record_write,
  input  logic        frame_records_done,
  output logic        write_store,
  output logic        readback_store,
  output logic        records_valid,
  output logic [15:0] readback_frame,
  output logic        frame_active,

  // Fit
  input  logic        fit_busy,
  output logic        fit_start,
  output logic        fit_store,
  output logic [15:0] fit_frame_number,

  // Status events
  output logic        event_framing_error,
  output logic        event_hold_overwritten,
  output logic        event_pairing_timeout,
  output logic        event_fit_skipped
);

  localparam logic [11:0] WINDOW_LAST = 12'(PAIR_WINDOW_CYCLES - 1);

  localparam settings_t DEFAULT_SETTINGS = '{
    hbase:          '0,
    grid_y0:        DEFAULT_GRID_Y0,
    grid_y_step:    DEFAULT_GRID_Y_STEP,
    patch_x0:       DEFAULT_PATCH_X0,
    patch_x_step:   DEFAULT_PATCH_X_STEP,
    conf_threshold: DEFAULT_CONF_THRESHOLD,
    tukey_cutoff:   DEFAULT_TUKEY_CUTOFF,
    pivot_fraction: DEFAULT_PIVOT_FRACTION,
    min_records:    DEFAULT_MIN_RECORDS
  };

  // Pair the starts of frame
  logic        left_late;
  logic        right_late;
  logic        left_pairing;
  logic        right_pairing;
  logic        waiting_alone;
  logic        timeout;
  logic        late_drop;
  logic [11:0] wait_cycles;
  logic [11:0] late_cycles;

  // A start of frame on the late stream within the window after a time-out belongs to the dropped frame
  assign left_pairing = left_sof_waiting && !left_late;
  assign right_pairing = right_sof_waiting && !right_late;
  assign waiting_alone = left_pairing ^ right_pairing;
  assign timeout = waiting_alone && wait_cycles == WINDOW_LAST;
  assign late_drop = (left_late && left_sof_waiting) || (right_late && right_sof_waiting);

  // Start, discard and abort
  assign frame_start = left_pairing && right_pairing;
  assign frame_abort = left_framing_error || right_framing_error;
  assign left_discard = (timeout && left_pairing) || (left_late && left_sof_waiting) || (right_framing_error && !left_sof_waiting);
  assign right_discard = (timeout && right_pairing) || (right_late && right_sof_waiting) || (left_framing_error && !right_sof_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
      late_cycles <= '0;
      left_late <= 1'b0;
      right_late <= 1'b0;
    end else begin
      // Let the count wrap to zero in the cycle of the time-out
      wait_cycles <= waiting_alone ? wait_cycles + 12'd1 : 12'd0;

      // Open the late window on the stream that did not arrive
      if (timeout) begin
        left_late <= right_pairing;
        right_late <= left_pairing;
        late_cycles <= '0;
      end else if (left_late || right_late) begin
        late_cycles <= late_cycles + 12'd1;
        if (late_drop || late_cycles == WINDOW_LAST) begin
          left_late <= 1'b0;
          right_late <= 1'b0;
        end
      end
    end
  end

  // Number the frame and copy its settings
  // Gate the settings copy to the starts of frame
  // Synthesis leaves these registers on their hold multiplexer, so the gate is placed here.
  // The reset opens it as well, because a simulation that starts in reset sees no reset edge.
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '1;
      frame_settings <= DEFAULT_SETTINGS;
    end else begin
      frame_number <= frame_number + 16'd1;
      frame_settings <= register_settings;
    end
  end

  // Count frames whose records are not complete
  logic [1:0]  outstanding;
  logic [1:0]  outstanding_next;
  logic [15:0] completed_number;
  logic        completing;
  logic        fit_go;

  assign completing = frame_records_done;
  assign fit_go = completing && !fit_busy;
  assign outstanding_next = frame_abort ? 2'd0 : outstanding + 2'(frame_start) - 2'(completing);

  // The oldest outstanding frame is the one whose records are written
  assign completed_number = frame_number - 16'(outstanding == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Select the stores and start the fit
  logic [15:0] completed_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_store <= 1'b0;
      readback_store <= 1'b0;
      fit_start <= 1'b0;
      fit_store <= 1'b0;
    end else begin
      write_store <= write_store ^ completing;
      fit_start <= fit_go;
      if (fit_go) begin
        fit_store <= write_store;
      end

      // Follow the last completed store unless read-back is held
      if (!readback_hold) begin
        if (completing) begin
          readback_store <= write_store;
        end else if (records_valid) begin
          readback_store <= !write_store;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completing) begin
      completed_frame <= completed_number;
    end
    if (fit_go) begin
      fit_frame_number <= completed_number;
    end
  end

  // Collect the status events
  logic [3:0] event_pulses;
  logic [3:0] event_delayed;
  logic [3:0] event_stretched;

  assign event_pulses[0] = frame_abort;
  assign event_pulses[1] = record_write && readback_hold && write_store == readback_store;
  assign event_pulses[2] = timeout;
  assign event_pulses[3] = completing && fit_busy;

  assign event_framing_error = event_stretched[0];
  assign event_hold_overwritten = event_stretched[1];
  assign event_pairing_timeout = event_stretched[2];
  assign event_fit_skipped = event_stretched[3];

  // Reset synchronously so that these never change between clock edges
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      records_valid <= 1'b0;
      readback_frame <= '0;
      frame_active <= 1'b0;
      event_delayed <= '0;
      event_stretched <= '0;
    end else begin
      records_valid <= records_valid || completing;
      frame_active <= outstanding_next != 2'd0;

      // Stretch every event to two cycles for the half-rate clock
      event_delayed <= event_pulses;
      event_stretched <= event_pulses | event_delayed;

      if (!readback_hold) begin
        if (completing) begin
          readback_frame <= completed_number;
        end else if (records_valid) begin
          readback_frame <= completed_frame;
        end
      end
    end
  end

  // Check that at most two frames are open and that records complete only for one of them
  assert property (@(posedge clk) disable iff (!rst_n) outstanding != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) !(completing && outstanding == 2'd0));

  // Check that no frame is accepted in the cycle of a framing error
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && frame_abort));

endmodule
