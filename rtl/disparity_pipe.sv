// Disparity pass-through

module disparity_pipe (
  input  logic        clk,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  input  logic        in_frame_start,
  input  logic        in_frame_end,
  output logic [95:0] out_data,
  output logic        out_valid,
  output logic        out_frame_start,
  output logic        out_frame_end
);

  // Stage 1 is placed at the south edge and stage 2 at the north edge. Neither
  // has a reset, because the stream must keep its two-cycle delay through
  // either reset of the block.
  logic [95:0] stage1_data;
  logic        stage1_valid;
  logic        stage1_frame_start;
  logic        stage1_frame_end;
  logic [95:0] stage2_data;
  logic        stage2_valid;
  logic        stage2_frame_start;
  logic        stage2_frame_end;

  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_valid <= in_valid;
    stage1_frame_start <= in_frame_start;
    stage1_frame_end <= in_frame_end;
  end

  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_valid <= stage1_valid;
    stage2_frame_start <= stage1_frame_start;
    stage2_frame_end <= stage1_frame_end;
  end

  assign out_data = stage2_data;
  assign out_valid = stage2_valid;
  assign out_frame_start = stage2_frame_start;
  assign out_frame_end = stage2_frame_end;

endmodule
