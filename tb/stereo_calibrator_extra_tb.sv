// Stereo calibrator extra testbench

`timescale 1ns / 1ps

module stereo_calibrator_extra_tb;

  localparam int BEATS_PER_LINE = 640;
  localparam int LINES_PER_FRAME = 960;
  localparam int RECORD_COUNT = 384;
  localparam int PARAM_WORDS = 40;
  localparam int MAX_CASES = 4;

  // One line at 60 frames a second, in cycles of the 120 MHz clk
  localparam int PACED_LINE_PERIOD = 2083;

  // A held beat waits at most for one grid row whose band rows are all written, and such a grid row must finish
  // within 16,000 cycles of the write of its last band row, so a longer hold ends the run.
  localparam int STALL_LIMIT = 16000;
  localparam int START_HOLD_LIMIT = 16;

  // Register map
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_READBACK_FRAME = 12'h00C;
  localparam logic [11:0] ADDR_GRID_Y0 = 12'h010;
  localparam logic [11:0] ADDR_HBASE = 12'h040;
  localparam logic [11:0] ADDR_RECORD = 12'h800;

  // Status bits
  localparam int RECORDS_VALID = 0;
  localparam int FRAMING_ERROR = 1;
  localparam int FIT_SKIPPED = 5;
  localparam int FIT_BUSY = 8;
  localparam int FRAME_ACTIVE = 9;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Settings words of a case file
  localparam int WORD_GRID_Y0 = 7;
  localparam int WORD_PATCH_X0 = 9;

  // Record of a window outside the image, and result of a fit with no solve for too few records
  localparam logic [31:0] OUTSIDE_RECORD = 32'h0400_0000;
  localparam logic [127:0] NO_SOLVE_RESULT = {3'd2, 125'd0};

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
  } expected_result_t;

  // Test images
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

  function automatic logic [7:0] source_pixel(image_t image, longint x, longint y);
    if (image.kind == 1)
      return image.seed[7:0];
    if (image.kind == 2 && !(x >= image.box_x0 && x <= image.box_x1 && y >= image.box_y0 && y <= image.box_y1))
      return image.seed[7:0];
    return texture(x, y, image.seed);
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

  // Stored register values
  function automatic int stored_grid_step(logic [31:0] value);
    return value[5:0] < 8 ? 8 : int'(value[5:0]);
  endfunction

  function automatic int stored_patch_step(logic [31:0] value);
    return value[2:0] < 2 ? 2 : int'(value[2:0]);
  endfunction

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

  function automatic string describe_status(logic [31:0] status);
    return $sformatf("%08h (RECORDS_VALID %0d FRAMING_ERROR %0d FIT_SKIPPED %0d FIT_BUSY %0d FRAME_ACTIVE %0d)",
                     status, status[RECORDS_VALID], status[FRAMING_ERROR], status[FIT_SKIPPED], status[FIT_BUSY],
                     status[FRAME_ACTIVE]);
  endfunction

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
  logic         result_ready = 1'b1;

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

  logic [95:0]  disparity_out_data;
  logic         disparity_out_valid;
  logic         disparity_out_frame_start;
  logic         disparity_out_frame_end;
  logic [7:0]   scan_out;

  // Stream drivers, index 0 left and 1 right
  string        side_names [2] = '{"left", "right"};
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
    .disparity_in_data         (96'd0),
    .disparity_in_valid        (1'b0),
    .disparity_in_frame_start  (1'b0),
    .disparity_in_frame_end    (1'b0),
    .disparity_out_data        (disparity_out_data),
    .disparity_out_valid       (disparity_out_valid),
    .disparity_out_frame_start (disparity_out_frame_start),
    .disparity_out_frame_end   (disparity_out_frame_end),
    .scan_en                   (1'b0),
    .test_mode                 (1'b0),
    .scan_in                   (8'd0),
    .scan_out                  (scan_out)
  );

  // Run state
  string  test_name = "outside_last_row";
  string  case_root = "tests/cases";
  string  waiting_for = "the start of the run";
  real    period_ns = 8.333;
  longint cycle = 0;
  longint watchdog_cycle = 200_000;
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

  function automatic void abandon_run(string message);
    report_error(message);
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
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
    if (cycle > watchdog_cycle)
      abandon_run($sformatf("watchdog expired in %s while waiting for %s", test_name, waiting_for));

  // Core port checks in reset
  always @(posedge clk)
    if (checks_on && !rst_n) begin
      if (isp_left_tready || isp_right_tready)
        report_error("isp tready high while rst_n is low");
      if (result_valid)
        report_error("result_valid high while rst_n is low");
    end

  // Result sink
  expected_result_t expected_results [$];
  logic [127:0]     offered_result = '0;
  bit               result_seen = 1'b0;
  int               results_offered = 0;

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
  endfunction

  always @(posedge clk)
    if (checks_on) begin
      if (!rst_n)
        result_seen = 1'b0;
      else begin
        if (result_seen && result_valid && result_data !== offered_result)
          report_error($sformatf("offered result changed before it was taken: %s", describe_result(result_data)));
        if (result_valid && !result_seen) begin
          result_seen = 1'b1;
          offered_result = result_data;
          results_offered++;
          check_offered_result(result_data);
        end
        if (result_valid && result_ready)
          result_seen = 1'b0;
      end
    end

  // AXI4-Lite master
  // Tasks drive 1 ns after a clock edge, because Verilator lets the design sample a value that a task assigns at
  // the edge itself.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    response = 2'b11;
    axil_awaddr <= #1 address;
    axil_awvalid <= #1 1'b1;
    axil_wdata <= #1 data;
    axil_wstrb <= #1 4'hF;
    axil_wvalid <= #1 1'b1;

    // Address and data
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > 64) begin
        report_error($sformatf("write to 0x%03h not accepted", address));
        break;
      end
    end while (!(axil_awready && axil_wready));
    axil_awvalid <= #1 1'b0;
    axil_wvalid <= #1 1'b0;
    axil_bready <= #1 1'b1;

    // Response
    if (waited <= 64) begin
      @(posedge cfg_clk);
      if (!axil_bvalid)
        report_error($sformatf("no write response for 0x%03h in the cycle after the address", address));
      else
        response = axil_bresp;
    end
    axil_bready <= #1 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    response = 2'b11;
    data = '0;
    axil_araddr <= #1 address;
    axil_arvalid <= #1 1'b1;

    // Address
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > 64) begin
        report_error($sformatf("read of 0x%03h not accepted", address));
        break;
      end
    end while (!axil_arready);
    axil_arvalid <= #1 1'b0;
    axil_rready <= #1 1'b1;

    // Data, in the next cycle for a register and within 8 for a record
    if (waited <= 64) begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (!axil_rvalid && waited < 64);
      if (!axil_rvalid)
        report_error($sformatf("no read response for 0x%03h", address));
      else begin
        response = axil_rresp;
        data = axil_rdata;
        if (address < ADDR_RECORD && waited != 1)
          report_error($sformatf("register read of 0x%03h answered %0d cycles after the address, expected 1",
                                 address, waited));
        if (waited > 8)
          report_error($sformatf("read of 0x%03h answered %0d cycles after the address, more than 8", address,
                                 waited));
      end
    end
    axil_rready <= #1 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== RESP_OKAY)
      report_error($sformatf("write to 0x%03h answered %02b, expected OKAY", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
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

  // Cases
  string        case_names [MAX_CASES];
  image_t       case_images [MAX_CASES];
  logic [31:0]  case_params [MAX_CASES][PARAM_WORDS];
  logic [31:0]  case_records [MAX_CASES][RECORD_COUNT];
  logic [127:0] case_results [MAX_CASES];
  int           case_count = 0;
  logic [31:0]  file_params [PARAM_WORDS];
  logic [31:0]  file_records [RECORD_COUNT];
  logic [31:0]  file_result [4];

  function automatic int load_case(string name);
    int index;
    image_t image;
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
    base = int'(signed'(case_params[index][15 + grid_row][10:0]));
    return column + base >= 0 && column + base + 38 <= 1279 && column + 15 <= 1279 && top >= 4 && top <= 948;
  endfunction

  // A copy of a case with one settings word changed so that every window leaves the image
  function automatic int outside_variant(int source, int word, logic [31:0] value, string name);
    int index;
    int inside_count;
    index = case_count++;
    case_names[index] = name;
    case_images[index] = case_images[source];
    case_params[index] = case_params[source];
    case_params[index][word] = value;
    inside_count = 0;
    for (int i = 0; i < RECORD_COUNT; i++) begin
      case_records[index][i] = OUTSIDE_RECORD;
      if (patch_inside(index, i / 24, i % 24))
        inside_count++;
    end
    if (inside_count != 0)
      report_error($sformatf("%s leaves %0d patches inside the image", name, inside_count));
    case_results[index] = NO_SOLVE_RESULT;
    return index;
  endfunction

  function automatic bit case_uses_reset_values(int index);
    logic [31:0] reset_values [8] = '{32'd24, 32'd60, 32'd8, 32'd6, 32'd20, 32'd64, 32'd4, 32'd32};
    for (int i = 0; i < 8; i++)
      if (case_params[index][7 + i] != reset_values[i])
        return 1'b0;
    for (int g = 0; g < 16; g++)
      if (case_params[index][15 + g][10:0] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic write_settings(input int index);
    for (int word = 7; word <= 30; word++)
      write_register(setting_address(word), case_params[index][word]);
    note($sformatf("settings of case %s written", case_names[index]));
  endtask

  task automatic check_settings(input int index);
    for (int word = 7; word <= 30; word++)
      check_register(setting_address(word), stored_setting(word, case_params[index][word]),
                     $sformatf("settings word %0d of %s", word, case_names[index]));
  endtask

  task automatic check_records(input int index, input string label);
    logic [31:0] data;
    int          mismatches;
    int          invalid;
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
      if (!patch_inside(index, i / 24, i % 24) && data[28:26] != 3'd1)
        report_error($sformatf("%s record %0d: window leaves the image but reason is not 1: %s", label, i,
                               describe_record(data)));
      if (!data[31])
        invalid++;
    end
    if (mismatches > 6)
      report_error($sformatf("%s: %0d records differ in all", label, mismatches));
    note($sformatf("records of %s read back, %0d of 384 match, %0d invalid", label, RECORD_COUNT - mismatches,
                   invalid));
  endtask

  function automatic void expect_result(int index, int number, string label);
    expected_result_t expected;
    expected.data = case_results[index];
    expected.data[111:96] = 16'(number);
    expected.label = label;
    expected_results.push_back(expected);
  endfunction

  // Stream drivers
  image_t stream_image [2];
  bit     stream_running [2] = '{1'b0, 1'b0};
  int     stream_line [2] = '{-1, -1};
  int     streams_busy = 0;
  string  stream_frame = "";
  int     stream_skew = 0;
  bit     holds_reported = 1'b0;
  int     stream_final [2] = '{0, 0};
  int     stream_y [2] = '{0, 0};
  int     stream_beat [2] = '{0, 0};
  longint stream_origin [2] = '{0, 0};
  longint stream_period [2] = '{BEATS_PER_LINE, BEATS_PER_LINE};
  longint stream_due [2] = '{0, 0};
  longint stream_waited [2] = '{0, 0};
  longint stall_cycles [2] = '{0, 0};
  longint stall_limit [2] = '{STALL_LIMIT, STALL_LIMIT};
  longint start_wait [2] = '{0, 0};
  longint longest_hold [2] = '{0, 0};
  longint hold_cycles [2] = '{0, 0};

  function automatic logic [7:0] pixel(int side, longint x, longint y);
    return side == 0 ? source_pixel(stream_image[0], x, y) : right_pixel(stream_image[1], x, y);
  endfunction

  // A static process drives both streams, because it costs far less per cycle than a task that waits on edges
  always @(posedge clk) begin
    if (stream_running[0] || stream_running[1] || stream_valid[0] || stream_valid[1])
    for (int side = 0; side < 2; side++) begin
      logic ready;
      int   beat;
      int   y;
      ready = side == 0 ? isp_left_tready : isp_right_tready;

      // Take the beat, or count its hold
      if (stream_valid[side] && ready) begin
        stream_waited[side] = 0;
        stall_cycles[side] = 0;
        stream_beat[side]++;
        if (stream_beat[side] == BEATS_PER_LINE) begin
          stream_line[side] = stream_y[side];
          if (side == 1 && stream_y[side] > 0 && stream_y[side] % 120 == 0)
            note($sformatf("%s: right line %0d sent", stream_frame, stream_y[side]));
          stream_y[side]++;
          stream_beat[side] = 0;
          stream_due[side] = stream_origin[side] + longint'(stream_y[side]) * stream_period[side];
          if (stream_y[side] > stream_final[side]) begin
            stream_running[side] = 1'b0;
            streams_busy--;
          end
        end
      end else if (stream_valid[side]) begin
        stream_waited[side]++;
        if (stream_y[side] == 0 && stream_beat[side] == 0)
          start_wait[side]++;
        else
          hold_cycles[side]++;
        if (stream_waited[side] > longest_hold[side])
          longest_hold[side] = stream_waited[side];

        // Time a hold only while the other stream has sent as many lines, because a stream that runs ahead
        // waits for band rows that only the other stream can complete.
        if (stream_y[side] <= stream_y[1 - side])
          stall_cycles[side]++;
        if (stall_cycles[side] == stall_limit[side])
          abandon_run($sformatf("%s never completed: isp_%s_tready held low for %0d cycles at line %0d beat %0d (left at line %0d beat %0d, right at line %0d beat %0d)",
                                stream_frame, side_names[side], stream_waited[side], stream_y[side],
                                stream_beat[side], stream_y[0], stream_beat[0], stream_y[1], stream_beat[1]));
        continue;
      end

      // Present the next beat
      if (stream_running[side] && cycle >= stream_due[side]) begin
        beat = stream_beat[side];
        y = stream_y[side];
        stream_data[side] <= {pixel(side, 2 * beat + 1, y), pixel(side, 2 * beat, y)};
        stream_user[side] <= y == 0 && beat == 0;
        stream_last[side] <= beat == BEATS_PER_LINE - 1;
        stream_valid[side] <= 1'b1;
      end else begin
        stream_valid[side] <= 1'b0;
        stream_user[side] <= 1'b0;
        stream_last[side] <= 1'b0;
      end
    end
  end

  // Report the holds of the frame just sent
  function automatic void report_holds();
    if (holds_reported)
      return;
    holds_reported = 1'b1;
    note($sformatf("%s sent, tready held low for %0d (left) and %0d (right) cycles, longest hold %0d and %0d",
                   stream_frame, hold_cycles[0], hold_cycles[1], longest_hold[0], longest_hold[1]));
    if (start_wait[0] > stream_skew + START_HOLD_LIMIT || start_wait[1] > START_HOLD_LIMIT)
      report_error($sformatf("%s: start of frame held for %0d (left) and %0d (right) cycles with a skew of %0d",
                             stream_frame, start_wait[0], start_wait[1], stream_skew));
  endfunction

  // Send lines 0 to last of a frame, the right stream skew cycles after the left one and one line every
  // right_period cycles
  task automatic start_frame(input int index, input string label, input int last = LINES_PER_FRAME - 1,
                             input int skew = 3, input int right_period = BEATS_PER_LINE);
    while (streams_busy != 0)
      wait_cycles(1);
    if (stream_frame != "")
      report_holds();
    stream_frame = label;
    stream_skew = skew;
    holds_reported = 1'b0;
    for (int side = 0; side < 2; side++) begin
      stream_image[side] = case_images[index];
      stream_line[side] = -1;
      stream_final[side] = last;
      stream_y[side] = 0;
      stream_beat[side] = 0;
      stream_waited[side] = 0;
      stall_cycles[side] = 0;
      start_wait[side] = 0;
      longest_hold[side] = 0;
      hold_cycles[side] = 0;
      stream_origin[side] = cycle + (side == 1 ? skew : 0);
      stream_period[side] = side == 1 ? right_period : BEATS_PER_LINE;
      stall_limit[side] = STALL_LIMIT;
      stream_due[side] = stream_origin[side];
      stream_running[side] = 1'b1;
      streams_busy++;
    end

    // Limit a paced right stream to one line period of back-pressure, which a source at 60 frames a second
    // must tolerate
    if (right_period > BEATS_PER_LINE) begin
      stall_limit[1] = right_period;
      note($sformatf("%s started, lines 0 to %0d, right stream %0d cycles behind at one line every %0d cycles",
                     label, last, skew, right_period));
    end else
      note($sformatf("%s started, lines 0 to %0d, right stream %0d cycles behind", label, last, skew));
  endtask

  task automatic wait_frame_sent();
    while (streams_busy != 0)
      wait_cycles(16);
    report_holds();
  endtask

  task automatic wait_line(input int y);
    while (!((stream_line[0] >= y || streams_busy == 0) && (stream_line[1] >= y || streams_busy == 0)))
      wait_cycles(16);
  endtask

  // Sleep for a number of clk cycles with one timed wait, ending on a rising edge of clk
  task automatic wait_cycles(input int count);
    if (count > 1)
      #((real'(count) - 0.5) * period_ns);
    @(posedge clk);
  endtask

  // Waits on the status registers
  task automatic wait_readback_frame(input int number, input string label, input longint limit);
    logic [31:0] status;
    logic [31:0] frame;
    longint      deadline;
    waiting_for = $sformatf("%s to complete", label);
    deadline = cycle + limit;
    forever begin
      read_status(status);
      if (status[RECORDS_VALID]) begin
        read_register(ADDR_READBACK_FRAME, frame);
        if (frame == 32'(number))
          break;
      end
      if (cycle > deadline)
        abandon_run($sformatf("%s did not complete within %0d cycles (STATUS %s)", label, limit,
                              describe_status(status)));
      wait_cycles(256);
    end
    note($sformatf("%s complete as frame %0d", label, number));
  endtask

  task automatic wait_results(input longint limit);
    longint deadline;
    waiting_for = $sformatf("the result of %s", expected_results.size() != 0 ? expected_results[0].label : "");
    deadline = cycle + limit;
    while (expected_results.size() != 0 && cycle < deadline)
      wait_cycles(16);
    if (expected_results.size() != 0)
      report_error($sformatf("result of %s never offered within %0d cycles", expected_results[0].label, limit));
  endtask

  task automatic check_clean_status();
    logic [31:0] status;
    read_status(status);
    if (status[5:1] != 0)
      report_error($sformatf("unexpected status flags: STATUS %s", describe_status(status)));
  endtask

  task automatic finish_run();
    #1;
    if (expected_results.size() != 0)
      report_error($sformatf("%0d expected results never offered", expected_results.size()));
    note($sformatf("%0d results offered", results_offered));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask


  // Runs

  // Frame A with every window outside the image, then frame B on the reset values
  task automatic run_last_row(input int word, input logic [31:0] value, input string variant,
                              input int skew = 3, input int right_period = BEATS_PER_LINE);
    int basic;
    int outside;
    int last;
    basic = load_case("basic");
    if (!case_uses_reset_values(basic))
      report_error("the settings of case basic differ from the reset values");
    outside = outside_variant(basic, word, value, variant);
    watchdog_cycle = cycle + 1_200_000 + LINES_PER_FRAME * right_period;

    // Send frame A on its one changed setting
    write_register(setting_address(word), value);
    note($sformatf("settings word %0d written as %0d, every record of frame A must have reason 1", word, value));
    start_frame(outside, $sformatf("frame A (%s)", variant), LINES_PER_FRAME - 1, skew, right_period);
    expect_result(outside, 0, $sformatf("frame A (%s)", variant));

    // Restore the reset values once frame A has been accepted
    wait_line(8);
    write_settings(basic);
    check_settings(basic);

    // Send frame B after frame A, up to the last row of grid row 15
    waiting_for = "the last line of frame A";
    last = grid_row_top(basic, 15) + 11;
    start_frame(basic, "frame B (basic)", last);
    expect_result(basic, 1, "frame B (basic)");

    // Check frame A while frame B is sent
    wait_readback_frame(0, "frame A", 100_000);
    check_records(outside, "frame A");

    // Check frame B
    wait_readback_frame(1, "frame B", 900_000);
    check_records(basic, "frame B");
    waiting_for = "the last line of frame B";
    wait_frame_sent();
    wait_results(250_000);
    check_clean_status();
  endtask

  // Read STATUS with its address taken at a cfg_clk edge E, 1 ns after rst_n falls
  task automatic read_status_across_reset(output logic [31:0] status);
    logic ready_before_edge;
    realtime fall_time;
    realtime lead;
    status = '0;

    // Present the address right after the edge before E
    @(posedge cfg_clk);
    axil_araddr <= #1 ADDR_STATUS;
    axil_arvalid <= #1 1'b1;

    // Lower rst_n 1 ns before E, after the last falling edge of clk
    @(negedge clk);
    @(negedge clk);
    #(period_ns / 2.0 - 1.0);
    rst_n = 1'b0;
    fall_time = $realtime;
    #0.5;
    ready_before_edge = axil_arready;

    // Take the address at E
    @(posedge cfg_clk);
    lead = $realtime - fall_time;
    if (!ready_before_edge || !axil_arvalid)
      report_error($sformatf("STATUS read not taken at the edge after rst_n fell (arvalid %0d, arready %0d)",
                             axil_arvalid, ready_before_edge));
    if (lead <= 0.0 || lead >= period_ns / 2.0)
      report_error($sformatf("rst_n fell %.3f ns before the edge that takes the read, expected under half a period",
                             lead));
    else
      note($sformatf("rst_n fell %.3f ns before the cfg_clk edge that takes a STATUS read", lead));
    axil_arvalid <= #1 1'b0;
    axil_rready <= #1 1'b1;

    // Data in the next cycle
    @(posedge cfg_clk);
    if (!axil_rvalid)
      report_error("STATUS read across rst_n not answered in the cycle after its address");
    else if (axil_rresp !== RESP_OKAY)
      report_error($sformatf("STATUS read across rst_n answered %02b, expected OKAY", axil_rresp));
    status = axil_rdata;
    axil_rready <= #1 1'b0;
  endtask

  task automatic run_busy_at_reset();
    int          compact;
    logic [31:0] status;
    logic [31:0] data;
    longint      deadline;
    compact = load_case("basic_compact");
    watchdog_cycle = cycle + 400_000;
    write_settings(compact);
    start_frame(compact, "frame 0 (basic_compact)", grid_row_top(compact, 15) + 11);

    // Wait for the fit of frame 0
    waiting_for = "FIT_BUSY";
    deadline = cycle + 350_000;
    do begin
      read_status(status);
      if (cycle > deadline)
        abandon_run($sformatf("FIT_BUSY never read 1 (STATUS %s)", describe_status(status)));
    end while (!status[FIT_BUSY]);
    note($sformatf("fit of frame 0 running, STATUS %s", describe_status(status)));
    wait_frame_sent();

    // Read STATUS across the fall of rst_n
    waiting_for = "the STATUS read across rst_n";
    read_status_across_reset(status);
    if (!status[FIT_BUSY] || !status[RECORDS_VALID])
      report_error($sformatf("STATUS read at the edge after rst_n fell is %s, expected FIT_BUSY 1 and RECORDS_VALID 1",
                             describe_status(status)));
    else
      note($sformatf("STATUS read at the edge after rst_n fell is %s", describe_status(status)));

    // Read STATUS while rst_n is still low
    read_status(status);
    if (status[FIT_BUSY] || status[RECORDS_VALID])
      report_error($sformatf("STATUS is %s while rst_n is low, expected FIT_BUSY 0 and RECORDS_VALID 0",
                             describe_status(status)));

    // Release rst_n
    wait_cycles(4);
    #1;
    rst_n = 1'b1;
    note("rst_n released");

    // Check the cleared core state
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status[FIT_BUSY] || status[RECORDS_VALID])
        report_error($sformatf("STATUS is %s after the core reset, expected FIT_BUSY 0 and RECORDS_VALID 0",
                               describe_status(status)));
      wait_cycles(200);
    end
    read_register(ADDR_RECORD, data, RESP_SLVERR);
    if (data !== 0)
      report_error($sformatf("record 0 read after the core reset returned %08h, expected 0", data));
    note($sformatf("STATUS after the core reset is %s", describe_status(status)));
    check_clean_status();
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    note($sformatf("clk period %.3f ns", period_ns));

    // Reset both domains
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
    if (!(test_name inside {"outside_last_row", "below_last_row", "left_ahead", "busy_at_reset"}))
      abandon_run($sformatf("unknown test %s", test_name));
  end

  // One process a run
  initial begin
    @(bench_started);
    if (test_name == "outside_last_row") begin
      run_last_row(WORD_PATCH_X0, 32'd200, "PATCH_X0 200");
      finish_run();
    end
  end

  initial begin
    @(bench_started);
    if (test_name == "below_last_row") begin
      run_last_row(WORD_GRID_Y0, 32'd949, "GRID_Y0 949");
      finish_run();
    end
  end

  // The right stream keeps the line period of 60 frames a second while the left one runs at the full rate
  initial begin
    @(bench_started);
    if (test_name == "left_ahead") begin
      run_last_row(WORD_PATCH_X0, 32'd200, "PATCH_X0 200, left stream ahead", 0, PACED_LINE_PERIOD);
      finish_run();
    end
  end

  initial begin
    @(bench_started);
    if (test_name == "busy_at_reset") begin
      run_busy_at_reset();
      finish_run();
    end
  end

endmodule
