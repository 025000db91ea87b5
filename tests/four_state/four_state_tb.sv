// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int PULSE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // Clocks, cfg_clk rising on every second clk rising edge. The bench drives
  // 1 ns after a rising edge and samples 1 ns before one.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  event sample;

  initial begin
    forever begin
      #3.167;
      ->sample;
      #1.0;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #4.166;
      clk = 1'b0;
    end
  end

  // Ports at their idle values
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [15:0]  isp_left_tdata = '0;
  logic         isp_left_tvalid = 1'b0;
  logic         isp_left_tuser = 1'b0;
  logic         isp_left_tlast = 1'b0;
  logic [15:0]  isp_right_tdata = '0;
  logic         isp_right_tvalid = 1'b0;
  logic         isp_right_tuser = 1'b0;
  logic         isp_right_tlast = 1'b0;
  logic         result_ready = 1'b1;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_rready = 1'b1;
  logic [95:0]  disparity_in_data = '0;
  logic         disparity_in_valid = 1'b0;
  logic         disparity_in_frame_start = 1'b0;
  logic         disparity_in_frame_end = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          isp_left_tready;
  wire          isp_right_tready;
  wire [127:0]  result_data;
  wire          result_valid;
  wire          axil_awready;
  wire          axil_wready;
  wire [1:0]    axil_bresp;
  wire          axil_bvalid;
  wire          axil_arready;
  wire [31:0]   axil_rdata;
  wire [1:0]    axil_rresp;
  wire          axil_rvalid;
  wire [95:0]   disparity_out_data;
  wire          disparity_out_valid;
  wire          disparity_out_frame_start;
  wire          disparity_out_frame_end;
  wire [7:0]    scan_out;

  stereo_calibrator dut (.*);

  // Check the control outputs before every rising edge of clk once checking is on
  bit checking = 1'b0;
  int cycle = 0;
  int disparity_known_cycle = -1;
  int checked = 0;
  int errors = 0;

  task automatic report_unknown(string name, string value);
    if (errors < REPORT_LIMIT)
      $display("UNKNOWN %s = %s at cycle %0d (%0t)", name, value, cycle, $realtime);
    errors++;
  endtask

  // On a layout netlist each scan_out follows the last flip-flop of its chain, which may
  // have no reset, so in functional mode it is data and is not checked there.
  bit netlist = 1'b0;
  initial netlist = $test$plusargs("netlist");

  always @(sample) begin
    if (disparity_known_cycle >= 0 && cycle >= disparity_known_cycle && $isunknown(disparity_out_valid))
      report_unknown("disparity_out_valid", $sformatf("%b", disparity_out_valid));
    if (checking) begin
      if ($isunknown(isp_left_tready))  report_unknown("isp_left_tready", $sformatf("%b", isp_left_tready));
      if ($isunknown(isp_right_tready)) report_unknown("isp_right_tready", $sformatf("%b", isp_right_tready));
      if ($isunknown(result_valid))     report_unknown("result_valid", $sformatf("%b", result_valid));
      if ($isunknown(axil_awready))     report_unknown("axil_awready", $sformatf("%b", axil_awready));
      if ($isunknown(axil_wready))      report_unknown("axil_wready", $sformatf("%b", axil_wready));
      if ($isunknown(axil_bvalid))      report_unknown("axil_bvalid", $sformatf("%b", axil_bvalid));
      if ($isunknown(axil_arready))     report_unknown("axil_arready", $sformatf("%b", axil_arready));
      if ($isunknown(axil_rvalid))      report_unknown("axil_rvalid", $sformatf("%b", axil_rvalid));
      if (!netlist && $isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      checked++;
    end
    cycle++;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Step to 1 ns after a rising edge of clk on which cfg_clk rises too
  task automatic align_to_cfg_clk();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic check_window(string label);
    int errors_before;
    errors_before = errors;
    wait_cycles(CHECK_CYCLES);
    $display("Four-state: %0d cycles after %s, %0d unknown outputs", CHECK_CYCLES, label, errors - errors_before);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("Four-state: both resets asserted for %0d cycles", RESET_CYCLES);
    if (netlist)
      $display("Four-state: layout netlist, scan_out not checked in functional mode");

    // Drive the pass-through at once, so its output is known from the third cycle
    @(posedge clk);
    #1;
    disparity_in_valid = 1'b1;
    disparity_in_frame_start = 1'b1;
    disparity_known_cycle = cycle + 2;
    wait_cycles(RESET_CYCLES);

    // Release both resets, and leave one input unknown where asked
    align_to_cfg_clk();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    if ($test$plusargs("bad")) begin
      $display("Four-state: +bad leaves axil_arvalid unknown");
      axil_arvalid = 1'bx;
    end
    check_window("the release of both resets");

    // Pulse the core reset alone
    align_to_cfg_clk();
    rst_n = 1'b0;
    wait_cycles(PULSE_CYCLES);
    align_to_cfg_clk();
    rst_n = 1'b1;
    check_window("a pulse of rst_n");

    // Pulse the configuration reset alone
    align_to_cfg_clk();
    cfg_rst_n = 1'b0;
    wait_cycles(PULSE_CYCLES);
    align_to_cfg_clk();
    cfg_rst_n = 1'b1;
    check_window("a pulse of cfg_rst_n");

    if (errors == 0) begin
      $display("FOUR STATE PASS: %0d cycles checked, no unknown control output", checked);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown control outputs in %0d cycles checked", errors, checked);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
