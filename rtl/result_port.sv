// Result port

module result_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         fit_done,
  input  logic [127:0] fit_result,
  output logic [127:0] result_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         event_result_overrun
);

  logic [127:0] waiting_data;
  logic         waiting_valid;
  logic         taken;
  logic         overrun;
  logic         overrun_previous;

  assign taken = result_valid && result_ready;
  assign overrun = fit_done && waiting_valid && !taken;

  // Hold the offered result until it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else if (!result_valid || taken) begin
      if (waiting_valid) begin
        result_valid <= 1'b1;
        result_data <= waiting_data;
      end else if (fit_done) begin
        result_valid <= 1'b1;
        result_data <= fit_result;
      end else begin
        result_valid <= 1'b0;
      end
    end
  end

  // Keep the newest result waiting behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (fit_done) begin
      waiting_valid <= result_valid && !(taken && !waiting_valid);
    end else if (taken) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_done) begin
      waiting_data <= fit_result;
    end
  end

  // Hold the event for two cycles, because the configuration clock samples every other edge.
  // Clear it on an edge, because the configuration domain samples it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      overrun_previous <= 1'b0;
      event_result_overrun <= 1'b0;
    end else begin
      overrun_previous <= overrun;
      event_result_overrun <= overrun || overrun_previous;
    end
  end

  // Check the handshake
  offered_result_held: assert property (@(posedge clk) disable iff (!rst_n) $past(result_valid && !result_ready) |-> (result_valid && $stable(result_data)));
  waiting_behind_offer: assert property (@(posedge clk) disable iff (!rst_n) waiting_valid |-> result_valid);

endmodule
