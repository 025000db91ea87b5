// Configuration registers

module control_registers
  import calibrator_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_arst_n,
  input  logic        cfg_srst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // Register file
  output settings_t   settings,
  output logic        readback_hold,

  // Record read-back
  output logic        readback_request,
  output logic [8:0]  readback_address,
  input  logic        readback_response,
  input  logic [31:0] readback_data,
  input  logic        readback_error,
  input  logic        core_ready,

  // Core status
  input  logic        records_valid,
  input  logic [15:0] readback_frame,
  input  logic        fit_busy,
  input  logic        frame_active,
  input  logic        event_framing_error,
  input  logic        event_hold_overwritten,
  input  logic        event_result_overrun,
  input  logic        event_pairing_timeout,
  input  logic        event_fit_skipped
);

  // Word addresses
  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CONTROL        = 10'h001;
  localparam logic [9:0] WORD_STATUS         = 10'h002;
  localparam logic [9:0] WORD_READBACK_FRAME = 10'h003;
  localparam logic [9:0] WORD_GRID_Y0        = 10'h004;
  localparam logic [9:0] WORD_GRID_Y_STEP    = 10'h005;
  localparam logic [9:0] WORD_PATCH_X0       = 10'h006;
  localparam logic [9:0] WORD_PATCH_X_STEP   = 10'h007;
  localparam logic [9:0] WORD_CONF_THRESHOLD = 10'h008;
  localparam logic [9:0] WORD_TUKEY_CUTOFF   = 10'h009;
  localparam logic [9:0] WORD_PIVOT_FRACTION = 10'h00A;
  localparam logic [9:0] WORD_MIN_RECORDS    = 10'h00B;
  localparam logic [9:0] WORD_REJECTED_COUNT = 10'h00C;
  localparam logic [5:0] HBASE_BLOCK         = 6'h01;

  localparam settings_t SETTINGS_RESET = '{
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

  // Registers at word addresses 0 to 12 and the HBASE block
  function automatic logic is_register(logic [9:0] word);
    return (word[9:4] == 6'h00 && word[3:0] <= WORD_REJECTED_COUNT[3:0]) || word[9:4] == HBASE_BLOCK;
  endfunction

  // Records 0 to 383 from 0x800
  function automatic logic is_record(logic [9:0] word);
    return word[9] && !(word[8] && word[7]);
  endfunction

  // Handshake state
  logic        write_ready;
  logic        write_valid;
  logic        write_error;
  logic        read_ready;
  logic        read_valid;
  logic        read_error;
  logic        record_wait;

  assign axil_awready = write_ready;
  assign axil_wready  = write_ready;
  assign axil_bvalid  = write_valid;
  assign axil_bresp   = {write_error, 1'b0};
  assign axil_arready = read_ready;
  assign axil_rvalid  = read_valid;
  assign axil_rresp   = {read_error, 1'b0};

  // Write decode
  logic [9:0]  write_word;
  logic [31:0] write_mask;
  logic        status_write;
  logic [5:1]  status_clear;

  assign write_word = axil_awaddr[11:2];
  assign write_mask = {{8{axil_wstrb[3]}}, {8{axil_wstrb[2]}}, {8{axil_wstrb[1]}}, {8{axil_wstrb[0]}}};
  assign status_write = write_ready && write_word == WORD_STATUS && axil_wstrb[0];
  assign status_clear = status_write ? axil_wdata[5:1] : '0;

  function automatic logic [31:0] merge_bytes(logic [31:0] current);
    return (current & ~write_mask) | (axil_wdata & write_mask);
  endfunction

  // Write clamps
  function automatic logic [5:0] clamp_grid_y_step(logic [5:0] value);
    return (value < 6'd8) ? 6'd8 : value;
  endfunction

  function automatic logic [2:0] clamp_patch_x_step(logic [2:0] value);
    return (value < 3'd2) ? 3'd2 : value;
  endfunction

  function automatic logic [7:0] clamp_tukey_cutoff(logic [7:0] value);
    return (value == 8'd0) ? 8'd1 : value;
  endfunction

  // Write handshake. Ready rises only while both valids are high, and AXI
  // holds a valid until its handshake, so a high ready is itself the handshake.
  always_ff @(posedge cfg_clk or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      write_ready <= 1'b0;
      write_valid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= axil_awvalid && axil_wvalid && !write_ready && !write_valid;
      if (write_ready) begin
        write_valid <= 1'b1;
        write_error <= !(is_register(write_word) || is_record(write_word));
      end else if (axil_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Register file
  logic [5:1] status_events;
  logic [5:1] status_sticky;
  logic       hbase_write;

  assign status_events = {event_fit_skipped, event_pairing_timeout, event_result_overrun,
                          event_hold_overwritten, event_framing_error};
  assign hbase_write = write_ready && write_word[9:4] == HBASE_BLOCK;

  // Gate the settings clock to the writes and the reset
  // The core samples these registers, so they keep their synchronous reset, and the
  // reset opens the gate for it.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (cfg_clk),
    .enable      (!cfg_srst_n || write_ready),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_srst_n) begin
      status_sticky <= '0;
    end else begin
      // Set wins over clear
      status_sticky <= (status_sticky & ~status_clear) | status_events;
    end
  end

  always_ff @(posedge settings_clk) begin
    if (!cfg_srst_n) begin
      settings <= SETTINGS_RESET;
      readback_hold <= 1'b0;
    end else begin
      if (hbase_write) begin
        settings.hbase[write_word[3:0]] <= 11'(merge_bytes(32'(settings.hbase[write_word[3:0]])));
      end

      if (write_ready) begin
        case (write_word)
          WORD_CONTROL:        readback_hold <= axil_wstrb[0] ? axil_wdata[0] : readback_hold;
          WORD_GRID_Y0:        settings.grid_y0 <= 10'(merge_bytes(32'(settings.grid_y0)));
          WORD_GRID_Y_STEP:    settings.grid_y_step <= clamp_grid_y_step(6'(merge_bytes(32'(settings.grid_y_step))));
          WORD_PATCH_X0:       settings.patch_x0 <= 8'(merge_bytes(32'(settings.patch_x0)));
          WORD_PATCH_X_STEP:   settings.patch_x_step <= clamp_patch_x_step(3'(merge_bytes(32'(settings.patch_x_step))));
          WORD_CONF_THRESHOLD: settings.conf_threshold <= 8'(merge_bytes(32'(settings.conf_threshold)));
          WORD_TUKEY_CUTOFF:   settings.tukey_cutoff <= clamp_tukey_cutoff(8'(merge_bytes(32'(settings.tukey_cutoff))));
          WORD_PIVOT_FRACTION: settings.pivot_fraction <= 8'(merge_bytes(32'(settings.pivot_fraction)));
          WORD_MIN_RECORDS:    settings.min_records <= 9'(merge_bytes(32'(settings.min_records)));
          default: ;
        endcase
      end
    end
  end

  // Read decode
  logic [9:0]  read_word;
  logic        read_fire;
  logic        record_start;
  logic        record_answer;
  logic        record_ok;
  logic [31:0] register_value;

  assign read_word = axil_araddr[11:2];
  assign read_fire = read_ready && axil_arvalid;
  assign record_start = read_fire && is_record(read_word) && core_ready;
  // A core reset answers through the handshake too, because the core's response
  // follows the request while core_ready is low.
  assign record_answer = record_wait && readback_response == readback_request;
  assign record_ok = core_ready && !readback_error;

  always_comb begin
    register_value = '0;
    case (read_word)
      WORD_ID:             register_value = BLOCK_ID;
      WORD_CONTROL:        register_value[0] = readback_hold;
      WORD_STATUS:         register_value[9:0] = {frame_active, fit_busy, 2'b00, status_sticky, records_valid};
      WORD_READBACK_FRAME: register_value[15:0] = readback_frame;
      WORD_GRID_Y0:        register_value[9:0] = settings.grid_y0;
      WORD_GRID_Y_STEP:    register_value[5:0] = settings.grid_y_step;
      WORD_PATCH_X0:       register_value[7:0] = settings.patch_x0;
      WORD_PATCH_X_STEP:   register_value[2:0] = settings.patch_x_step;
      WORD_CONF_THRESHOLD: register_value[7:0] = settings.conf_threshold;
      WORD_TUKEY_CUTOFF:   register_value[7:0] = settings.tukey_cutoff;
      WORD_PIVOT_FRACTION: register_value[7:0] = settings.pivot_fraction;
      WORD_MIN_RECORDS:    register_value[8:0] = settings.min_records;
      default: begin
        if (read_word[9:4] == HBASE_BLOCK) begin
          register_value[10:0] = settings.hbase[read_word[3:0]];
        end
      end
    endcase
  end

  // Read handshake
  logic read_valid_next;
  logic record_wait_next;

  assign record_wait_next = record_start || (record_wait && !record_answer);
  assign read_valid_next = (read_fire && !record_start) || record_answer || (read_valid && !axil_rready);

  always_ff @(posedge cfg_clk or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      read_error <= 1'b0;
      record_wait <= 1'b0;
    end else begin
      read_ready <= !read_valid_next && !record_wait_next;
      read_valid <= read_valid_next;
      record_wait <= record_wait_next;
      if (read_fire && !record_start) begin
        read_error <= !is_register(read_word);
      end else if (record_answer) begin
        read_error <= !record_ok;
      end
    end
  end

  // Read data
  always_ff @(posedge cfg_clk) begin
    if (read_fire && !record_start) begin
      axil_rdata <= register_value;
    end else if (record_answer) begin
      axil_rdata <= record_ok ? readback_data : '0;
    end
  end

  // Record request to the core. While this domain is in reset the request
  // follows the response, so no stale toggle is left pending. With the core in
  // reset as well both sides settle at 0, which also clears unknown start
  // values in a four-state simulation.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_srst_n) begin
      readback_request <= readback_response && core_ready;
      readback_address <= '0;
    end else if (record_start) begin
      readback_request <= !readback_request;
      readback_address <= read_word[8:0];
    end
  end

endmodule
