// Stereo vertical-offset calibrator

module stereo_calibrator
  import calibrator_pkg::*;
#(
  parameter int PE_COLUMNS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Left ISP stream
  input  logic [15:0]  isp_left_tdata,
  input  logic         isp_left_tvalid,
  output logic         isp_left_tready,
  input  logic         isp_left_tuser,
  input  logic         isp_left_tlast,

  // Right ISP stream
  input  logic [15:0]  isp_right_tdata,
  input  logic         isp_right_tvalid,
  output logic         isp_right_tready,
  input  logic         isp_right_tuser,
  input  logic         isp_right_tlast,

  // Result port
  output logic [127:0] result_data,
  output logic         result_valid,
  input  logic         result_ready,

  // AXI4-Lite
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // Disparity pass-through
  input  logic [95:0]  disparity_in_data,
  input  logic         disparity_in_valid,
  input  logic         disparity_in_frame_start,
  input  logic         disparity_in_frame_end,
  output logic [95:0]  disparity_out_data,
  output logic         disparity_out_valid,
  output logic         disparity_out_frame_start,
  output logic         disparity_out_frame_end,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Resets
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

  // Configuration domain
  settings_t   register_settings;
  logic        readback_hold;
  logic        readback_request;
  logic [8:0]  readback_address;
  logic        readback_response;
  logic [31:0] readback_data;
  logic        readback_error;
  logic        core_ready;
  logic        records_valid;
  logic [15:0] readback_frame;
  logic        fit_busy;
  logic        status_busy;
  logic        frame_active;
  logic        event_framing_error;
  logic        event_hold_overwritten;
  logic        event_result_overrun;
  logic        event_pairing_timeout;
  logic        event_fit_skipped;

  control_registers u_control_registers (
    .cfg_clk                (cfg_clk),
    .cfg_arst_n             (cfg_arst_n),
    .cfg_srst_n             (cfg_srst_n),
    .scan_en                (scan_en),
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
    .fit_busy               (status_busy),
    .frame_active           (frame_active),
    .event_framing_error    (event_framing_error),
    .event_hold_overwritten (event_hold_overwritten),
    .event_result_overrun   (event_result_overrun),
    .event_pairing_timeout  (event_pairing_timeout),
    .event_fit_skipped      (event_fit_skipped)
  );

  // Input streams
  logic        left_sof_waiting;
  logic        right_sof_waiting;
  logic        left_framing_error;
  logic        right_framing_error;
  logic        frame_start;
  logic        left_discard;
  logic        right_discard;
  logic        frame_abort;

  logic        left_word_valid;
  logic        left_word_ready;
  logic [63:0] left_word_data;
  logic [9:0]  left_word_row;
  logic [7:0]  left_word_index;
  logic [2:0]  left_buffer_level;

  logic        right_word_valid;
  logic        right_word_ready;
  logic [63:0] right_word_data;
  logic [9:0]  right_word_row;
  logic [7:0]  right_word_index;
  logic [2:0]  right_buffer_level;

  stream_input u_left_input (
    .clk            (clk),
    .rst_n          (core_arst_n),
    .s_tdata        (isp_left_tdata),
    .s_tvalid       (isp_left_tvalid),
    .s_tready       (isp_left_tready),
    .s_tuser        (isp_left_tuser),
    .s_tlast        (isp_left_tlast),
    .sof_waiting    (left_sof_waiting),
    .frame_start    (frame_start),
    .discard        (left_discard),
    .framing_error  (left_framing_error),
    .word_valid     (left_word_valid),
    .word_ready     (left_word_ready),
    .word_data      (left_word_data),
    .word_row       (left_word_row),
    .word_index     (left_word_index),
    .buffer_level   (left_buffer_level)
  );

  stream_input u_right_input (
    .clk            (clk),
    .rst_n          (core_arst_n),
    .s_tdata        (isp_right_tdata),
    .s_tvalid       (isp_right_tvalid),
    .s_tready       (isp_right_tready),
    .s_tuser        (isp_right_tuser),
    .s_tlast        (isp_right_tlast),
    .sof_waiting    (right_sof_waiting),
    .frame_start    (frame_start),
    .discard        (right_discard),
    .framing_error  (right_framing_error),
    .word_valid     (right_word_valid),
    .word_ready     (right_word_ready),
    .word_data      (right_word_data),
    .word_row       (right_word_row),
    .word_index     (right_word_index),
    .buffer_level   (right_buffer_level)
  );

  // Frame sequencing
  settings_t   frame_settings;
  logic [15:0] frame_number;
  logic        write_store;
  logic        readback_store;
  logic        record_write;
  logic [8:0]  record_address;
  logic [31:0] record_data;
  logic        frame_records_done;
  logic        fit_start;
  logic        fit_store;
  logic [15:0] fit_frame_number;

  frame_control u_frame_control (
    .clk                    (clk),
    .rst_n                  (core_arst_n),
    .srst_n                 (core_srst_n),
    .scan_en                (scan_en),
    .register_settings      (register_settings),
    .readback_hold          (readback_hold),
    .left_sof_waiting       (left_sof_waiting),
    .right_sof_waiting      (right_sof_waiting),
    .left_framing_error     (left_framing_error),
    .right_framing_error    (right_framing_error),
    .frame_start            (frame_start),
    .left_discard           (left_discard),
    .right_discard          (right_discard),
    .frame_abort            (frame_abort),
    .frame_settings         (frame_settings),
    .frame_number           (frame_number),
    .record_write           (record_write),
    .frame_records_done     (frame_records_done),
    .write_store            (write_store),
    .readback_store         (readback_store),
    .records_valid          (records_valid),
    .readback_frame         (readback_frame),
    .frame_active           (frame_active),
    .fit_busy               (fit_busy),
    .fit_start              (fit_start),
    .fit_store              (fit_store),
    .fit_frame_number       (fit_frame_number),
    .event_framing_error    (event_framing_error),
    .event_hold_overwritten (event_hold_overwritten),
    .event_pairing_timeout  (event_pairing_timeout),
    .event_fit_skipped      (event_fit_skipped)
  );

  // Matcher: band writer, scheduler, bank reads, SAD array, cost writer
  settings_t   match_settings;
  logic        cost_valid;
  logic [15:0] cost_value;
  logic [3:0]  cost_v;
  logic [4:0]  cost_h;
  logic        cost_last;
  logic        cost_patch_invalid;
  logic [3:0]  cost_grid;
  logic [4:0]  cost_patch;
  logic        cost_store_write;
  logic [8:0]  cost_store_write_address;
  logic [15:0] cost_store_write_data;

  matcher #(
    .PE_COLUMNS (PE_COLUMNS)
  ) u_matcher (
    .clk                      (clk),
    .rst_n                    (core_arst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .frame_start              (frame_start),
    .frame_abort              (frame_abort),
    .frame_settings           (frame_settings),
    .frame_records_done       (frame_records_done),
    .left_word_valid          (left_word_valid),
    .left_word_ready          (left_word_ready),
    .left_word_data           (left_word_data),
    .left_word_row            (left_word_row),
    .left_word_index          (left_word_index),
    .right_word_valid         (right_word_valid),
    .right_word_ready         (right_word_ready),
    .right_word_data          (right_word_data),
    .right_word_row           (right_word_row),
    .right_word_index         (right_word_index),
    .right_buffer_level       (right_buffer_level),
    .match_settings           (match_settings),
    .cost_valid               (cost_valid),
    .cost_value               (cost_value),
    .cost_v                   (cost_v),
    .cost_h                   (cost_h),
    .cost_last                (cost_last),
    .cost_patch_invalid       (cost_patch_invalid),
    .cost_grid                (cost_grid),
    .cost_patch               (cost_patch),
    .cost_store_write         (cost_store_write),
    .cost_store_write_address (cost_store_write_address),
    .cost_store_write_data    (cost_store_write_data)
  );

  // Cost store
  logic        cost_store_read;
  logic [8:0]  cost_store_read_address;
  logic [15:0] cost_store_read_data;

  sram_2p_512x16 u_cost_store (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (cost_store_write),
    .write_address (cost_store_write_address),
    .write_data    (cost_store_write_data),
    .read_enable   (cost_store_read),
    .read_address  (cost_store_read_address),
    .read_data     (cost_store_read_data)
  );

  // Check the store halves at the macro, where the cost writer's and the minimum search's
  // own half toggles meet
  cost_store_half_free: assert property (
    @(posedge clk) disable iff (!core_arst_n)
    !(cost_store_write && cost_store_read && (cost_store_write_address[8] == cost_store_read_address[8]))
  ) else $error("cost written into the half that the second pass still reads");

  // Minimum search and records
  minimum_search u_minimum_search (
    .clk                     (clk),
    .rst_n                   (core_arst_n),
    .scan_en                 (scan_en),
    .frame_abort             (frame_abort),
    .cost_valid              (cost_valid),
    .cost_value              (cost_value),
    .cost_v                  (cost_v),
    .cost_h                  (cost_h),
    .cost_last               (cost_last),
    .cost_patch_invalid      (cost_patch_invalid),
    .cost_grid               (cost_grid),
    .cost_patch              (cost_patch),
    .cost_store_read         (cost_store_read),
    .cost_store_read_address (cost_store_read_address),
    .cost_store_read_data    (cost_store_read_data),
    .record_write            (record_write),
    .record_address          (record_address),
    .record_data             (record_data),
    .frame_records_done      (frame_records_done)
  );

  // Record stores, read-back service and read arbitration
  logic        fit_read;
  logic        fit_read_grant;
  logic [8:0]  fit_read_address;
  logic        fit_read_valid;
  logic [31:0] fit_read_data;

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

  // Fit and result port
  logic         fit_done;
  logic [127:0] fit_result;

  fit_unit u_fit_unit (
    .clk              (clk),
    .rst_n            (core_arst_n),
    .srst_n           (core_srst_n),
    .scan_en          (scan_en),
    .fit_start        (fit_start),
    .fit_frame_number (fit_frame_number),
    .match_settings   (match_settings),
    .fit_busy         (fit_busy),
    .status_busy      (status_busy),
    .fit_read         (fit_read),
    .fit_read_grant   (fit_read_grant),
    .fit_read_address (fit_read_address),
    .fit_read_valid   (fit_read_valid),
    .fit_read_data    (fit_read_data),
    .fit_done         (fit_done),
    .fit_result       (fit_result)
  );

  result_port u_result_port (
    .clk                  (clk),
    .rst_n                (core_arst_n),
    .srst_n               (core_srst_n),
    .fit_done             (fit_done),
    .fit_result           (fit_result),
    .result_data          (result_data),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .event_result_overrun (event_result_overrun)
  );

  // Disparity pass-through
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

endmodule
