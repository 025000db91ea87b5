// Record stores and read-back service

module record_stores (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        test_mode,

  // Record writes
  input  logic        write_store,
  input  logic        record_write,
  input  logic [8:0]  record_address,
  input  logic [31:0] record_data,

  // Read-back from the configuration domain
  input  logic        readback_store,
  input  logic        records_valid,
  input  logic        readback_request,
  input  logic [8:0]  readback_address,
  output logic        readback_response,
  output logic [31:0] readback_data,
  output logic        readback_error,
  output logic        core_ready,

  // Fit reads
  input  logic        fit_store,
  input  logic        fit_read,
  output logic        fit_read_grant,
  input  logic [8:0]  fit_read_address,
  output logic        fit_read_valid,
  output logic [31:0] fit_read_data
);

  // Write port registers at the macro pins, one cycle of fixed delay
  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= record_write && !write_store;
      write_enable[1] <= record_write && write_store;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= record_address;
    write_data <= record_data;
  end

  // Read-back detection
  logic       readback_taking_port;
  logic [3:1] readback_stage;
  logic       readback_start;

  // The request is a configuration register whose edges fall on clk edges, so
  // it is sampled directly, without a synchronizer.
  assign readback_start = readback_request != readback_response && !readback_taking_port && readback_stage == '0;

  // Port B arbitration, read-back first
  logic       port_read;
  logic       port_store;
  logic [8:0] port_address;

  assign fit_read_grant = fit_read && !readback_taking_port;
  assign port_read = fit_read || readback_taking_port;
  assign port_store = readback_taking_port ? readback_store : fit_store;
  assign port_address = readback_taking_port ? readback_address : fit_read_address;

  // Read pipeline. A fit read granted in cycle t has its address at the macro
  // pins in t + 1, the macro output in t + 2 and the captured data in t + 3.
  logic [1:0]  read_enable;
  logic [8:0]  read_address;
  logic [3:1]  fit_stage;
  logic [3:2]  store_stage;
  logic [31:0] store0_data;
  logic [31:0] store1_data;
  logic [31:0] store0_capture;
  logic [31:0] store1_capture;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      fit_stage <= '0;
      readback_taking_port <= 1'b0;
      readback_stage <= '0;
    end else begin
      read_enable[0] <= port_read && !port_store;
      read_enable[1] <= port_read && port_store;
      fit_stage <= {fit_stage[2:1], fit_read_grant};
      readback_taking_port <= readback_start;
      readback_stage <= {readback_stage[2:1], readback_taking_port};
    end
  end

  always_ff @(posedge clk) begin
    read_address <= port_address;
    store_stage <= {store_stage[2], read_enable[1]};
  end

  // Capture at the data pins, no logic in front
  always_ff @(posedge clk) begin
    store0_capture <= store0_data;
    store1_capture <= store1_data;
  end

  assign read_data = store_stage[3] ? store1_capture : store0_capture;
  assign fit_read_valid = fit_stage[3];
  assign fit_read_data = read_data;

  // Answer to the configuration domain. While the core is in reset the
  // response follows the request, so nothing is left pending after it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      readback_response <= readback_request;
      readback_data <= '0;
      readback_error <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (readback_start) begin
        readback_error <= !records_valid;
      end
      if (readback_stage[3]) begin
        readback_data <= read_data;
        readback_response <= readback_request;
      end
    end
  end

  // Stores
  sram_2p_512x32 u_record_store0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (store0_data)
  );

  sram_2p_512x32 u_record_store1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (store1_data)
  );

  // Fit read latency
  fit_read_latency : assert property (@(posedge clk) disable iff (!rst_n) $past(fit_read_grant, 3) |-> fit_read_valid);

endmodule
