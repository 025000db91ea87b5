// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic arst_n,
  output logic srst_n
);

  logic [1:0] async_stages;
  logic [1:0] sync_stages;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stages <= 2'b00;
    end else begin
      async_stages <= {async_stages[0], 1'b1};
    end
  end

  // Assert and release on the second edge, for registers that the other domain samples
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], rst_in_n};
  end

  assign arst_n = test_mode ? rst_in_n : async_stages[1];
  assign srst_n = test_mode ? rst_in_n : sync_stages[1];

endmodule
