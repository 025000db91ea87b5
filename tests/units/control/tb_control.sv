// Control and record store testbench

`timescale 1ns / 1ps

module tb_control;
  import calibrator_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int WATCHDOG_CYCLES = 64;

  // Clocks, cfg_clk rising on every second clk rising edge. The bench drives
  // 1 ns after a rising edge and samples 1 ns before one, to stay clear of the
  // edges that the two domains share.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  event clk_sample;
  event cfg_sample;

  initial begin
    forever begin
      #3.167;
      ->clk_sample;
      if (!cfg_clk) ->cfg_sample;
      #1.0;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #4.166;
      clk = 1'b0;
    end
  end

  task automatic cfg_next();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic clk_next();
    @(posedge clk);
    #1;
  endtask

  // Resets
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_arst_n;
  logic core_srst_n;
  logic cfg_arst_n;
  logic cfg_srst_n;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  reset_synchronizer u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .arst_n    (cfg_arst_n),
    .srst_n    (cfg_srst_n)
  );

  // AXI4-Lite master signals
  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;

  // Core side, driven as frame control and the fit would
  settings_t   register_settings;
  logic        readback_hold;
  logic        readback_request;
  logic [8:0]  readback_address;
  logic        readback_response;
  logic [31:0] readback_data;
  logic        readback_error;
  logic        core_ready;
  logic        records_valid = 1'b0;
  logic [15:0] readback_frame = '0;
  logic        fit_busy = 1'b0;
  logic        frame_active = 1'b0;
  logic [5:1]  events = '0;
  logic        write_store = 1'b0;
  logic        readback_store = 1'b0;
  logic        fit_store = 1'b0;
  logic        record_write = 1'b0;
  logic [8:0]  record_address = '0;
  logic [31:0] record_data = '0;
  logic        fit_read = 1'b0;
  logic [8:0]  fit_read_address = '0;
  logic        fit_read_grant;
  logic        fit_read_valid;
  logic [31:0] fit_read_data;

  // Pass-through signals
  logic [95:0] disparity_in_data = '0;
  logic        disparity_in_valid = 1'b0;
  logic        disparity_in_frame_start = 1'b0;
  logic        disparity_in_frame_end = 1'b0;
  logic [95:0] disparity_out_data;
  logic        disparity_out_valid;
  logic        disparity_out_frame_start;
  logic        disparity_out_frame_end;

  control_registers u_control_registers (
    .cfg_clk                (cfg_clk),
    .cfg_arst_n             (cfg_arst_n),
    .cfg_srst_n             (cfg_srst_n),
    .axil_awaddr            (axil_awaddr),
    .axil_awvalid           (axil_awvalid),
    .axil_awready           (axil_awready),
    .axil_wdata             (axil_wdata),
    .axil_wstrb             (axil_wstrb),
    .axil_wvalid            (axil_wvalid),
    .axil_wready            (axil_wready),
    .axil_bresp             (axil_bresp),
    .axil_bvalid            (axil_bvalid),
    .axil_bready            (axil_bready),
    .axil_araddr            (axil_araddr),
    .axil_arvalid           (axil_arvalid),
    .axil_arready           (axil_arready),
    .axil_rdata             (axil_rdata),
    .axil_rresp             (axil_rresp),
    .axil_rvalid            (axil_rvalid),
    .axil_rready            (axil_rready),
    .settings               (register_settings),
    .readback_hold          (readback_hold),
    .readback_request       (readback_request),
    .readback_address       (readback_address),
    .readback_response      (readback_response),
    .readback_data          (readback_data),
    .readback_error         (readback_error),
    .core_ready             (core_ready),
    .records_valid          (records_valid),
    .readback_frame         (readback_frame),
    .fit_busy               (fit_busy),
    .frame_active           (frame_active),
    .event_framing_error    (events[1]),
    .event_hold_overwritten (events[2]),
    .event_result_overrun   (events[3]),
    .event_pairing_timeout  (events[4]),
    .event_fit_skipped      (events[5])
  );

  record_stores u_record_stores (
    .clk               (clk),
    .rst_n             (core_arst_n),
    .srst_n            (core_srst_n),
    .test_mode         (test_mode),
    .write_store       (write_store),
    .record_write      (record_write),
    .record_address    (record_address),
    .record_data       (record_data),
    .readback_store    (readback_store),
    .records_valid     (records_valid),
    .readback_request  (readback_request),
    .readback_address  (readback_address),
    .readback_response (readback_response),
    .readback_data     (readback_data),
    .readback_error    (readback_error),
    .core_ready        (core_ready),
    .fit_store         (fit_store),
    .fit_read          (fit_read),
    .fit_read_grant    (fit_read_grant),
    .fit_read_address  (fit_read_address),
    .fit_read_valid    (fit_read_valid),
    .fit_read_data     (fit_read_data)
  );

  disparity_pipe u_disparity_pipe (
    .clk             (clk),
    .in_data         (disparity_in_data),
    .in_valid        (disparity_in_valid),
    .in_frame_start  (disparity_in_frame_start),
    .in_frame_end    (disparity_in_frame_end),
    .out_data        (disparity_out_data),
    .out_valid       (disparity_out_valid),
    .out_frame_start (disparity_out_frame_start),
    .out_frame_end   (disparity_out_frame_end)
  );

  // Error bookkeeping
  int errors = 0;
  int group_errors = 0;
  int groups_passed = 0;
  int groups_failed = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic start_group(string name);
    group_errors = errors;
    $display("[control] %s", name);
  endtask

  task automatic end_group(string name);
    if (errors == group_errors) begin
      groups_passed++;
      $display("[control] %s: pass", name);
    end else begin
      groups_failed++;
      $display("[control] %s: FAIL (%0d errors)", name, errors - group_errors);
    end
  endtask

  // Register model, one entry per word below 0x080
  logic [31:0] model [32];
  logic [5:1]  model_sticky;
  logic [31:0] memory [2][512];

  task automatic model_reset();
    for (int word = 0; word < 32; word++) begin
      model[word] = '0;
    end
    model[4] = 32'd24;
    model[5] = 32'd60;
    model[6] = 32'd8;
    model[7] = 32'd6;
    model[8] = 32'd20;
    model[9] = 32'd64;
    model[10] = 32'd4;
    model[11] = 32'd32;
    model_sticky = '0;
  endtask

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void model_write(int word, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = (model[word] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
    case (word)
      1: model[1] = merged & 32'h1;
      2: begin
        if (strobe[0]) begin
          model_sticky = model_sticky & ~data[5:1];
        end
      end
      4: model[4] = merged & 32'h3FF;
      5: model[5] = ((merged & 32'h3F) < 8) ? 32'd8 : (merged & 32'h3F);
      6: model[6] = merged & 32'hFF;
      7: model[7] = ((merged & 32'h7) < 2) ? 32'd2 : (merged & 32'h7);
      8: model[8] = merged & 32'hFF;
      9: model[9] = ((merged & 32'hFF) == 0) ? 32'd1 : (merged & 32'hFF);
      10: model[10] = merged & 32'hFF;
      11: model[11] = merged & 32'h1FF;
      default: begin
        if (word >= 16 && word < 32) begin
          model[word] = merged & 32'h7FF;
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] expected_value(int word);
    case (word)
      0: return 32'h5643_0001;
      2: return {22'd0, frame_active, fit_busy, 2'b00, model_sticky, records_valid};
      3: return {16'd0, readback_frame};
      12: return '0;
      default: return model[word];
    endcase
  endfunction

  function automatic logic [1:0] expected_response(int word);
    return (word >= 13 && word <= 15) ? SLVERR : OKAY;
  endfunction

  function automatic void check_settings();
    if (register_settings.grid_y0 !== model[4][9:0]) fail("settings grid_y0");
    if (register_settings.grid_y_step !== model[5][5:0]) fail("settings grid_y_step");
    if (register_settings.patch_x0 !== model[6][7:0]) fail("settings patch_x0");
    if (register_settings.patch_x_step !== model[7][2:0]) fail("settings patch_x_step");
    if (register_settings.conf_threshold !== model[8][7:0]) fail("settings conf_threshold");
    if (register_settings.tukey_cutoff !== model[9][7:0]) fail("settings tukey_cutoff");
    if (register_settings.pivot_fraction !== model[10][7:0]) fail("settings pivot_fraction");
    if (register_settings.min_records !== model[11][8:0]) fail("settings min_records");
    if (readback_hold !== model[1][0]) fail("readback_hold");
    for (int g = 0; g < 16; g++) begin
      if (register_settings.hbase[g] !== model[16 + g][10:0]) fail($sformatf("settings hbase[%0d]", g));
    end
  endfunction

  // AXI4-Lite monitor
  longint cfg_cycle = 0;
  int     cycles_since_release = 0;
  bit     read_outstanding = 1'b0;
  bit     write_outstanding = 1'b0;
  bit     read_answered = 1'b0;
  longint read_taken_cycle = 0;
  bit     read_is_record = 1'b0;
  int     read_latency = 0;
  int     longest_record_read = 0;
  bit     previous_awready = 1'b0;
  bit     previous_bvalid = 1'b0;
  bit     previous_bready = 1'b0;
  bit     previous_rvalid = 1'b0;
  bit     previous_rready = 1'b0;
  logic [33:0] previous_r = '0;
  int     write_handshakes = 0;
  int     read_handshakes = 0;
  longint last_write_cycle = 0;
  longint last_read_cycle = 0;

  always @(cfg_sample) begin
    cfg_cycle++;
    if (!cfg_arst_n) begin
      if (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid) begin
        fail("AXI ready or valid output high in reset");
      end
      cycles_since_release = 0;
      read_outstanding = 1'b0;
      write_outstanding = 1'b0;
      previous_awready = 1'b0;
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
    end else begin
      cycles_since_release++;

      // Write channel rules
      if (axil_awready !== axil_wready) fail("awready and wready differ");
      if (axil_awready && !(axil_awvalid && axil_wvalid)) fail("write ready without both valids");
      if (axil_awready && previous_awready) fail("write ready longer than one cycle");
      if (axil_awready && axil_bvalid) fail("write ready while a response waits");
      if (previous_awready && !axil_bvalid) fail("bvalid not in the cycle after the write");
      if (previous_bvalid && !previous_bready && !axil_bvalid) fail("bvalid dropped before bready");
      if (axil_bvalid && !write_outstanding && !previous_awready) fail("bvalid without a write");

      // Read channel rules
      if (cycles_since_release > 1 && axil_arready !== !read_outstanding) fail("arready does not follow the reads in progress");
      if (axil_rvalid && !read_outstanding) fail("rvalid without a read");
      if (previous_rvalid && !previous_rready && (!axil_rvalid || {axil_rresp, axil_rdata} !== previous_r)) begin
        fail("read response changed before rready");
      end
      if (axil_rvalid && !read_answered) begin
        read_answered = 1'b1;
        read_latency = int'(cfg_cycle - read_taken_cycle);
        if (!read_is_record && read_latency != 1) fail($sformatf("register read answered after %0d cycles", read_latency));
        if (read_is_record && read_latency > 8) fail($sformatf("record read answered after %0d cycles", read_latency));
        if (read_is_record && read_latency > longest_record_read) longest_record_read = read_latency;
      end
      if (read_outstanding && !read_answered && cfg_cycle - read_taken_cycle > 8) begin
        fail("read not answered within 8 cycles");
        read_answered = 1'b1;
      end

      // Track handshakes
      if (axil_awready) begin
        write_outstanding = 1'b1;
        write_handshakes++;
        last_write_cycle = cfg_cycle;
      end else if (axil_bvalid && axil_bready) begin
        write_outstanding = 1'b0;
      end
      if (axil_arvalid && axil_arready) begin
        read_outstanding = 1'b1;
        read_answered = 1'b0;
        read_taken_cycle = cfg_cycle;
        read_is_record = axil_araddr[11];
        read_handshakes++;
        last_read_cycle = cfg_cycle;
      end else if (axil_rvalid && axil_rready) begin
        read_outstanding = 1'b0;
      end
      previous_awready = axil_awready;
      previous_bvalid = axil_bvalid;
      previous_bready = axil_bready;
      previous_rvalid = axil_rvalid;
      previous_rready = axil_rready;
      previous_r = {axil_rresp, axil_rdata};
    end
  end

  // Each side of the read-back handshake follows the other while in reset
  logic previous_request = 1'b0;
  logic previous_response = 1'b0;
  logic previous_core_ready = 1'b0;
  logic previous_cfg_srst_n = 1'b1;
  logic previous_core_srst_n = 1'b1;
  logic core_side_request = 1'b0;

  always @(cfg_sample) begin
    if (!previous_cfg_srst_n && readback_request !== (previous_response && previous_core_ready)) begin
      fail("request does not follow the response in configuration reset");
    end
    if (!previous_cfg_srst_n && readback_address !== '0) fail("read-back address not cleared in configuration reset");
    previous_cfg_srst_n = cfg_srst_n;
    previous_response = readback_response;
    previous_core_ready = core_ready;
  end

  always @(clk_sample) begin
    if (!previous_core_srst_n && readback_response !== core_side_request) begin
      fail("response does not follow the request in core reset");
    end
    if (!previous_core_srst_n && core_ready !== 1'b0) fail("core_ready high in core reset");
    if (!previous_core_srst_n && (readback_data !== '0 || readback_error !== 1'b0)) fail("read-back answer not cleared in core reset");
    previous_core_srst_n = core_srst_n;
    core_side_request = readback_request;
  end

  // AXI4-Lite master
  typedef enum {WAIT_AWREADY, WAIT_BVALID, WAIT_ARREADY, WAIT_RVALID} wait_signal_t;

  function automatic logic signal_value(wait_signal_t signal);
    case (signal)
      WAIT_AWREADY: return axil_awready;
      WAIT_BVALID:  return axil_bvalid;
      WAIT_ARREADY: return axil_arready;
      default:      return axil_rvalid;
    endcase
  endfunction

  task automatic wait_cfg_sample_until(input wait_signal_t signal, input string what);
    int cycles;
    cycles = 0;
    do begin
      @(cfg_sample);
      cycles++;
    end while (!signal_value(signal) && cycles < WATCHDOG_CYCLES);
    if (!signal_value(signal)) fail(what);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int address_delay;
    int data_delay;
    int response_delay;
    address_delay = $urandom_range(0, 3);
    data_delay = $urandom_range(0, 3);
    response_delay = $urandom_range(0, 3);
    fork
      begin
        repeat (address_delay) cfg_next();
        axil_awaddr = address;
        axil_awvalid = 1'b1;
      end
      begin
        repeat (data_delay) cfg_next();
        axil_wdata = data;
        axil_wstrb = strobe;
        axil_wvalid = 1'b1;
      end
    join
    wait_cfg_sample_until(WAIT_AWREADY, "write address not taken");
    cfg_next();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_awaddr = 12'($urandom);
    axil_wdata = $urandom;
    repeat (response_delay) cfg_next();
    axil_bready = 1'b1;
    wait_cfg_sample_until(WAIT_BVALID, "write response missing");
    response = axil_bresp;
    cfg_next();
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int address_delay;
    int ready_delay;
    address_delay = $urandom_range(0, 3);
    ready_delay = $urandom_range(0, 3);
    repeat (address_delay) cfg_next();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    wait_cfg_sample_until(WAIT_ARREADY, "read address not taken");
    cfg_next();
    axil_arvalid = 1'b0;
    axil_araddr = 12'($urandom);
    repeat (ready_delay) cfg_next();
    axil_rready = 1'b1;
    wait_cfg_sample_until(WAIT_RVALID, "read response missing");
    data = axil_rdata;
    response = axil_rresp;
    cfg_next();
    axil_rready = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) fail($sformatf("write 0x%03x: response %0d, expected %0d", address, response, expected));
    if (address < 12'h080 && expected == OKAY) model_write(int'(address[6:2]), data, strobe);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (data !== expected || response !== expected_resp) begin
      fail($sformatf("read 0x%03x: 0x%08x/%0d, expected 0x%08x/%0d", address, data, response, expected, expected_resp));
    end
  endtask

  task automatic check_register(int word);
    check_read(12'(word * 4), expected_value(word), expected_response(word));
  endtask

  task automatic check_all_registers();
    for (int word = 0; word < 32; word++) begin
      check_register(word);
    end
    check_settings();
  endtask

  function automatic logic [31:0] expected_record(int index);
    return records_valid ? memory[readback_store][index] : '0;
  endfunction

  task automatic check_record(int index);
    check_read(12'h800 + 12'(index * 4), expected_record(index), records_valid ? OKAY : SLVERR);
  endtask

  // Start a record read and return after its address is taken
  task automatic start_record_read(int index);
    cfg_next();
    axil_araddr = 12'h800 + 12'(index * 4);
    axil_arvalid = 1'b1;
    wait_cfg_sample_until(WAIT_ARREADY, "record read not taken");
    cfg_next();
    axil_arvalid = 1'b0;
  endtask

  // Record writes on clk, as the minimum search makes them
  task automatic write_records(input logic store, input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      clk_next();
      record_write = 1'b1;
      write_store = store;
      record_address = 9'(index);
      record_data = $urandom;
      if (!test_mode) memory[store][index] = record_data;
    end
    clk_next();
    record_write = 1'b0;
    record_data = $urandom;
    repeat (3) clk_next();
  endtask

  // Status events last two clk cycles
  task automatic pulse_event(int index);
    clk_next();
    events[index] = 1'b1;
    repeat (2) clk_next();
    events[index] = 1'b0;
    repeat (2) clk_next();
  endtask

  // Fit model: random reads of its store, a refused read is repeated
  typedef struct {
    longint     cycle;
    logic       store;
    logic [8:0] address;
  } fit_request_t;

  fit_request_t fit_queue[$];
  bit     fit_enable = 1'b0;
  int     fit_rate = 50;
  int     fit_denials = 0;
  int     fit_reads = 0;
  longint clk_cycle = 0;

  always begin
    fit_request_t request;
    bit hold;
    @(clk_sample);
    clk_cycle++;
    hold = 1'b0;
    if (!core_arst_n) begin
      fit_queue.delete();
    end else begin
      if (fit_read_grant && !fit_read) fail("grant without a fit read");
      if (fit_read_valid) begin
        if (fit_queue.size() == 0) begin
          fail("fit data without a read");
        end else begin
          request = fit_queue.pop_front();
          if (clk_cycle - request.cycle != 3) fail($sformatf("fit latency %0d", clk_cycle - request.cycle));
          if (fit_read_data !== memory[request.store][request.address]) begin
            fail($sformatf("fit data 0x%08x at %0d, expected 0x%08x", fit_read_data, request.address,
                           memory[request.store][request.address]));
          end
          fit_reads++;
        end
      end else if (fit_queue.size() != 0 && clk_cycle - fit_queue[0].cycle >= 3) begin
        fail("fit data missing");
        void'(fit_queue.pop_front());
      end
      if (fit_read && fit_read_grant) begin
        request.cycle = clk_cycle;
        request.store = fit_store;
        request.address = fit_read_address;
        fit_queue.push_back(request);
      end
      if (fit_read && !fit_read_grant) begin
        fit_denials++;
        hold = 1'b1;
      end
    end
    clk_next();
    if (!core_arst_n) begin
      fit_read = 1'b0;
    end else if (!hold) begin
      fit_read = fit_enable && $urandom_range(1, 100) <= fit_rate;
      fit_read_address = 9'($urandom_range(0, 383));
    end
  end

  // A store's read port is enabled only in the cycle after a read of it
  logic [1:0] expected_enable = 2'b00;
  logic       previous_core_arst_n = 1'b0;

  always @(clk_sample) begin
    logic [1:0] enable;
    logic       port_read;
    logic       port_store;
    enable = {u_record_stores.u_record_store1.u_macro.B_MEN, u_record_stores.u_record_store0.u_macro.B_MEN};
    if (previous_core_arst_n && core_arst_n && !test_mode && enable !== expected_enable) begin
      fail($sformatf("store read enables %b, expected %b", enable, expected_enable));
    end
    port_read = (fit_read && fit_read_grant) || u_record_stores.readback_taking_port;
    port_store = u_record_stores.readback_taking_port ? readback_store : fit_store;
    expected_enable = {port_read && port_store, port_read && !port_store};
    previous_core_arst_n = core_arst_n;
  end

  // Pass-through check, every clk cycle and through both resets
  logic [98:0] disparity_history [$];
  int          disparity_checks = 0;

  always begin
    logic [98:0] sample;
    @(clk_sample);
    if (disparity_history.size() >= 2) begin
      sample = disparity_history.pop_front();
      if ({disparity_out_data, disparity_out_valid, disparity_out_frame_start, disparity_out_frame_end} !== sample) begin
        fail("pass-through output differs from the input two cycles earlier");
      end
      disparity_checks++;
    end
    disparity_history.push_back({disparity_in_data, disparity_in_valid, disparity_in_frame_start, disparity_in_frame_end});
    clk_next();
    disparity_in_data = {$urandom, $urandom, $urandom};
    disparity_in_valid = 1'($urandom);
    disparity_in_frame_start = 1'($urandom);
    disparity_in_frame_end = 1'($urandom);
  end

  // Resets, asserted and released between edges
  task automatic apply_core_reset(int cycles);
    #1.3;
    rst_n = 1'b0;
    records_valid = 1'b0;
    fit_enable = 1'b0;
    repeat (cycles) @(posedge clk);
    #2.1;
    rst_n = 1'b1;
  endtask

  task automatic apply_cfg_reset(int cycles);
    #3.7;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #5.2;
    cfg_rst_n = 1'b1;
  endtask

  task automatic drop_master();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic wait_core_idle();
    int cycles;
    cycles = 0;
    while ((readback_request !== readback_response || u_record_stores.readback_stage != 0) && cycles < 40) begin
      clk_next();
      cycles++;
    end
    if (readback_request !== readback_response) fail("request and response differ after reset");
  endtask

  // Test sequence
  int          word;
  int          seed;
  int          reads_before;
  int          denials_before;
  logic        request_before;
  logic [11:0] address;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();

    // Both resets from power-up
    repeat (4) cfg_next();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (cfg_arst_n && core_arst_n);
    cfg_next();

    start_group("reset values");
    check_all_registers();
    if (core_ready !== 1'b1) fail("core_ready low after reset");
    end_group("reset values");

    start_group("register writes with strobes");
    for (int n = 0; n < 300; n++) begin
      case ($urandom_range(0, 2))
        0: word = $urandom_range(16, 31);
        1: word = $urandom_range(4, 11);
        default: word = 1;
      endcase
      check_write(12'(word * 4), $urandom, 4'($urandom), OKAY);
      check_settings();
      check_register(word);
    end
    end_group("register writes with strobes");

    start_group("write clamps");
    for (int value = 0; value < 64; value++) begin
      check_write(12'h014, 32'(value), 4'hF, OKAY);
      check_register(5);
      check_write(12'h01C, 32'(value), 4'hF, OKAY);
      check_register(7);
    end
    for (int value = 0; value < 4; value++) begin
      check_write(12'h024, 32'(value) | 32'hFFFF_FF00, 4'hF, OKAY);
      check_register(9);
    end
    check_write(12'h014, 32'h0000_0001, 4'hE, OKAY);
    check_write(12'h01C, 32'h0000_0000, 4'h0, OKAY);
    check_write(12'h024, 32'h0000_0000, 4'hE, OKAY);
    check_all_registers();
    end_group("write clamps");

    start_group("read-only registers");
    readback_frame = 16'hA5C3;
    check_write(12'h000, $urandom, 4'hF, OKAY);
    check_write(12'h00C, $urandom, 4'hF, OKAY);
    check_write(12'h030, $urandom, 4'hF, OKAY);
    check_write(12'h800, $urandom, 4'hF, OKAY);
    check_write(12'hDFC, $urandom, 4'hF, OKAY);
    check_all_registers();
    end_group("read-only registers");

    start_group("undefined addresses");
    for (int n = 0; n < 9; n++) begin
      case (n)
        0: address = 12'h034;
        1: address = 12'h038;
        2: address = 12'h03C;
        3: address = 12'h080;
        4: address = 12'h0FC;
        5: address = 12'h400;
        6: address = 12'h7FC;
        7: address = 12'hE00;
        default: address = 12'hFFC;
      endcase
      check_write(address, 32'hFFFF_FFFF, 4'hF, SLVERR);
      check_read(address, '0, SLVERR);
    end
    check_all_registers();
    end_group("undefined addresses");

    start_group("status bits");
    for (int n = 0; n < 8; n++) begin
      records_valid = n[0];
      fit_busy = n[1];
      frame_active = n[2];
      readback_frame = 16'($urandom);
      check_register(2);
      check_register(3);
    end
    records_valid = 1'b0;
    fit_busy = 1'b0;
    frame_active = 1'b0;
    for (int index = 1; index <= 5; index++) begin
      pulse_event(index);
      model_sticky[index] = 1'b1;
      check_register(2);
    end
    check_write(12'h008, 32'h0000_003E, 4'hE, OKAY);
    check_register(2);
    for (int index = 1; index <= 5; index++) begin
      check_write(12'h008, 32'(1 << index) | 32'hFFFF_FFC1, 4'h1, OKAY);
      check_register(2);
    end
    end_group("status bits");

    start_group("event during a clearing write");
    pulse_event(3);
    model_sticky[3] = 1'b1;
    cfg_next();
    axil_awaddr = 12'h008;
    axil_wdata = 32'h0000_0008;
    axil_wstrb = 4'h1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    cfg_next();
    events[3] = 1'b1;
    @(cfg_sample);
    if (!axil_awready) fail("clearing write not taken on the expected edge");
    cfg_next();
    events[3] = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    cfg_next();
    axil_bready = 1'b0;
    check_register(2);
    check_write(12'h008, 32'h0000_0008, 4'h1, OKAY);
    check_register(2);
    end_group("event during a clearing write");

    start_group("write while a response waits");
    cfg_next();
    axil_awaddr = 12'h04C;
    axil_wdata = 32'h0000_0321;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    wait_cfg_sample_until(WAIT_AWREADY, "first write not taken");
    cfg_next();
    axil_awaddr = 12'h050;
    axil_wdata = 32'h0000_0654;
    repeat (4) begin
      @(cfg_sample);
      if (axil_awready) fail("second write taken while a response waits");
      cfg_next();
    end
    axil_bready = 1'b1;
    wait_cfg_sample_until(WAIT_AWREADY, "second write not taken after the response");
    cfg_next();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    wait_cfg_sample_until(WAIT_BVALID, "second write not answered");
    cfg_next();
    axil_bready = 1'b0;
    model_write(19, 32'h0000_0321, 4'hF);
    model_write(20, 32'h0000_0654, 4'hF);
    check_register(19);
    check_register(20);
    end_group("write while a response waits");

    start_group("read and write of one register in one cycle");
    cfg_next();
    axil_awaddr = 12'h010;
    axil_wdata = 32'h0000_0155;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    cfg_next();
    axil_araddr = 12'h010;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    @(cfg_sample);
    if (!axil_awready || !axil_arready) fail("write and read not taken in one cycle");
    cfg_next();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b1;
    @(cfg_sample);
    if (!axil_rvalid || axil_rdata !== model[4]) fail("read in the cycle of a write did not return the old value");
    cfg_next();
    axil_rready = 1'b0;
    axil_bready = 1'b0;
    model_write(4, 32'h0000_0155, 4'hF);
    check_register(4);
    end_group("read and write of one register in one cycle");

    start_group("record reads");
    write_records(1'b0, 0, 512);
    write_records(1'b1, 0, 512);
    check_record(5);
    records_valid = 1'b1;
    for (int n = 0; n < 60; n++) begin
      readback_store = 1'($urandom);
      check_record($urandom_range(0, 383));
    end
    check_record(0);
    check_record(383);
    check_read(12'hE00, '0, SLVERR);
    records_valid = 1'b0;
    check_record(17);
    records_valid = 1'b1;
    end_group("record reads");

    start_group("record reads beside fit reads");
    fit_enable = 1'b1;
    fit_rate = 50;
    for (int n = 0; n < 80; n++) begin
      readback_store = 1'($urandom);
      fit_store = 1'($urandom);
      check_record($urandom_range(0, 383));
      if (n % 8 == 0) check_register($urandom_range(16, 31));
    end
    repeat (8) clk_next();
    if (fit_reads < 100) fail($sformatf("only %0d fit reads checked", fit_reads));
    end_group("record reads beside fit reads");

    start_group("read-back priority over fit reads");
    fit_rate = 100;
    repeat (4) clk_next();
    denials_before = fit_denials;
    reads_before = read_handshakes;
    for (int n = 0; n < 40; n++) begin
      readback_store = 1'($urandom);
      fit_store = readback_store;
      check_record($urandom_range(0, 383));
    end
    repeat (8) clk_next();
    if (fit_denials - denials_before != read_handshakes - reads_before) begin
      fail($sformatf("%0d fit reads refused for %0d read-backs", fit_denials - denials_before, read_handshakes - reads_before));
    end
    fit_rate = 50;
    end_group("read-back priority over fit reads");

    start_group("concurrent reads and writes");
    fork
      for (int n = 0; n < 60; n++) begin
        check_write(12'h040 + 12'($urandom_range(0, 7) * 4), $urandom, 4'($urandom), OKAY);
      end
      for (int n = 0; n < 60; n++) begin
        if (n % 2 == 0) begin
          check_record($urandom_range(0, 383));
        end else begin
          check_register($urandom_range(0, 12));
        end
      end
    join
    check_all_registers();
    end_group("concurrent reads and writes");

    start_group("configuration reset during a write");
    cfg_next();
    axil_awaddr = 12'h018;
    axil_wdata = 32'h0000_0077;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    @(posedge cfg_clk);
    apply_cfg_reset(3);
    drop_master();
    model_reset();
    @(posedge cfg_arst_n);
    #1;
    // Start a write and a read in the first cycle after the release
    axil_awaddr = 12'h020;
    axil_wdata = 32'h0000_0033;
    axil_wstrb = 4'h1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_araddr = 12'h010;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    fork
      begin
        wait_cfg_sample_until(WAIT_AWREADY, "first write after reset not taken");
        cfg_next();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        wait_cfg_sample_until(WAIT_BVALID, "first write after reset not answered");
        if (axil_bresp !== OKAY) fail("first write after reset refused");
        cfg_next();
        axil_bready = 1'b0;
      end
      begin
        wait_cfg_sample_until(WAIT_ARREADY, "first read after reset not taken");
        cfg_next();
        axil_arvalid = 1'b0;
        wait_cfg_sample_until(WAIT_RVALID, "first read after reset not answered");
        if (axil_rdata !== 32'd24 || axil_rresp !== OKAY) fail("first read after reset");
        cfg_next();
        axil_rready = 1'b0;
      end
    join
    model_write(8, 32'h0000_0033, 4'h1);
    check_all_registers();
    end_group("configuration reset during a write");

    start_group("configuration reset with a write response waiting");
    check_write(12'h040, 32'h0000_0123, 4'hF, OKAY);
    cfg_next();
    axil_awaddr = 12'h044;
    axil_wdata = 32'h0000_0456;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    wait_cfg_sample_until(WAIT_AWREADY, "write not taken");
    cfg_next();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    repeat (2) cfg_next();
    if (!axil_bvalid) fail("no write response before the reset");
    apply_cfg_reset(2);
    model_reset();
    @(posedge cfg_arst_n);
    repeat (4) cfg_next();
    check_all_registers();
    end_group("configuration reset with a write response waiting");

    start_group("configuration reset during reads");
    cfg_next();
    axil_araddr = 12'h000;
    axil_arvalid = 1'b1;
    cfg_next();
    axil_arvalid = 1'b0;
    repeat (2) cfg_next();
    if (!axil_rvalid) fail("no read response before the reset");
    apply_cfg_reset(2);
    model_reset();
    @(posedge cfg_arst_n);
    cfg_next();
    for (int delay = 0; delay < 6; delay++) begin
      fit_enable = 1'b1;
      start_record_read(delay);
      repeat (delay) @(posedge clk);
      apply_cfg_reset(2);
      model_reset();
      @(posedge cfg_arst_n);
      wait_core_idle();
      cfg_next();
      check_record(100 + delay);
      check_record(200 + delay);
    end
    check_all_registers();
    end_group("configuration reset during reads");

    start_group("core reset during a record read");
    for (int delay = 0; delay < 5; delay++) begin
      records_valid = 1'b1;
      fit_enable = 1'b1;
      axil_rready = 1'b1;
      start_record_read(delay);
      fork
        begin
          repeat (delay % 4) @(posedge clk);
          apply_core_reset(delay < 4 ? 3 + delay : 40);
        end
        begin
          wait_cfg_sample_until(WAIT_RVALID, "record read cut by a core reset not answered");
          if (axil_rresp !== SLVERR || axil_rdata !== '0) fail("record read cut by a core reset not answered with SLVERR");
          cfg_next();
          axil_rready = 1'b0;
        end
      join
      wait (core_arst_n);
      repeat (4) clk_next();
    end
    check_all_registers();
    end_group("core reset during a record read");

    start_group("short core reset pulse during a record read");
    records_valid = 1'b1;
    axil_rready = 1'b1;
    start_record_read(64);
    rst_n = 1'b0;
    records_valid = 1'b0;
    fit_enable = 1'b0;
    #3.0;
    rst_n = 1'b1;
    wait_cfg_sample_until(WAIT_RVALID, "record read cut by a short core reset not answered");
    if (axil_rresp !== SLVERR || axil_rdata !== '0) fail("record read cut by a short core reset not answered with SLVERR");
    cfg_next();
    axil_rready = 1'b0;
    end_group("short core reset pulse during a record read");

    start_group("record read while the core is in reset");
    fork
      apply_core_reset(24);
      begin
        repeat (4) cfg_next();
        if (core_ready) fail("core_ready high in reset");
        request_before = readback_request;
        check_read(12'h804, '0, SLVERR);
        if (read_latency != 1) fail("record read in core reset not answered at once");
        if (readback_request !== request_before) fail("request toggled while the core is in reset");
        check_register(16);
      end
    join
    wait (core_arst_n);
    end_group("record read while the core is in reset");

    start_group("first cycle after a core reset");
    fork
      begin
        fit_store = 1'b0;
        apply_core_reset(5);
      end
      begin
        #2;
        fit_rate = 100;
        @(posedge core_arst_n);
        fit_enable = 1'b1;
        #1;
        record_write = 1'b1;
        write_store = 1'b1;
        record_address = 9'd300;
        record_data = 32'hC0DE_0300;
        memory[1][300] = 32'hC0DE_0300;
        @(clk_sample);
        if (!fit_read || !fit_read_grant) fail("fit read not granted in the first cycle after reset");
        clk_next();
        record_write = 1'b0;
        fit_rate = 50;
      end
      begin
        @(posedge core_arst_n);
        #1;
        axil_araddr = 12'h808;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
        wait_cfg_sample_until(WAIT_ARREADY, "record read after core reset not taken");
        cfg_next();
        axil_arvalid = 1'b0;
        wait_cfg_sample_until(WAIT_RVALID, "record read after core reset not answered");
        if (axil_rresp !== SLVERR) fail("record read before any frame after reset not refused");
        cfg_next();
        axil_rready = 1'b0;
      end
    join
    repeat (8) clk_next();
    records_valid = 1'b1;
    readback_store = 1'b1;
    check_record(300);
    check_record(12);
    check_all_registers();
    end_group("first cycle after a core reset");

    start_group("both resets together");
    records_valid = 1'b1;
    if (!readback_request) check_record(1);
    if (!readback_request) fail("request not toggled by a record read");
    fork
      apply_core_reset(7);
      apply_cfg_reset(3);
    join
    model_reset();
    wait (cfg_arst_n && core_arst_n);
    repeat (4) cfg_next();
    wait_core_idle();
    if (readback_request !== 1'b0) fail("request not cleared by both resets");
    check_all_registers();
    records_valid = 1'b1;
    fit_enable = 1'b1;
    check_record(42);
    end_group("both resets together");

    start_group("test mode disables the stores");
    fit_enable = 1'b0;
    repeat (8) clk_next();
    test_mode = 1'b1;
    write_records(1'b0, 10, 4);
    test_mode = 1'b0;
    repeat (4) cfg_next();
    readback_store = 1'b0;
    for (int index = 10; index < 14; index++) begin
      check_record(index);
    end
    end_group("test mode disables the stores");

    start_group("pass-through delay");
    if (disparity_checks < 1000) fail($sformatf("only %0d pass-through cycles checked", disparity_checks));
    end_group("pass-through delay");

    $display("[control] %0d fit reads, %0d fit refusals, %0d pass-through cycles, %0d AXI writes, %0d AXI reads",
             fit_reads, fit_denials, disparity_checks, write_handshakes, read_handshakes);
    $display("[control] longest record read %0d cfg_clk cycles", longest_record_read);
    $display("%0d passed, %0d failed", groups_passed, groups_failed);
    if (groups_failed != 0) begin
      $fatal(1, "control unit testbench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "watchdog expired");
  end

endmodule
