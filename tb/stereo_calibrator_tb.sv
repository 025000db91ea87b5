// Stereo calibrator testbench

`timescale 1ns / 1ps

package calibrator_tb_pkg;

  localparam int BEATS_PER_LINE = 640;
  localparam int LINES_PER_FRAME = 960;
  localparam int RECORD_COUNT = 384;
  localparam int PARAM_WORDS = 40;
  localparam int MAX_CASES = 8;
  localparam int PAIR_WINDOW = 4096;
  localparam int LATE_START_CYCLES = 4090;
  localparam int ABORT_LINE = 133;
  localparam int ABORT_LENGTH = 179;
  localparam int LAST_ROW_RESULT_CYCLES = 134279;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_READBACK_FRAME = 12'h00C;
  localparam logic [11:0] ADDR_GRID_Y0 = 12'h010;
  localparam logic [11:0] ADDR_GRID_Y_STEP = 12'h014;
  localparam logic [11:0] ADDR_PATCH_X0 = 12'h018;
  localparam logic [11:0] ADDR_PATCH_X_STEP = 12'h01C;
  localparam logic [11:0] ADDR_CONF_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_TUKEY_CUTOFF = 12'h024;
  localparam logic [11:0] ADDR_PIVOT_FRACTION = 12'h028;
  localparam logic [11:0] ADDR_MIN_RECORDS = 12'h02C;
  localparam logic [11:0] ADDR_REJECTED_COUNT = 12'h030;
  localparam logic [11:0] ADDR_HBASE = 12'h040;
  localparam logic [11:0] ADDR_RECORD = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5643_0001;

  // Status bits
  localparam int RECORDS_VALID = 0;
  localparam int FRAMING_ERROR = 1;
  localparam int HOLD_OVERWRITTEN = 2;
  localparam int RESULT_OVERRUN = 3;
  localparam int PAIRING_TIMEOUT = 4;
  localparam int FIT_SKIPPED = 5;
  localparam int FIT_BUSY = 8;
  localparam int FRAME_ACTIVE = 9;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    logic [31:0] seed;
    logic [31:0] kind;
    longint shift_x;
    longint a0;
    longint a1;
    longint a2;
    longint a3;
    bit outlier;
    longint outlier_x0;
    longint outlier_x1;
    longint outlier_y0;
    longint outlier_y1;
    longint box_x0;
    longint box_x1;
    longint box_y0;
    longint box_y1;
  } image_t;

  typedef struct {
    logic [127:0] data;
    string label;
    int status;
  } expected_result_t;

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient -= 1;
    return quotient;
  endfunction

  function automatic logic [7:0] texture(longint x, longint y, logic [31:0] seed);
    logic [31:0] h;
    logic [31:0] column;
    logic [31:0] row;
    column = x[31:0];
    row = y[31:0];
    h = (column * 32'd73856093) ^ (row * 32'd19349663) ^ (seed * 32'd83492791);
    h = h ^ (h >> 13);
    h = h * 32'd1540483477;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  function automatic longint vertical_shift(image_t image, longint x, longint y);
    longint u;
    longint w;
    longint sum;
    u = x - 640;
    w = y - 480;
    sum = image.a0 + image.a1 * u + image.a2 * w + image.a3 * floor_div(u * w, 1024);
    return floor_div(sum, 4096);
  endfunction

  // Pixel at source coordinate x, y for texture kinds 0 (hashed), 1 (flat) and 2 (textured box)
  function automatic logic [7:0] source_pixel(image_t image, longint x, longint y);
    if (image.kind == 1)
      return image.seed[7:0];
    if (image.kind == 2 && !(x >= image.box_x0 && x <= image.box_x1 && y >= image.box_y0 && y <= image.box_y1))
      return image.seed[7:0];
    return texture(x, y, image.seed);
  endfunction

  function automatic logic [7:0] left_pixel(image_t image, longint x, longint y);
    return source_pixel(image, x, y);
  endfunction

  function automatic logic [7:0] right_pixel(image_t image, longint x, longint y);
    if (image.outlier && x >= image.outlier_x0 && x <= image.outlier_x1 && y >= image.outlier_y0
        && y <= image.outlier_y1)
      return texture(x, y, image.seed + 32'd1);
    if (image.kind == 1)
      return image.seed[7:0];
    return source_pixel(image, x + image.shift_x, y + vertical_shift(image, x, y));
  endfunction

  function automatic longint signed_word(logic [31:0] word);
    return longint'(signed'(word));
  endfunction

  // Register values as the register file stores them
  function automatic int stored_grid_step(logic [31:0] value);
    return value[5:0] < 8 ? 8 : int'(value[5:0]);
  endfunction

  function automatic int stored_patch_step(logic [31:0] value);
    return value[2:0] < 2 ? 2 : int'(value[2:0]);
  endfunction

  function automatic int stored_hbase(logic [31:0] value);
    return int'(signed'(value[10:0]));
  endfunction

  // Stored value of settings word 7 to 30 of a case file
  function automatic logic [31:0] stored_setting(int word, logic [31:0] value);
    case (word)
      7: return value & 32'h3FF;
      8: return 32'(stored_grid_step(value));
      9, 11, 13: return value & 32'hFF;
      10: return 32'(stored_patch_step(value));
      12: return value[7:0] == 0 ? 32'd1 : value & 32'hFF;
      14: return value & 32'h1FF;
      default: return value & 32'h7FF;
    endcase
  endfunction

  function automatic logic [11:0] setting_address(int word);
    return word < 15 ? ADDR_GRID_Y0 + 12'(4 * (word - 7)) : ADDR_HBASE + 12'(4 * (word - 15));
  endfunction

  function automatic string describe_result(logic [127:0] result);
    return $sformatf("theta %0d %0d %0d %0d frame %0d records %0d solves %0d valid %0d status %0d",
                     signed'(result[23:0]), signed'(result[47:24]), signed'(result[71:48]),
                     signed'(result[95:72]), result[111:96], result[120:112], result[123:121],
                     result[124], result[127:125]);
  endfunction

  function automatic string describe_record(logic [31:0] record);
    return $sformatf("%08h (offset %0d confidence %0d h %0d v %0d reason %0d valid %0d)", record,
                     signed'(record[8:0]), record[16:9], record[21:17], record[25:22], record[28:26],
                     record[31]);
  endfunction

endpackage

module stereo_calibrator_tb;

  import calibrator_tb_pkg::*;

  // Ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [15:0]  isp_left_tdata;
  logic         isp_left_tvalid;
  logic         isp_left_tready;
  logic         isp_left_tuser;
  logic         isp_left_tlast;
  logic [15:0]  isp_right_tdata;
  logic         isp_right_tvalid;
  logic         isp_right_tready;
  logic         isp_right_tuser;
  logic         isp_right_tlast;

  logic [127:0] result_data;
  logic         result_valid;
  logic         result_ready = 1'b0;

  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;

  logic [95:0]  disparity_in_data = '0;
  logic         disparity_in_valid = 1'b0;
  logic         disparity_in_frame_start = 1'b0;
  logic         disparity_in_frame_end = 1'b0;
  logic [95:0]  disparity_out_data;
  logic         disparity_out_valid;
  logic         disparity_out_frame_start;
  logic         disparity_out_frame_end;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Stream drivers, index 0 left and 1 right
  logic [15:0]  stream_data [2] = '{16'd0, 16'd0};
  logic         stream_valid [2] = '{1'b0, 1'b0};
  logic         stream_user [2] = '{1'b0, 1'b0};
  logic         stream_last [2] = '{1'b0, 1'b0};

  assign isp_left_tdata = stream_data[0];
  assign isp_left_tvalid = stream_valid[0];
  assign isp_left_tuser = stream_user[0];
  assign isp_left_tlast = stream_last[0];
  assign isp_right_tdata = stream_data[1];
  assign isp_right_tvalid = stream_valid[1];
  assign isp_right_tuser = stream_user[1];
  assign isp_right_tlast = stream_last[1];

  stereo_calibrator dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .cfg_clk                   (cfg_clk),
    .cfg_rst_n                 (cfg_rst_n),
    .isp_left_tdata            (isp_left_tdata),
    .isp_left_tvalid           (isp_left_tvalid),
    .isp_left_tready           (isp_left_tready),
    .isp_left_tuser            (isp_left_tuser),
    .isp_left_tlast            (isp_left_tlast),
    .isp_right_tdata           (isp_right_tdata),
    .isp_right_tvalid          (isp_right_tvalid),
    .isp_right_tready          (isp_right_tready),
    .isp_right_tuser           (isp_right_tuser),
    .isp_right_tlast           (isp_right_tlast),
    .result_data               (result_data),
    .result_valid              (result_valid),
    .result_ready              (result_ready),
    .axil_awaddr               (axil_awaddr),
    .axil_awvalid              (axil_awvalid),
    .axil_awready              (axil_awready),
    .axil_wdata                (axil_wdata),
    .axil_wstrb                (axil_wstrb),
    .axil_wvalid               (axil_wvalid),
    .axil_wready               (axil_wready),
    .axil_bresp                (axil_bresp),
    .axil_bvalid               (axil_bvalid),
    .axil_bready               (axil_bready),
    .axil_araddr               (axil_araddr),
    .axil_arvalid              (axil_arvalid),
    .axil_arready              (axil_arready),
    .axil_rdata                (axil_rdata),
    .axil_rresp                (axil_rresp),
    .axil_rvalid               (axil_rvalid),
    .axil_rready               (axil_rready),
    .disparity_in_data         (disparity_in_data),
    .disparity_in_valid        (disparity_in_valid),
    .disparity_in_frame_start  (disparity_in_frame_start),
    .disparity_in_frame_end    (disparity_in_frame_end),
    .disparity_out_data        (disparity_out_data),
    .disparity_out_valid       (disparity_out_valid),
    .disparity_out_frame_start (disparity_out_frame_start),
    .disparity_out_frame_end   (disparity_out_frame_end),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode),
    .scan_in                   (scan_in),
    .scan_out                  (scan_out)
  );

  // Run state
  string  test_name = "workload";
  string  case_root = "tests/cases";
  real    period_ns = 8.333;
  longint cycle = 0;
  longint watchdog_cycle = 4_000_000;
  int     error_count = 0;
  bit     checks_on = 1'b0;
  event   bench_started;

  function automatic void note(string message);
    $display("%10d  %s: %s", cycle, test_name, message);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("%10d  ERROR %s", cycle, message);
    if (error_count == 41)
      $display("%10d  ERROR further errors not shown", cycle);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycle) begin
      $display("%10d  ERROR watchdog expired in %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

  // Pass-through stimulus and check
  bit           passthrough_realistic = 1'b0;
  logic [98:0]  passthrough_history [2] = '{99'd0, 99'd0};
  int           passthrough_samples = 0;
  longint       passthrough_beats = 0;

  always @(posedge clk) begin
    logic [98:0] sample_in;
    logic [98:0] sample_out;
    logic [95:0] next_data;
    sample_in = {disparity_in_frame_start, disparity_in_frame_end, disparity_in_valid, disparity_in_data};
    sample_out = {disparity_out_frame_start, disparity_out_frame_end, disparity_out_valid, disparity_out_data};
    if (passthrough_samples >= 2) begin
      if (sample_out !== passthrough_history[1])
        report_error($sformatf("pass-through out %025h, expected %025h from two cycles earlier", sample_out,
                               passthrough_history[1]));
      else
        passthrough_beats++;
    end
    passthrough_history[1] = passthrough_history[0];
    passthrough_history[0] = sample_in;
    if (passthrough_samples < 2)
      passthrough_samples++;

    // Choose the next beat
    if (passthrough_realistic) begin
      for (int lane = 0; lane < 8; lane++)
        next_data[lane * 12 +: 12] = 12'(12'd320 + 12'(lane * 4) + 12'($urandom_range(0, 7)));
      disparity_in_valid <= ($urandom_range(0, 7) != 0);
    end else begin
      next_data = {$urandom, $urandom, $urandom};
      disparity_in_valid <= ($urandom_range(0, 1) == 1);
    end
    disparity_in_data <= next_data;
    disparity_in_frame_start <= ($urandom_range(0, 63) == 0);
    disparity_in_frame_end <= ($urandom_range(0, 63) == 0);
  end

  // Reset-state checks on the core ports
  always @(posedge clk)
    if (checks_on && !rst_n) begin
      if (isp_left_tready || isp_right_tready)
        report_error("isp tready high while rst_n is low");
      if (result_valid)
        report_error("result_valid high while rst_n is low");
    end

  // Result sink
  int               result_ready_mode = 0;
  expected_result_t expected_results [$];
  logic [127:0]     offered_result = '0;
  bit               result_seen = 1'b0;
  bit               result_waiting = 1'b0;
  int               results_offered = 0;
  int               results_taken = 0;
  longint           result_cycle = -1;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n) begin
        result_seen = 1'b0;
        result_waiting = 1'b0;
      end else begin
        if (result_waiting && !result_valid)
          report_error("result_valid fell before the result was taken");
        if (result_waiting && result_valid && result_data !== offered_result)
          report_error($sformatf("offered result changed before it was taken: %s", describe_result(result_data)));
        if (result_valid && !result_seen) begin
          result_seen = 1'b1;
          offered_result = result_data;
          results_offered++;
          result_cycle = cycle;
          check_offered_result(result_data);
        end
        if (result_valid && result_ready) begin
          results_taken++;
          result_seen = 1'b0;
        end
        result_waiting = result_valid && !result_ready;
      end
    end
    case (result_ready_mode)
      0: result_ready <= 1'b1;
      1: result_ready <= ($urandom_range(0, 1) == 1);
      default: result_ready <= 1'b0;
    endcase
  end

  function automatic void check_offered_result(logic [127:0] result);
    expected_result_t expected;
    if (expected_results.size() == 0) begin
      report_error($sformatf("unexpected result offered: %s", describe_result(result)));
      return;
    end
    expected = expected_results.pop_front();
    if (result !== expected.data) begin
      report_error($sformatf("result of %s differs", expected.label));
      $display("            got      %s", describe_result(result));
      $display("            expected %s", describe_result(expected.data));
    end else
      note($sformatf("result of %s matches: %s", expected.label, describe_result(result)));
    if (expected.status >= 0 && (result[127:125] != 3'(expected.status) || result[124]))
      report_error($sformatf("result of %s has status %0d valid %0d, expected status %0d and not valid",
                             expected.label, result[127:125], result[124], expected.status));
  endfunction

  // AXI4-Lite protocol monitor
  int          writes_outstanding = 0;
  int          reads_outstanding = 0;
  bit          write_response_held = 1'b0;
  bit          read_response_held = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic [33:0] held_read = '0;

  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if (!cfg_rst_n) begin
        if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
          report_error("AXI4-Lite ready or valid high while cfg_rst_n is low");
        writes_outstanding = 0;
        reads_outstanding = 0;
        write_response_held = 1'b0;
        read_response_held = 1'b0;
      end else begin
        if (axil_awready !== axil_wready)
          report_error("axil_awready and axil_wready differ");
        if (axil_awready && !(axil_awvalid && axil_wvalid))
          report_error("axil_awready high without both write valids");
        if (write_response_held && (!axil_bvalid || axil_bresp !== held_bresp))
          report_error("write response changed before axil_bready");
        if (read_response_held && (!axil_rvalid || {axil_rresp, axil_rdata} !== held_read))
          report_error("read response changed before axil_rready");
        if (axil_bvalid && writes_outstanding == 0)
          report_error("write response without a write in flight");
        if (axil_rvalid && reads_outstanding == 0)
          report_error("read response without a read in flight");
        if (axil_awvalid && axil_awready)
          writes_outstanding++;
        if (axil_bvalid && axil_bready)
          writes_outstanding--;
        if (axil_arvalid && axil_arready)
          reads_outstanding++;
        if (axil_rvalid && axil_rready)
          reads_outstanding--;
        write_response_held = axil_bvalid && !axil_bready;
        held_bresp = axil_bresp;
        read_response_held = axil_rvalid && !axil_rready;
        held_read = {axil_rresp, axil_rdata};
      end
    end
  end

  // AXI4-Lite master
  // Tasks drive 1 ns after a clock edge, because Verilator lets the design sample a value that a task assigns at
  // the edge itself.
  bit axi_random = 1'b0;
  bit write_channel_busy = 1'b0;
  bit read_channel_busy = 1'b0;
  event write_accepted;
  event read_accepted;

  task automatic perform_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit dropped);
    bit     address_done;
    bit     data_done;
    int     address_delay;
    int     data_delay;
    int     ready_delay;
    int     waited;
    longint first_response;
    dropped = 1'b0;
    response = 2'b11;
    if (axi_random)
      repeat ($urandom_range(0, 3)) @(posedge cfg_clk);

    // Raise address and data in either order
    address_delay = axi_random ? $urandom_range(0, 3) : 0;
    data_delay = axi_random ? $urandom_range(0, 3) : 0;
    axil_awaddr <= #1 address;
    axil_awvalid <= #1 (address_delay == 0);
    axil_wdata <= #1 data;
    axil_wstrb <= #1 strobe;
    axil_wvalid <= #1 (data_delay == 0);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && !dropped) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        dropped = 1'b1;
      end else begin
        if (axil_awvalid && axil_awready)
          address_done = 1'b1;
        if (axil_wvalid && axil_wready)
          data_done = 1'b1;
        if (address_done)
          axil_awvalid <= #1 1'b0;
        else if (!axil_awvalid) begin
          if (address_delay > 0)
            address_delay--;
          if (address_delay == 0)
            axil_awvalid <= #1 1'b1;
        end
        if (data_done)
          axil_wvalid <= #1 1'b0;
        else if (!axil_wvalid) begin
          if (data_delay > 0)
            data_delay--;
          if (data_delay == 0)
            axil_wvalid <= #1 1'b1;
        end
        if (++waited > 64) begin
          report_error($sformatf("write to 0x%03h not accepted", address));
          dropped = 1'b1;
        end
      end
    end

    // Response
    if (!dropped) begin
      -> write_accepted;
      ready_delay = axi_random ? $urandom_range(0, 3) : 0;
      axil_bready <= #1 (ready_delay == 0);
      first_response = -1;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          dropped = 1'b1;
          break;
        end
        if (axil_bvalid && first_response < 0)
          first_response = waited + 1;
        if (axil_bvalid && axil_bready) begin
          response = axil_bresp;
          break;
        end
        if (!axil_bready) begin
          if (ready_delay > 0)
            ready_delay--;
          if (ready_delay == 0)
            axil_bready <= #1 1'b1;
        end
        if (++waited > 64) begin
          report_error($sformatf("no write response for 0x%03h", address));
          dropped = 1'b1;
          break;
        end
      end
      if (!dropped && first_response != 1)
        report_error($sformatf("write response for 0x%03h came %0d cycles after the address, expected 1",
                               address, first_response));
    end
    axil_awvalid <= #1 1'b0;
    axil_wvalid <= #1 1'b0;
    axil_bready <= #1 1'b0;
  endtask

  task automatic perform_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit dropped);
    int     ready_delay;
    int     waited;
    longint first_response;
    dropped = 1'b0;
    response = 2'b11;
    data = '0;
    if (axi_random)
      repeat ($urandom_range(0, 3)) @(posedge cfg_clk);

    // Address
    axil_araddr <= #1 address;
    axil_arvalid <= #1 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (axil_arready)
        break;
      if (++waited > 64) begin
        report_error($sformatf("read of 0x%03h not accepted", address));
        dropped = 1'b1;
        break;
      end
    end
    axil_arvalid <= #1 1'b0;

    // Data
    if (!dropped) begin
      -> read_accepted;
      ready_delay = axi_random ? $urandom_range(0, 3) : 0;
      axil_rready <= #1 (ready_delay == 0);
      first_response = -1;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          dropped = 1'b1;
          break;
        end
        if (axil_rvalid && first_response < 0)
          first_response = waited + 1;
        if (axil_rvalid && axil_rready) begin
          response = axil_rresp;
          data = axil_rdata;
          break;
        end
        if (!axil_rready) begin
          if (ready_delay > 0)
            ready_delay--;
          if (ready_delay == 0)
            axil_rready <= #1 1'b1;
        end
        if (++waited > 64) begin
          report_error($sformatf("no read response for 0x%03h", address));
          dropped = 1'b1;
          break;
        end
      end
      if (!dropped) begin
        if (address < ADDR_RECORD && first_response != 1)
          report_error($sformatf("register read of 0x%03h answered %0d cycles after the address, expected 1",
                                 address, first_response));
        if (first_response > 8)
          report_error($sformatf("read of 0x%03h answered %0d cycles after the address, more than 8",
                                 address, first_response));
      end
    end
    axil_arvalid <= #1 1'b0;
    axil_rready <= #1 1'b0;
  endtask

  // Transfer engines, one process a channel, so that callers only post a request
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  logic [1:0]  write_response = '0;
  bit          write_dropped = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  bit          read_dropped = 1'b0;
  event        write_requested;
  event        write_completed;
  event        read_requested;
  event        read_completed;

  initial forever begin
    @(write_requested);
    perform_write(write_address, write_data, write_strobe, write_response, write_dropped);
    -> write_completed;
  end

  initial forever begin
    @(read_requested);
    perform_read(read_address, read_data, read_response, read_dropped);
    -> read_completed;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    while (write_channel_busy)
      @(posedge cfg_clk);
    write_channel_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    -> write_requested;
    @(write_completed);
    response = write_response;
    dropped = write_dropped;
    write_channel_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    while (read_channel_busy)
      @(posedge cfg_clk);
    read_channel_busy = 1'b1;
    read_address = address;
    -> read_requested;
    @(read_completed);
    data = read_data;
    response = read_response;
    dropped = read_dropped;
    read_channel_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit         dropped;
    axi_write(address, data, strobe, response, dropped);
    if (dropped)
      report_error($sformatf("write to 0x%03h dropped", address));
    else if (response !== expected)
      report_error($sformatf("write to 0x%03h answered %02b, expected %02b", address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit         dropped;
    axi_read(address, data, response, dropped);
    if (dropped)
      report_error($sformatf("read of 0x%03h dropped", address));
    else if (response !== expected)
      report_error($sformatf("read of 0x%03h answered %02b, expected %02b", address, response, expected));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      report_error($sformatf("%s (0x%03h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  task automatic check_status_bit(input int index, input logic expected, input string name);
    logic [31:0] status;
    read_status(status);
    if (status[index] !== expected)
      report_error($sformatf("STATUS.%s is %0d, expected %0d (STATUS %08h)", name, status[index], expected,
                             status));
  endtask

  task automatic clear_status_bit(input int index, input string name);
    write_register(ADDR_STATUS, 32'd1 << index);
    check_status_bit(index, 1'b0, name);
  endtask

  // Cases
  string       case_names [MAX_CASES];
  image_t      case_images [MAX_CASES];
  logic [31:0] case_params [MAX_CASES][PARAM_WORDS];
  logic [31:0] case_records [MAX_CASES][RECORD_COUNT];
  logic [127:0] case_results [MAX_CASES];
  int          case_count = 0;
  logic [31:0] file_params [PARAM_WORDS];
  logic [31:0] file_records [RECORD_COUNT];
  logic [31:0] file_result [4];

  function automatic int load_case(string name);
    int index;
    image_t image;
    for (int i = 0; i < case_count; i++)
      if (case_names[i] == name)
        return i;
    index = case_count++;
    for (int i = 0; i < PARAM_WORDS; i++)
      file_params[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < RECORD_COUNT; i++)
      file_records[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < 4; i++)
      file_result[i] = 32'hDEAD_BEEF;
    $readmemh({case_root, "/", name, "/params.hex"}, file_params);
    $readmemh({case_root, "/", name, "/records.hex"}, file_records);
    $readmemh({case_root, "/", name, "/result.hex"}, file_result);
    if (file_params[PARAM_WORDS - 1] === 32'hDEAD_BEEF || file_records[RECORD_COUNT - 1] === 32'hDEAD_BEEF
        || file_result[3] === 32'hDEAD_BEEF)
      report_error($sformatf("case %s is missing or short in %s", name, case_root));
    case_names[index] = name;
    for (int i = 0; i < PARAM_WORDS; i++)
      case_params[index][i] = file_params[i];
    for (int i = 0; i < RECORD_COUNT; i++)
      case_records[index][i] = file_records[i];
    case_results[index] = {file_result[3], file_result[2], file_result[1], file_result[0]};
    image.seed = file_params[0];
    image.kind = file_params[1];
    image.shift_x = signed_word(file_params[2]);
    image.a0 = signed_word(file_params[3]);
    image.a1 = signed_word(file_params[4]);
    image.a2 = signed_word(file_params[5]);
    image.a3 = signed_word(file_params[6]);
    image.outlier = file_params[31][0];
    image.outlier_x0 = signed_word(file_params[32]);
    image.outlier_x1 = signed_word(file_params[33]);
    image.outlier_y0 = signed_word(file_params[34]);
    image.outlier_y1 = signed_word(file_params[35]);
    image.box_x0 = signed_word(file_params[36]);
    image.box_x1 = signed_word(file_params[37]);
    image.box_y0 = signed_word(file_params[38]);
    image.box_y1 = signed_word(file_params[39]);
    case_images[index] = image;
    note($sformatf("loaded case %s", name));
    return index;
  endfunction

  function automatic int grid_row_top(int index, int grid_row);
    return int'(case_params[index][7][9:0]) + grid_row * stored_grid_step(case_params[index][8]);
  endfunction

  function automatic bit patch_inside(int index, int grid_row, int patch);
    int top;
    int column;
    int base;
    top = grid_row_top(index, grid_row);
    column = 8 * (int'(case_params[index][9][7:0]) + patch * stored_patch_step(case_params[index][10]));
    base = stored_hbase(case_params[index][15 + grid_row]);
    return column + base >= 0 && column + base + 38 <= 1279 && column + 15 <= 1279 && top >= 4 && top <= 948;
  endfunction

  // True when the settings of a case, but for settings word except_word, equal the reset values of the registers
  function automatic bit case_uses_reset_values(int index, int except_word = -1);
    logic [31:0] reset_values [8] = '{32'd24, 32'd60, 32'd8, 32'd6, 32'd20, 32'd64, 32'd4, 32'd32};
    for (int i = 0; i < 8; i++)
      if (7 + i != except_word && case_params[index][7 + i] != reset_values[i])
        return 1'b0;
    for (int g = 0; g < 16; g++)
      if (15 + g != except_word && case_params[index][15 + g][10:0] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic write_settings(input int index, input int skip_word = -1);
    for (int word = 7; word <= 30; word++)
      if (word != skip_word)
        write_register(setting_address(word), case_params[index][word]);
    note($sformatf("settings of case %s written%s", case_names[index],
                   skip_word < 0 ? "" : $sformatf(" but word %0d", skip_word)));
  endtask

  task automatic check_settings(input int index, input string label);
    for (int word = 7; word <= 30; word++)
      check_register(setting_address(word), stored_setting(word, case_params[index][word]),
                     $sformatf("%s, settings word %0d", label, word));
  endtask

  // Rules that every record must meet, whatever the case file holds
  function automatic string record_problem(int index, int position, logic [31:0] record);
    int reason;
    int h;
    int v;
    int offset;
    bit edge_minimum;
    bit in_image;
    reason = int'(record[28:26]);
    h = int'(record[21:17]);
    v = int'(record[25:22]);
    offset = int'(signed'(record[8:0]));
    edge_minimum = (v == 0 || v == 8 || h == 0 || h == 23);
    in_image = patch_inside(index, position / 24, position % 24);
    if (record[30:29] != 0)
      return "bits 30:29 set";
    if (reason > 4)
      return "reason above 4";
    if (record[31] != (reason == 0))
      return "valid bit disagrees with the reason";
    if (!in_image && reason != 1)
      return "window leaves the image but reason is not 1";
    if (in_image && reason == 1)
      return "reason 1 for a window inside the image";
    if (reason == 1 && record[25:17] != 0)
      return "h or v set for reason 1";
    if (reason != 0 && record[16:0] != 0)
      return "offset or confidence set on an invalid record";
    if (h > 23 || v > 8)
      return "h or v out of range";
    if (reason > 1 && (reason == 2) != edge_minimum)
      return "reason 2 disagrees with the position of the best";
    if (reason == 0 && (offset < (v - 4) * 32 - 16 || offset > (v - 4) * 32 + 16))
      return "offset too far from the best shift";
    if (reason == 0 && record[16:9] < 16)
      return "confidence below 16";
    return "";
  endfunction

  task automatic check_records(input int index, input string label);
    logic [31:0] data;
    int          mismatches;
    int          invalid;
    string       problem;
    mismatches = 0;
    invalid = 0;
    for (int i = 0; i < RECORD_COUNT; i++) begin
      read_register(ADDR_RECORD + 12'(4 * i), data);
      if (data !== case_records[index][i]) begin
        mismatches++;
        if (mismatches <= 6) begin
          report_error($sformatf("%s record %0d (g %0d p %0d) differs", label, i, i / 24, i % 24));
          $display("            got      %s", describe_record(data));
          $display("            expected %s", describe_record(case_records[index][i]));
        end
      end
      problem = record_problem(index, i, data);
      if (problem != "")
        report_error($sformatf("%s record %0d: %s: %s", label, i, problem, describe_record(data)));
      if (!data[31])
        invalid++;
    end
    if (mismatches > 6)
      report_error($sformatf("%s: %0d records differ in all", label, mismatches));
    note($sformatf("records of %s read back, %0d of 384 match, %0d invalid", label, RECORD_COUNT - mismatches,
                   invalid));
    check_register(ADDR_REJECTED_COUNT, 32'd0, "REJECTED_COUNT");
  endtask

  function automatic void expect_result(int index, int number, int status = -1);
    expected_result_t expected;
    expected.data = case_results[index];
    expected.data[111:96] = 16'(number);
    expected.label = $sformatf("frame %0d (%s)", number, case_names[index]);
    expected.status = status;
    expected_results.push_back(expected);
  endfunction

  // Stream drivers
  image_t stream_image [2];
  int     line_period = 640;
  int     gap_percent = 0;
  int     gap_length = 1;
  int     stream_gap [2] = '{0, 0};
  longint gap_cycles [2] = '{0, 0};
  bit     stream_abort [2] = '{1'b0, 1'b0};
  bit     stream_running [2] = '{1'b0, 1'b0};
  int     stream_line [2] = '{-1, -1};
  int     streams_busy = 0;
  longint stall_cycles [2] = '{0, 0};
  longint start_wait [2] = '{0, 0};
  longint start_release [2] = '{-1, -1};
  int     figure_row = -1;
  longint figure_cycle = -1;

  // Frame being sent on each stream
  int     stream_first [2] = '{0, 0};
  int     stream_final [2] = '{0, 0};
  bit     stream_start [2] = '{1'b0, 1'b0};
  int     stream_error_line [2] = '{-1, -1};
  int     stream_error_length [2] = '{0, 0};
  int     stream_y [2] = '{0, 0};
  int     stream_beat [2] = '{0, 0};
  int     stream_length [2] = '{0, 0};
  longint stream_origin [2] = '{0, 0};
  longint stream_due [2] = '{0, 0};
  longint stream_waited [2] = '{0, 0};

  function automatic logic [7:0] pixel(int side, longint x, longint y);
    return side == 0 ? left_pixel(stream_image[0], x, y) : right_pixel(stream_image[1], x, y);
  endfunction

  // A static process drives both streams, because it costs far less per cycle than a task that waits on edges
  always @(posedge clk) begin
    if (stream_running[0] || stream_running[1] || stream_valid[0] || stream_valid[1])
    for (int side = 0; side < 2; side++) begin
      logic ready;
      bit   gap;
      int   beat;
      int   y;
      ready = side == 0 ? isp_left_tready : isp_right_tready;

      // Beat taken at this edge
      if (stream_valid[side] && ready) begin
        if (stream_waited[side] > 0 && stream_start[side] && stream_y[side] == stream_first[side])
          start_release[side] = cycle;
        stream_waited[side] = 0;
        if (side == 1 && stream_y[side] == figure_row && stream_beat[side] == BEATS_PER_LINE - 1
            && figure_cycle < 0)
          figure_cycle = cycle;
        stream_beat[side]++;
        if (stream_beat[side] == stream_length[side]) begin
          stream_line[side] = stream_y[side];
          if (side == 0 && stream_y[side] > 0 && stream_y[side] % 120 == 0)
            note($sformatf("line %0d sent", stream_y[side]));
          stream_y[side]++;
          stream_beat[side] = 0;
          stream_length[side] = stream_y[side] == stream_error_line[side] ? stream_error_length[side]
                                                                           : BEATS_PER_LINE;
          stream_due[side] = stream_origin[side] + longint'(stream_y[side] - stream_first[side]) * line_period;
          if (stream_y[side] > stream_final[side]) begin
            stream_running[side] = 1'b0;
            streams_busy--;
          end
        end
      end else if (stream_valid[side]) begin
        // The hold of a start of frame can fall on any beat of line 0 behind a skid buffer
        if (stream_start[side] && stream_y[side] == stream_first[side])
          start_wait[side]++;
        else
          stall_cycles[side]++;
        stream_waited[side]++;
        if (stream_waited[side] == 400_000)
          report_error($sformatf("%s stream beat stalled for 400000 cycles", side == 0 ? "left" : "right"));
      end

      if (stream_abort[side] && stream_running[side]) begin
        stream_running[side] = 1'b0;
        streams_busy--;
      end

      // Next beat, held while it waits for tready
      if (stream_valid[side] && !ready && stream_running[side])
        continue;

      // Hold tvalid low for a gap of 1 to gap_length cycles
      gap = 1'b0;
      if (stream_gap[side] > 0) begin
        stream_gap[side]--;
        gap = 1'b1;
      end else if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        stream_gap[side] = $urandom_range(0, gap_length - 1);
        gap = 1'b1;
      end
      if (gap && stream_running[side] && cycle >= stream_due[side])
        gap_cycles[side]++;

      if (stream_running[side] && cycle >= stream_due[side] && !gap) begin
        beat = stream_beat[side];
        y = stream_y[side];
        stream_data[side] <= {pixel(side, 2 * beat + 1, y), pixel(side, 2 * beat, y)};
        stream_user[side] <= stream_start[side] && y == stream_first[side] && beat == 0;
        stream_last[side] <= beat == stream_length[side] - 1;
        stream_valid[side] <= 1'b1;
      end else begin
        stream_valid[side] <= 1'b0;
        stream_user[side] <= 1'b0;
        stream_last[side] <= 1'b0;
      end
    end
  end

  // Send lines first to last of one frame; an error_side of 0 or 1 gives that stream a line of error_length beats
  task automatic start_frame(input int index, input int skew = 3, input int last = LINES_PER_FRAME - 1,
                             input int first = 0, input bit start = 1'b1, input int error_side = -1,
                             input int error_line = -1, input int error_length = BEATS_PER_LINE,
                             input int sides = 3);
    while (streams_busy != 0)
      wait_cycles(16);
    for (int side = 0; side < 2; side++)
      if (sides[side]) begin
        stream_image[side] = case_images[index];
        stream_line[side] = first - 1;
        start_wait[side] = 0;
        start_release[side] = -1;
        stream_abort[side] = 1'b0;
        stream_first[side] = first;
        stream_final[side] = last;
        stream_start[side] = start;
        stream_error_line[side] = error_side == side ? error_line : -1;
        stream_error_length[side] = error_length;
        stream_y[side] = first;
        stream_beat[side] = 0;
        stream_length[side] = first == stream_error_line[side] ? error_length : BEATS_PER_LINE;
        stream_origin[side] = cycle + (side == 0 ? (skew < 0 ? -skew : 0) : (skew > 0 ? skew : 0));
        stream_due[side] = stream_origin[side];
        stream_running[side] = 1'b1;
        streams_busy++;
      end
    if (start)
      note($sformatf("frame of case %s started, lines %0d to %0d, skew %0d", case_names[index], first, last, skew));
  endtask

  task automatic wait_frame_sent();
    while (streams_busy != 0)
      wait_cycles(16);
  endtask

  task automatic wait_line(input int y);
    while (!((stream_line[0] >= y || streams_busy == 0) && (stream_line[1] >= y || streams_busy == 0)))
      wait_cycles(16);
  endtask

  task automatic abort_streams();
    stream_abort[0] = 1'b1;
    stream_abort[1] = 1'b1;
    while (streams_busy != 0)
      wait_cycles(16);
    stream_abort[0] = 1'b0;
    stream_abort[1] = 1'b0;
  endtask

  // End the running frame after the line in progress and start the next one. Its starts of frame arrive before
  // line 959 of the running frame, which is a framing error: FRAMING_ERROR must be set, and it is cleared so that
  // the run can check later errors. A frame that completed before keeps its records and its fit.
  task automatic start_frame_early(input int index, input int skew = 3, input int last = LINES_PER_FRAME - 1,
                                   input int error_side = -1, input int error_line = -1,
                                   input int error_length = BEATS_PER_LINE);
    int final_line;
    final_line = stream_y[0] > stream_y[1] ? stream_y[0] : stream_y[1];
    stream_final[0] = final_line;
    stream_final[1] = final_line;
    wait_frame_sent();
    start_frame(index, skew, last, 0, 1'b1, error_side, error_line, error_length);
    wait_line(0);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR after a start of frame in mid-frame");
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
  endtask

  // Sleep for a number of clk cycles with one timed wait, ending on a rising edge of clk
  task automatic wait_cycles(input int count);
    if (count > 1)
      #((real'(count) - 0.5) * period_ns);
    @(posedge clk);
  endtask

  // Waits on the status registers
  task automatic wait_readback_frame(input int number, input longint limit = 1_500_000);
    logic [31:0] status;
    logic [31:0] frame;
    longint      deadline;
    deadline = cycle + limit;
    forever begin
      read_status(status);
      if (status[RECORDS_VALID]) begin
        read_register(ADDR_READBACK_FRAME, frame);
        if (frame == 32'(number))
          break;
      end
      if (cycle > deadline) begin
        report_error($sformatf("frame %0d did not complete (STATUS %08h)", number, status));
        finish_run();
      end
      wait_cycles(256);
    end
    note($sformatf("frame %0d complete", number));
  endtask

  task automatic wait_status_bit(input int index, input logic value, input string name,
                                 input longint limit = 300_000);
    logic [31:0] status;
    longint      deadline;
    deadline = cycle + limit;
    forever begin
      read_status(status);
      if (status[index] === value)
        break;
      if (cycle > deadline) begin
        report_error($sformatf("STATUS.%s did not become %0d (STATUS %08h)", name, value, status));
        break;
      end
      wait_cycles(32);
    end
  endtask

  // Wait for the fit that a completed frame started to end
  task automatic wait_fit_idle();
    logic [31:0] status;
    longint      deadline;
    read_status(status);
    if (!status[FIT_BUSY]) begin
      wait_cycles(128);
      read_status(status);
    end
    deadline = cycle + 250_000;
    while (status[FIT_BUSY]) begin
      if (cycle > deadline) begin
        report_error("fit still busy after 250000 cycles");
        break;
      end
      wait_cycles(32);
      read_status(status);
    end
  endtask

  task automatic wait_results(input longint limit = 400_000);
    longint deadline;
    deadline = cycle + limit;
    while (expected_results.size() != 0 && cycle < deadline)
      wait_cycles(16);
    while (result_valid && cycle < deadline)
      wait_cycles(4);
    if (expected_results.size() != 0)
      report_error($sformatf("result of %s never offered", expected_results[0].label));
  endtask

  task automatic check_clean_status();
    logic [31:0] status;
    read_status(status);
    if (status[5:1] != 0)
      report_error($sformatf("unexpected status flags: STATUS %08h", status));
  endtask

  task automatic finish_run();
    #1;
    if (expected_results.size() != 0)
      report_error($sformatf("%0d expected results never offered", expected_results.size()));
    note($sformatf("%0d results offered, %0d taken, %0d pass-through beats checked", results_offered,
                   results_taken, passthrough_beats));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask


  // Runs

  task automatic run_workload();
    int          basic;
    logic [31:0] status;
    longint      completion;
    longint      grid_row_cycles;
    basic = load_case("basic_compact");
    watchdog_cycle = cycle + 600_000;
    passthrough_realistic = 1'b1;
    write_settings(basic);
    line_period = 2000;
    figure_row = grid_row_top(basic, 15) + 11;
    start_frame(basic, 5, figure_row + 8);
    expect_result(basic, 0);

    // Measure the last grid row
    while (figure_cycle < 0)
      wait_cycles(4);
    note($sformatf("right row %0d accepted, polling for completion", figure_row));
    do
      read_status(status);
    while (!status[RECORDS_VALID] && !status[FIT_BUSY] && cycle < figure_cycle + 100_000);
    completion = cycle;
    grid_row_cycles = completion - figure_cycle;
    $display("FIGURE grid_row_cycles %0d", grid_row_cycles);
    if (grid_row_cycles > 16000)
      report_error($sformatf("last grid row took %0d cycles, more than 16000", grid_row_cycles));

    // Time the last grid row and the fit, with no record read to delay the fit
    while (results_offered == 0 && cycle < figure_cycle + 400_000)
      wait_cycles(4);
    if (results_offered == 0)
      report_error("no result offered within 400000 cycles of the last row of grid row 15");
    else if (result_cycle - figure_cycle != LAST_ROW_RESULT_CYCLES)
      report_error($sformatf("result offered %0d cycles after right row %0d, expected exactly %0d",
                             result_cycle - figure_cycle, figure_row, LAST_ROW_RESULT_CYCLES));
    else
      note($sformatf("result offered %0d cycles after right row %0d", result_cycle - figure_cycle, figure_row));

    wait_readback_frame(0);
    check_records(basic, "frame 0 (basic_compact)");
    wait_frame_sent();
    if (start_wait[0] > 5 + 16 || start_wait[1] > 16)
      report_error($sformatf("line 0 held for %0d (left) and %0d (right) cycles with a skew of 5", start_wait[0],
                             start_wait[1]));
    if (stall_cycles[0] != 0 || stall_cycles[1] != 0)
      report_error($sformatf("isp tready low during active lines at full rate: left %0d, right %0d cycles",
                             stall_cycles[0], stall_cycles[1]));
    else
      note($sformatf("no back-pressure on either stream during lines 0 to %0d", figure_row + 8));
    wait_results();
    check_clean_status();
  endtask

  task automatic run_frames();
    int          first;
    int          second;
    logic [31:0] status;
    first = load_case("outliers_compact");
    second = load_case("mid_frame_compact");
    watchdog_cycle = cycle + 700_000;
    write_settings(first);
    start_frame(first);
    expect_result(first, 0);

    // New settings while frame 0 is matched
    wait_line(60);
    write_settings(second);
    check_settings(second, "mid_frame_compact settings");

    // Frame 1 starts as soon as frame 0 is complete
    wait_readback_frame(0);
    start_frame_early(second);
    expect_result(second, 1);
    read_status(status);
    note(status[FIT_BUSY] ? "frame 1 accepted while the fit of frame 0 runs"
                          : "the fit of frame 0 ended before frame 1 was accepted");
    check_records(first, "frame 0 (outliers_compact)");
    wait_readback_frame(1);
    check_records(second, "frame 1 (mid_frame_compact)");
    wait_results();
    check_clean_status();
  endtask

  // Read every record and sort each into old or new frame
  task automatic read_across_switch(input int old_index, input int new_index, output int from_old,
                                    output int from_new);
    logic [31:0] data;
    from_old = 0;
    from_new = 0;
    for (int i = 0; i < RECORD_COUNT; i++) begin
      read_register(ADDR_RECORD + 12'(4 * i), data);
      if (case_records[new_index][i] === case_records[old_index][i]) begin
        if (data !== case_records[new_index][i])
          report_error($sformatf("record %0d differs from both frames: %s", i, describe_record(data)));
      end else if (data === case_records[new_index][i])
        from_new++;
      else if (data === case_records[old_index][i])
        from_old++;
      else
        report_error($sformatf("record %0d is neither the old nor the new frame's: %s", i, describe_record(data)));
    end
  endtask

  task automatic run_readback_hold();
    int          first;
    int          second;
    int          third;
    int          from_old;
    int          from_new;
    logic [31:0] status;
    logic [31:0] earlier;
    logic [31:0] after;
    first = load_case("below_image");
    second = load_case("beyond_compact");
    third = load_case("flat_compact");
    watchdog_cycle = cycle + 800_000;

    // Random gaps, random AXI4-Lite delays, and no result taken until the end
    gap_percent = 8;
    axi_random = 1'b1;
    result_ready_mode = 2;
    write_settings(first);
    start_frame(first, int'($urandom_range(0, 40)) - 20);
    expect_result(first, 0);
    wait_readback_frame(0);
    write_settings(second);
    start_frame_early(second, int'($urandom_range(0, 40)) - 20);

    // Hold frame 0 while frame 1 is written
    write_register(ADDR_CONTROL, 32'd1);
    check_register(ADDR_CONTROL, 32'd1, "CONTROL");
    check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");
    check_records(first, "held frame 0 while frame 1 is written");
    write_settings(third);
    check_status_bit(HOLD_OVERWRITTEN, 1'b0, "HOLD_OVERWRITTEN");
    wait_status_bit(FRAME_ACTIVE, 1'b0, "FRAME_ACTIVE", 400_000);
    note("frame 1 complete, read-back held on frame 0");
    check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");
    check_status_bit(HOLD_OVERWRITTEN, 1'b0, "HOLD_OVERWRITTEN");
    check_records(first, "held frame 0 after frame 1 completed");

    // Frame 2 writes the held store
    start_frame_early(third, int'($urandom_range(0, 40)) - 20);
    expect_result(third, 2, 2);
    wait_status_bit(HOLD_OVERWRITTEN, 1'b1, "HOLD_OVERWRITTEN", 100_000);
    note("HOLD_OVERWRITTEN set by frame 2");
    check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");

    // Release the hold
    write_register(ADDR_CONTROL, 32'd0);
    check_register(ADDR_READBACK_FRAME, 32'd1, "READBACK_FRAME");
    check_records(second, "frame 1 after the hold was released");
    clear_status_bit(HOLD_OVERWRITTEN, "HOLD_OVERWRITTEN");

    // The result of frame 1 waits behind the first while frame 2 is matched
    wait_fit_idle();
    read_status(status);
    if (status[RESULT_OVERRUN] || !result_valid)
      report_error($sformatf("STATUS %08h, result_valid %0d with one result waiting behind the first", status,
                             result_valid));
    check_register(ADDR_READBACK_FRAME, 32'd1, "READBACK_FRAME before the read-out across the switch");

    // Read across the switch to frame 2 without the hold
    do begin
      read_register(ADDR_READBACK_FRAME, earlier);
      read_across_switch(second, third, from_old, from_new);
      read_register(ADDR_READBACK_FRAME, after);
      if (earlier != after)
        note($sformatf("read-out across the switch: %0d records of frame %0d, %0d of frame %0d, READBACK_FRAME %0d to %0d",
                       from_old, earlier, from_new, after, earlier, after));
      if (earlier == after && (after == 1 ? from_new : from_old) != 0)
        report_error($sformatf("records of another frame returned while READBACK_FRAME stayed at %0d", after));
    end while (after != 2 && cycle < watchdog_cycle - 50_000);
    check_register(ADDR_READBACK_FRAME, 32'd2, "READBACK_FRAME");
    check_records(third, "frame 2 without the hold");
    check_status_bit(HOLD_OVERWRITTEN, 1'b0, "HOLD_OVERWRITTEN");

    // The third result replaced the second, and the first is still offered
    wait_fit_idle();
    read_status(status);
    if (!status[RESULT_OVERRUN])
      report_error($sformatf("STATUS %08h after a third result, expected RESULT_OVERRUN", status));
    if (!result_valid)
      report_error("result_valid low while the first result waits");
    note("result_ready released after three results");
    result_ready_mode = 1;
    wait_results();
    clear_status_bit(RESULT_OVERRUN, "RESULT_OVERRUN");
    axi_random = 1'b0;
    check_clean_status();
  endtask

  task automatic run_skipped_store();
    int          first;
    int          skipped;
    int          third;
    int          passes;
    logic [31:0] frame;
    first = load_case("below_image");
    skipped = load_case("outliers_compact");
    third = load_case("single_row_compact");
    watchdog_cycle = cycle + 500_000;
    write_settings(first);
    start_frame(first);
    expect_result(first, 0);
    wait_readback_frame(0);
    write_settings(skipped);

    // Frame 1 writes at least four grid rows before its left line 52 is taken, then that short line discards it
    start_frame_early(skipped, 3, 60, 0, 52, 320);
    check_records(first, "frame 0");
    wait_frame_sent();
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
    write_settings(third);

    // Frame 2 goes to the skipped frame's store while frame 0 is read back
    start_frame(third);
    expect_result(third, 2, 3);
    passes = 0;
    while (stream_line[1] < 120) begin
      read_register(ADDR_READBACK_FRAME, frame);
      if (frame != 0)
        report_error($sformatf("READBACK_FRAME %0d while frame 2 is written, expected 0", frame));
      check_records(first, $sformatf("frame 0 while frame 2 is written, pass %0d", passes));
      passes++;
      if (error_count > 20)
        break;
      wait_cycles(6000);
    end
    wait_readback_frame(2);
    check_records(third, "frame 2 (single_row_compact)");
    wait_results();
    check_clean_status();
  endtask

  task automatic run_reset_core();
    int          first;
    int          second;
    int          clean;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    first = load_case("below_image");
    second = load_case("outliers_compact");
    clean = load_case("sparse_rows");
    watchdog_cycle = cycle + 400_000;
    write_settings(first);

    // Frame 0 completes, its result stays offered
    result_ready_mode = 2;
    start_frame(first);
    expect_result(first, 0);
    wait_readback_frame(0);
    write_settings(second);
    start_frame_early(second);
    check_records(first, "frame 0");
    while (results_offered != 1)
      wait_cycles(16);

    // Core reset during a record read in mid-frame
    wait_line(40);
    fork
      axi_read(ADDR_RECORD + 12'(4 * 100), data, response, dropped);
      begin
        @(read_accepted);
        #1;
        rst_n = 1'b0;
        note("rst_n asserted during a record read, frame 1 at line 40");
      end
    join
    if (dropped)
      report_error("record read in flight across rst_n got no response");
    else if (response !== RESP_SLVERR)
      report_error($sformatf("record read in flight across rst_n answered %02b with %08h, expected SLVERR",
                             response, data));
    else
      note("record read in flight answered with SLVERR");
    abort_streams();
    wait_cycles(20);
    result_ready_mode = 0;

    // Access and beat in the first cycle after the release
    @(posedge clk);
    #1;
    start_frame(second, 0, 42, 41, 1'b0);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    check_register(ADDR_GRID_Y0, case_params[second][7] & 32'h3FF, "GRID_Y0 after rst_n");
    wait_frame_sent();
    note("rst_n released, lines 41 and 42 taken without a start of frame");

    // Register file kept, records unavailable
    check_settings(second, "register file after rst_n");
    check_status_bit(RECORDS_VALID, 1'b0, "RECORDS_VALID");
    check_status_bit(FRAMING_ERROR, 1'b0, "FRAMING_ERROR");
    read_register(ADDR_RECORD, data, RESP_SLVERR);
    if (data !== 0)
      report_error($sformatf("record read before any frame returned %08h, expected 0", data));
    read_register(ADDR_RECORD + 12'(4 * 383), data, RESP_SLVERR);

    // Clean frame after the reset
    write_settings(clean);
    start_frame(clean);
    expect_result(clean, 0, 2);
    wait_line(60);
    read_register(ADDR_RECORD + 12'(4 * 7), data, RESP_SLVERR);
    wait_readback_frame(0);
    check_records(clean, "frame 0 after rst_n");
    wait_results();
    check_clean_status();
  endtask

  task automatic check_reset_values();
    logic [31:0] status;
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CONTROL, 32'd0, "CONTROL");
    check_register(ADDR_GRID_Y0, 32'd24, "GRID_Y0");
    check_register(ADDR_GRID_Y_STEP, 32'd60, "GRID_Y_STEP");
    check_register(ADDR_PATCH_X0, 32'd8, "PATCH_X0");
    check_register(ADDR_PATCH_X_STEP, 32'd6, "PATCH_X_STEP");
    check_register(ADDR_CONF_THRESHOLD, 32'd20, "CONF_THRESHOLD");
    check_register(ADDR_TUKEY_CUTOFF, 32'd64, "TUKEY_CUTOFF");
    check_register(ADDR_PIVOT_FRACTION, 32'd4, "PIVOT_FRACTION");
    check_register(ADDR_MIN_RECORDS, 32'd32, "MIN_RECORDS");
    check_register(ADDR_REJECTED_COUNT, 32'd0, "REJECTED_COUNT");
    for (int g = 0; g < 16; g++)
      check_register(ADDR_HBASE + 12'(4 * g), 32'd0, $sformatf("HBASE[%0d]", g));
    read_status(status);
    if (status[5:1] != 0 || status[31:10] != 0 || status[7:6] != 0)
      report_error($sformatf("STATUS %08h after reset, expected no flags", status));
  endtask

  task automatic run_reset_cfg();
    int          first;
    int          custom;
    int          sparse;
    int          bottom;
    int          after;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          first_record;
    int          second_record;
    first = load_case("below_image");
    custom = load_case("edges_compact");
    sparse = load_case("sparse_rows");
    bottom = load_case("basic_bottom");
    after = first;
    if (case_params[custom][7] == 32'd24 || case_params[sparse][7] != 32'd24)
      report_error("GRID_Y0 of edges_compact must differ from its reset value and that of sparse_rows equal it");
    if (!case_uses_reset_values(bottom, 7))
      report_error("case basic_bottom differs from the reset values in more than GRID_Y0");
    watchdog_cycle = cycle + 1_300_000;
    write_settings(first);
    start_frame(first);
    expect_result(first, 0);
    wait_readback_frame(0);
    write_settings(custom);
    start_frame_early(custom);
    expect_result(custom, 1);

    // Configuration reset during a write
    wait_line(20);
    fork
      axi_write(ADDR_CONTROL, 32'd1, 4'hF, response, dropped);
      begin
        @(write_accepted);
        #1;
        cfg_rst_n = 1'b0;
        note("cfg_rst_n asserted after a write was taken");
      end
    join
    if (!dropped)
      report_error($sformatf("write in flight across cfg_rst_n answered %02b, expected no response", response));
    repeat (6) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    check_register(ADDR_GRID_Y0, 32'd24, "GRID_Y0 in the first cycle after cfg_rst_n");
    check_reset_values();
    check_status_bit(RECORDS_VALID, 1'b1, "RECORDS_VALID");
    check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");

    // The next frame keeps the reset value of GRID_Y0 and takes the other settings of sparse_rows
    write_settings(sparse, 7);

    // The core finishes frame 1 on its copy of the settings
    wait_readback_frame(1);
    check_records(custom, "frame 1 (edges_compact) across cfg_rst_n");
    start_frame_early(sparse);
    expect_result(sparse, 2, 2);

    // Configuration reset during a record read
    first_record = 5;
    second_record = 200;
    for (int i = 0; i < RECORD_COUNT && case_records[custom][first_record] == case_records[custom][second_record]; i++)
      second_record = (second_record + 1) % RECORD_COUNT;
    wait_line(20);
    fork
      axi_read(ADDR_RECORD + 12'(4 * first_record), data, response, dropped);
      begin
        @(read_accepted);
        #1;
        cfg_rst_n = 1'b0;
        note("cfg_rst_n asserted after a record read was taken");
      end
    join
    if (!dropped)
      report_error($sformatf("record read in flight across cfg_rst_n answered %02b, expected no response", response));
    repeat (6) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    read_register(ADDR_RECORD + 12'(4 * second_record), data);
    if (data !== case_records[custom][second_record])
      report_error($sformatf("first record read after cfg_rst_n returned %08h, expected record %0d %08h (record %0d is %08h)",
                             data, second_record, case_records[custom][second_record], first_record,
                             case_records[custom][first_record]));
    else
      note("first record read after cfg_rst_n returned its own record");
    check_reset_values();
    check_register(ADDR_READBACK_FRAME, 32'd1, "READBACK_FRAME");

    // Only GRID_Y0 is written for the frame after, which ends at line 959
    write_register(ADDR_GRID_Y0, case_params[bottom][7]);
    wait_readback_frame(2);
    check_records(sparse, "frame 2 (sparse_rows, GRID_Y0 from reset) across cfg_rst_n");
    start_frame_early(bottom);
    expect_result(bottom, 3);
    write_settings(after);
    wait_readback_frame(3);
    check_records(bottom, "frame 3 with the reset values but GRID_Y0");
    wait_frame_sent();

    // A start of frame after a complete frame pairs without an error, once the fit is idle
    wait_fit_idle();
    start_frame(after);
    expect_result(after, 4, 2);
    wait_readback_frame(4);
    check_records(after, "frame 4 (below_image) after a complete frame");
    wait_results();
    check_clean_status();
  endtask

  task automatic run_framing();
    int          basic;
    int          clean;
    int          quick;
    logic [31:0] status;
    basic = load_case("sparse_rows");
    clean = load_case("second_zero_compact");
    quick = load_case("below_image");
    watchdog_cycle = cycle + 700_000;
    write_settings(basic);

    // Starts of frame 5000 cycles apart time out, both frames discarded
    start_frame(basic, 5000, 9);
    wait_line(0);
    if (start_wait[0] < 4090 || start_wait[0] > 4400)
      report_error($sformatf("left start of frame released after %0d cycles, expected a time-out after 4096", start_wait[0]));
    wait_frame_sent();
    read_status(status);
    if (!status[PAIRING_TIMEOUT] || status[FRAMING_ERROR])
      report_error($sformatf("STATUS %08h after a pairing time-out, expected PAIRING_TIMEOUT alone", status));
    clear_status_bit(PAIRING_TIMEOUT, "PAIRING_TIMEOUT");
    wait_cycles(2000);

    // Short line on the left, then a frame whose starts of frame are 3000 cycles apart
    start_frame(basic, 3, 5, 0, 1'b1, 0, 3, 320);
    wait_frame_sent();
    wait_cycles(100);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
    write_settings(clean);
    start_frame(clean, 3000);
    expect_result(clean, 1, 2);
    wait_line(2);
    if (start_wait[0] < 2900)
      report_error($sformatf("left start of frame waited %0d cycles for the right one 3000 cycles later", start_wait[0]));
    wait_readback_frame(1);
    check_records(clean, "frame 1 after a short line");
    wait_fit_idle();
    check_clean_status();
    write_settings(basic);

    // Long line on the right in a frame started in mid-frame, then a start of frame at line 6. Frame 4 is
    // below_image, which completes at once, so the frames before it must not.
    start_frame_early(basic, 3, 4, 1, 2, 642);
    wait_frame_sent();
    wait_cycles(100);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
    start_frame(basic, 3, 5);
    wait_line(0);
    write_settings(quick);
    wait_frame_sent();
    start_frame(quick, 3);
    expect_result(quick, 4, 2);
    wait_line(2);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
    wait_readback_frame(4);
    check_records(quick, "frame 4 after a long line and a start of frame at line 6");
    check_clean_status();
    write_settings(basic);

    // Short line on the right stream only
    start_frame_early(basic, 3, 8, 1, 4, 320);
    wait_frame_sent();
    wait_cycles(100);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");
    start_frame(basic, 3);
    expect_result(basic, 6, 2);
    wait_readback_frame(6);
    check_records(basic, "frame 6 after an error on the right stream");
    wait_results();
    check_clean_status();
    check_late_abort();
  endtask

  // Abandon a frame in the cycle in which its last record is due. Only patch 23 of grid row 15 is matched, so
  // record 383 follows the search of that patch, and the short left line is placed so that its error arrives
  // with it. Should the record come a cycle earlier, the frame completes first and keeps its records and fit.
  task automatic check_late_abort();
    int          index;
    logic [31:0] status;
    logic [31:0] frame;
    index = load_case("last_patch");
    write_settings(index);
    start_frame_early(index, 3, ABORT_LINE, 0, ABORT_LINE, ABORT_LENGTH);
    wait_frame_sent();
    wait_cycles(1000);
    read_status(status);
    read_register(ADDR_READBACK_FRAME, frame);
    if (!status[FRAMING_ERROR])
      report_error($sformatf("STATUS %08h after a short line, expected FRAMING_ERROR", status));
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");

    // Either frame 7 was abandoned with no fit, or it completed with all its records
    if (frame == 32'd6) begin
      if (status[FRAME_ACTIVE] || status[FIT_BUSY] || status[FIT_SKIPPED])
        report_error($sformatf("STATUS %08h after frame 7 was abandoned, expected no frame and no fit", status));
      note($sformatf("frame 7 abandoned at left line %0d beat %0d", ABORT_LINE, ABORT_LENGTH - 1));
    end else if (frame == 32'd7) begin
      note("frame 7 completed before the short line");
      expect_result(index, 7);
      check_records(index, "frame 7 (last_patch)");
    end else
      report_error($sformatf("READBACK_FRAME %0d after frame 7 was cut short, expected 6 or 7", frame));
    wait_results();
    check_clean_status();
  endtask

  // Run three frames with gaps, AXI4-Lite delays and result_ready low until the third result
  task automatic run_backpressure();
    int          first;
    int          second;
    int          third;
    logic [31:0] status;
    longint      offered_cycle;
    first = load_case("basic_compact");
    second = load_case("edges_compact");
    third = load_case("beyond_compact");
    watchdog_cycle = cycle + 1_000_000;

    // Add gaps of up to 16 cycles on both streams and delays on every AXI4-Lite channel
    gap_percent = 3;
    gap_length = 16;
    axi_random = 1'b1;
    result_ready_mode = 2;
    write_settings(first);
    start_frame(first, int'($urandom_range(0, 40)) - 20);
    expect_result(first, 0);
    wait_readback_frame(0);
    write_settings(second);
    start_frame_early(second, int'($urandom_range(0, 40)) - 20);
    check_records(first, "frame 0 (basic_compact)");
    while (results_offered == 0)
      wait_cycles(64);
    offered_cycle = cycle;
    note("result of frame 0 offered, result_ready held low");

    // Check that the result of frame 1 waits behind it
    wait_readback_frame(1);
    write_settings(third);
    start_frame_early(third, int'($urandom_range(0, 40)) - 20, grid_row_top(third, 15) + 16);
    check_records(second, "frame 1 (edges_compact)");
    wait_fit_idle();
    read_status(status);
    if (status[RESULT_OVERRUN] || status[FIT_SKIPPED] || !result_valid || results_offered != 1)
      report_error($sformatf("STATUS %08h, result_valid %0d, %0d results offered after the fit of frame 1", status,
                             result_valid, results_offered));
    else
      note("fit of frame 1 done, its result waits behind the offered one");

    // Check that the result of frame 2 replaces it
    wait_readback_frame(2);
    check_records(third, "frame 2 (beyond_compact)");
    wait_fit_idle();
    read_status(status);
    if (!status[RESULT_OVERRUN] || status[FIT_SKIPPED])
      report_error($sformatf("STATUS %08h after the fit of frame 2, expected RESULT_OVERRUN", status));
    if (!result_valid || results_offered != 1)
      report_error($sformatf("result_valid %0d and %0d results offered after the third result", result_valid,
                             results_offered));
    else
      note($sformatf("RESULT_OVERRUN set, result of frame 0 offered unchanged for %0d cycles", cycle - offered_cycle));

    // Check that the block held both streams besides their own gaps
    note($sformatf("tvalid gaps %0d (left) and %0d (right) cycles, tready low %0d and %0d cycles", gap_cycles[0],
                   gap_cycles[1], stall_cycles[0], stall_cycles[1]));
    if (gap_cycles[0] == 0 || gap_cycles[1] == 0 || stall_cycles[0] == 0 || stall_cycles[1] == 0)
      report_error("a stream saw no gap or no back-pressure");

    // Release the port, which gives the first result and then the third
    expect_result(third, 2);
    result_ready_mode = 1;
    wait_results();
    if (results_taken != 2)
      report_error($sformatf("%0d results taken, expected those of frames 0 and 2", results_taken));
    clear_status_bit(RESULT_OVERRUN, "RESULT_OVERRUN");
    axi_random = 1'b0;
    check_clean_status();
  endtask

  // Write and read the same register in one cycle
  task automatic check_same_cycle_access();
    int          latency;
    int          edge_count;
    int          write_edge;
    int          read_edge;
    bit          read_done;
    bit          response_done;
    logic [31:0] data;
    write_register(ADDR_PATCH_X0, 32'h22);

    // Measure how many edges a write waits for its ready
    @(posedge cfg_clk);
    axil_awaddr <= #1 ADDR_PATCH_X0;
    axil_wdata <= #1 32'h22;
    axil_wstrb <= #1 4'hF;
    axil_awvalid <= #1 1'b1;
    axil_wvalid <= #1 1'b1;
    axil_bready <= #1 1'b1;
    latency = 0;
    do begin
      @(posedge cfg_clk);
      latency++;
    end while (!axil_awready && latency < 32);
    axil_awvalid <= #1 1'b0;
    axil_wvalid <= #1 1'b0;
    edge_count = 0;
    do begin
      @(posedge cfg_clk);
      edge_count++;
    end while (!axil_bvalid && edge_count < 32);
    axil_bready <= #1 1'b0;

    // Raise the read so that both are taken on one edge
    @(posedge cfg_clk);
    axil_wdata <= #1 32'h33;
    axil_awvalid <= #1 1'b1;
    axil_wvalid <= #1 1'b1;
    axil_bready <= #1 1'b1;
    axil_araddr <= #1 ADDR_PATCH_X0;
    axil_arvalid <= #1 (latency == 1);
    axil_rready <= #1 1'b1;
    edge_count = 0;
    write_edge = -1;
    read_edge = -1;
    read_done = 1'b0;
    response_done = 1'b0;
    data = '0;
    while (!(read_done && response_done) && edge_count < 64) begin
      @(posedge cfg_clk);
      edge_count++;
      if (write_edge < 0 && axil_awvalid && axil_awready)
        write_edge = edge_count;
      if (read_edge < 0 && axil_arvalid && axil_arready)
        read_edge = edge_count;
      if (!read_done && axil_rvalid && axil_rready) begin
        read_done = 1'b1;
        data = axil_rdata;
      end
      if (!response_done && axil_bvalid && axil_bready)
        response_done = 1'b1;
      axil_awvalid <= #1 (write_edge < 0);
      axil_wvalid <= #1 (write_edge < 0);
      axil_arvalid <= #1 (read_edge < 0 && edge_count >= latency - 1);
      axil_rready <= #1 !read_done;
      axil_bready <= #1 !response_done;
    end
    @(posedge cfg_clk);
    if (!(read_done && response_done))
      report_error("same-cycle write and read did not complete");
    else if (write_edge != read_edge)
      note($sformatf("write and read taken %0d cycles apart, same-cycle order not exercised", read_edge - write_edge));
    else if (data !== 32'h22)
      report_error($sformatf("read in the cycle of a write returned %08h, expected the old value 00000022", data));
    else
      note("read taken with a write in one cycle returned the old value");
    check_register(ADDR_PATCH_X0, 32'h33, "PATCH_X0");
  endtask

  // Send the right start of frame late in the window after a left time-out. With the latency of both ports, a
  // start of frame sent 4,090 cycles after the left release arrives 4,093 cycles after the time-out, three
  // cycles before the window of 4,096 closes.
  task automatic check_late_start(input int index);
    logic [31:0] status;
    start_frame(index, int'(start_release[0] + LATE_START_CYCLES - cycle), 0, 0, 1'b1, -1, -1, BEATS_PER_LINE, 2);
    wait_frame_sent();
    wait_cycles(int'(start_release[0] + 2 * PAIR_WINDOW + 400 - cycle));
    read_status(status);
    if (status[PAIRING_TIMEOUT] || status[FRAMING_ERROR] || start_wait[1] > 16)
      report_error($sformatf("right start of frame %0d cycles after the left time-out held %0d cycles, STATUS %08h",
                             LATE_START_CYCLES, start_wait[1], status));
    else
      note($sformatf("right start of frame %0d cycles after the left time-out dropped with its frame",
                     LATE_START_CYCLES));
  endtask

  task automatic run_registers();
    logic [11:0] address;
    logic [31:0] data;
    logic [11:0] undefined [9] = '{12'h034, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'h7FC, 12'hE00, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] rw_address [25];
    logic [31:0] rw_mask [25];
    int          basic;
    basic = load_case("basic");
    watchdog_cycle = cycle + 200_000;

    // Reset values
    check_reset_values();
    check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");
    check_status_bit(FRAME_ACTIVE, 1'b0, "FRAME_ACTIVE");
    note("reset values checked");

    // Write and read back every field
    rw_address[0] = ADDR_CONTROL;        rw_mask[0] = 32'h1;
    rw_address[1] = ADDR_GRID_Y0;        rw_mask[1] = 32'h3FF;
    rw_address[2] = ADDR_GRID_Y_STEP;    rw_mask[2] = 32'h3F;
    rw_address[3] = ADDR_PATCH_X0;       rw_mask[3] = 32'hFF;
    rw_address[4] = ADDR_PATCH_X_STEP;   rw_mask[4] = 32'h7;
    rw_address[5] = ADDR_CONF_THRESHOLD; rw_mask[5] = 32'hFF;
    rw_address[6] = ADDR_TUKEY_CUTOFF;   rw_mask[6] = 32'hFF;
    rw_address[7] = ADDR_PIVOT_FRACTION; rw_mask[7] = 32'hFF;
    rw_address[8] = ADDR_MIN_RECORDS;    rw_mask[8] = 32'h1FF;
    for (int g = 0; g < 16; g++) begin
      rw_address[9 + g] = ADDR_HBASE + 12'(4 * g);
      rw_mask[9 + g] = 32'h7FF;
    end
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 25; r++) begin
        logic [31:0] expected;
        expected = patterns[p] & rw_mask[r];
        if (rw_address[r] == ADDR_GRID_Y_STEP && expected < 8)
          expected = 8;
        if (rw_address[r] == ADDR_PATCH_X_STEP && expected < 2)
          expected = 2;
        if (rw_address[r] == ADDR_TUKEY_CUTOFF && expected == 0)
          expected = 1;
        write_register(rw_address[r], patterns[p]);
        check_register(rw_address[r], expected, $sformatf("register 0x%03h after writing %08h", rw_address[r], patterns[p]));
      end
    note("write and read-back of every field checked");

    // Clamps
    write_register(ADDR_GRID_Y_STEP, 32'd7);
    check_register(ADDR_GRID_Y_STEP, 32'd8, "GRID_Y_STEP written 7");
    write_register(ADDR_GRID_Y_STEP, 32'd9);
    check_register(ADDR_GRID_Y_STEP, 32'd9, "GRID_Y_STEP written 9");
    write_register(ADDR_GRID_Y_STEP, 32'h47);
    check_register(ADDR_GRID_Y_STEP, 32'd8, "GRID_Y_STEP written 0x47");
    write_register(ADDR_PATCH_X_STEP, 32'd1);
    check_register(ADDR_PATCH_X_STEP, 32'd2, "PATCH_X_STEP written 1");
    write_register(ADDR_PATCH_X_STEP, 32'd3);
    check_register(ADDR_PATCH_X_STEP, 32'd3, "PATCH_X_STEP written 3");
    write_register(ADDR_PATCH_X_STEP, 32'h9);
    check_register(ADDR_PATCH_X_STEP, 32'd2, "PATCH_X_STEP written 9");
    write_register(ADDR_TUKEY_CUTOFF, 32'h100);
    check_register(ADDR_TUKEY_CUTOFF, 32'd1, "TUKEY_CUTOFF written 0x100");
    write_register(ADDR_TUKEY_CUTOFF, 32'd2);
    check_register(ADDR_TUKEY_CUTOFF, 32'd2, "TUKEY_CUTOFF written 2");
    note("clamps checked");

    // Byte strobes
    write_register(ADDR_GRID_Y0, 32'h3FF);
    write_register(ADDR_GRID_Y0, 32'h0, 4'b0010);
    check_register(ADDR_GRID_Y0, 32'h0FF, "GRID_Y0 after a write of byte 1");
    write_register(ADDR_GRID_Y0, 32'h2_55, 4'b0001);
    check_register(ADDR_GRID_Y0, 32'h055, "GRID_Y0 after a write of byte 0");
    write_register(ADDR_GRID_Y0, 32'hFFFF_FFFF, 4'b0000);
    check_register(ADDR_GRID_Y0, 32'h055, "GRID_Y0 after a write with no strobe");
    write_register(ADDR_GRID_Y0, 32'hFFFF_FEFF, 4'b1110);
    check_register(ADDR_GRID_Y0, 32'h255, "GRID_Y0 after a write of bytes 1 to 3");
    write_register(ADDR_HBASE + 12'd12, 32'h7FF);
    write_register(ADDR_HBASE + 12'd12, 32'h0, 4'b0001);
    check_register(ADDR_HBASE + 12'd12, 32'h700, "HBASE[3] after a write of byte 0");
    write_register(ADDR_MIN_RECORDS, 32'h0);
    write_register(ADDR_MIN_RECORDS, 32'hFFFF_FFFF, 4'b0010);
    check_register(ADDR_MIN_RECORDS, 32'h100, "MIN_RECORDS after a write of byte 1");
    note("byte strobes checked");

    // Read-only registers
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_READBACK_FRAME, 32'hFFFF_FFFF);
    check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME after a write");
    write_register(ADDR_REJECTED_COUNT, 32'hFFFF_FFFF);
    check_register(ADDR_REJECTED_COUNT, 32'd0, "REJECTED_COUNT after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, 32'd0, "STATUS after writing ones");
    write_register(ADDR_RECORD + 12'd20, 32'hFFFF_FFFF);
    note("read-only registers checked");

    // Undefined addresses and records before any frame
    write_register(ADDR_CONTROL, 32'd0);
    write_register(ADDR_CONF_THRESHOLD, 32'h5C);
    foreach (undefined[i]) begin
      write_register(undefined[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      read_register(undefined[i], data, RESP_SLVERR);
    end
    check_register(ADDR_CONTROL, 32'd0, "CONTROL after undefined writes");
    check_register(ADDR_CONF_THRESHOLD, 32'h5C, "CONF_THRESHOLD after undefined writes");
    check_register(ADDR_ID, ID_VALUE, "ID after undefined writes");
    read_register(ADDR_RECORD, data, RESP_SLVERR);
    if (data !== 0)
      report_error($sformatf("record 0 read before any frame returned %08h, expected 0", data));
    read_register(ADDR_RECORD + 12'(4 * 383), data, RESP_SLVERR);
    if (data !== 0)
      report_error($sformatf("record 383 read before any frame returned %08h, expected 0", data));
    note("SLVERR on undefined addresses and on records before any frame checked");

    check_same_cycle_access();

    // Status flags from stream traffic
    write_settings(basic);
    start_frame(basic, 3, 12, 0, 1'b1, 0, 10, 320);
    wait_line(4);
    check_status_bit(FRAME_ACTIVE, 1'b1, "FRAME_ACTIVE");
    wait_frame_sent();
    wait_cycles(100);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR");
    write_register(ADDR_STATUS, 32'h0);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR after writing 0");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'b0000);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR after a write with no strobe");
    write_register(ADDR_STATUS, 32'hFFFF_FFFD);
    check_status_bit(FRAMING_ERROR, 1'b1, "FRAMING_ERROR after writing ones elsewhere");
    clear_status_bit(FRAMING_ERROR, "FRAMING_ERROR");

    // Left start of frame alone times out
    start_frame(basic, 0, 0, 0, 1'b1, -1, -1, BEATS_PER_LINE, 1);
    wait_frame_sent();
    read_status(data);
    if (!data[PAIRING_TIMEOUT] || data[FRAMING_ERROR])
      report_error($sformatf("STATUS %08h after a lone start of frame, expected PAIRING_TIMEOUT alone", data));
    if (start_wait[0] < 4090 || start_wait[0] > 4400)
      report_error($sformatf("lone start of frame released after %0d cycles, expected a time-out after 4096", start_wait[0]));
    clear_status_bit(PAIRING_TIMEOUT, "PAIRING_TIMEOUT");
    check_late_start(basic);
    check_register(ADDR_REJECTED_COUNT, 32'd0, "REJECTED_COUNT");
    check_register(ADDR_READBACK_FRAME, 32'd0, "READBACK_FRAME");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    note($sformatf("clk period %.3f ns", period_ns));

    // Both resets at start
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(12);
    checks_on = 1'b1;
    wait_cycles(4);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(8);

    -> bench_started;
    if (!(test_name inside {"workload", "frames", "readback_hold", "skipped_store", "reset_core", "reset_cfg",
                            "framing", "backpressure", "registers"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process a run, which keeps each generated function small
  initial begin @(bench_started); if (test_name == "workload") begin run_workload(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "frames") begin run_frames(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "readback_hold") begin run_readback_hold(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "skipped_store") begin run_skipped_store(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "reset_core") begin run_reset_core(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "reset_cfg") begin run_reset_cfg(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "framing") begin run_framing(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "backpressure") begin run_backpressure(); finish_run(); end end
  initial begin @(bench_started); if (test_name == "registers") begin run_registers(); finish_run(); end end

endmodule
