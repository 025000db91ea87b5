// Cost writer

module cost_writer
  import calibrator_pkg::*;
#(
  parameter int PE_COLUMNS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Grid row from the scheduler
  input  logic        grid_start,
  input  logic [3:0]  grid_index,
  input  logic [4:0]  grid_first_patch,
  input  logic [4:0]  grid_last_patch,
  input  logic        grid_any_valid,
  output logic        grid_done,

  // Holding registers
  input  logic        copy,
  input  logic [14:0] holding_head,
  output logic        draining,

  // Cost stream
  output logic        cost_valid,
  output logic [15:0] cost_value,
  output logic [3:0]  cost_v,
  output logic [4:0]  cost_h,
  output logic        cost_last,
  output logic        cost_patch_invalid,
  output logic [3:0]  cost_grid,
  output logic [4:0]  cost_patch,

  // Cost store write port
  output logic        cost_store_write,
  output logic [8:0]  cost_store_write_address,
  output logic [15:0] cost_store_write_data
);

  localparam int PASSES = (HORIZONTAL_SHIFTS + PE_COLUMNS - 1) / PE_COLUMNS;

  logic       active;
  logic [4:0] patch;
  logic [1:0] pass;
  logic [4:0] pass_offset;
  logic [3:0] column;
  logic [3:0] shift_row;
  logic [7:0] row_base;

  logic       patch_invalid;
  logic       patches_done;
  logic       emit_token;
  logic [5:0] shift;
  logic       emit_cost;
  logic       emit_last_cost;
  logic       row_end;
  logic       store_half;

  assign patches_done = patch == 5'(PATCHES_PER_ROW);
  assign patch_invalid = !grid_any_valid || patch < grid_first_patch || patch > grid_last_patch;
  assign emit_token = active && !draining && !patches_done && patch_invalid;
  assign shift = 6'(pass_offset) + 6'(column);
  assign emit_cost = draining && shift < 6'(HORIZONTAL_SHIFTS);
  assign emit_last_cost = emit_cost && shift_row == 4'(VERTICAL_SHIFTS - 1) && shift == 6'(HORIZONTAL_SHIFTS - 1);
  assign row_end = column == 4'(PE_COLUMNS - 1);

  // Walk the patches
  // A patch outside the image gets one token, a matched patch one drain for each pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      grid_done <= 1'b0;
      patch <= 5'd0;
      pass <= 2'd0;
      pass_offset <= 5'd0;
      column <= 4'd0;
      shift_row <= 4'd0;
      row_base <= 8'd0;
    end else if (flush) begin
      active <= 1'b0;
      draining <= 1'b0;
      grid_done <= 1'b0;
    end else begin
      grid_done <= 1'b0;
      if (!active) begin
        if (grid_start) begin
          active <= 1'b1;
          patch <= 5'd0;
          pass <= 2'd0;
          pass_offset <= 5'd0;
        end
      end else if (draining) begin
        if (row_end) begin
          column <= 4'd0;
          shift_row <= shift_row + 4'd1;
          row_base <= row_base + 8'(HORIZONTAL_SHIFTS);
          if (shift_row == 4'(VERTICAL_SHIFTS - 1)) begin
            draining <= 1'b0;
            if (pass == 2'(PASSES - 1)) begin
              pass <= 2'd0;
              pass_offset <= 5'd0;
              patch <= patch + 5'd1;
            end else begin
              pass <= pass + 2'd1;
              pass_offset <= pass_offset + 5'(PE_COLUMNS);
            end
          end
        end else begin
          column <= column + 4'd1;
        end
      end else if (patches_done) begin
        active <= 1'b0;
        grid_done <= 1'b1;
      end else if (patch_invalid) begin
        patch <= patch + 5'd1;
      end else if (copy) begin
        draining <= 1'b1;
        column <= 4'd0;
        shift_row <= 4'd0;
        row_base <= 8'(pass_offset);
      end
    end
  end

  // Register the stream beat and the store write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_last <= 1'b0;
      cost_patch_invalid <= 1'b0;
      cost_store_write <= 1'b0;
    end else begin
      cost_valid <= !flush && (emit_token || emit_cost);
      cost_last <= emit_token || emit_last_cost;
      cost_patch_invalid <= emit_token;
      cost_store_write <= !flush && emit_cost;
    end
  end

  // Alternate the store half with every matched patch, so that a patch never writes the
  // half that the second pass of the patch before it still reads. Following the patch
  // number fails when a run of window tokens sits between two matched patches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_half <= 1'b0;
    end else if (flush) begin
      store_half <= 1'b0;
    end else if (emit_last_cost) begin
      store_half <= ~store_half;
    end
  end

  always_ff @(posedge clk) begin
    cost_value <= emit_token ? 16'd0 : 16'(holding_head);
    cost_v <= emit_token ? 4'd0 : shift_row;
    cost_h <= emit_token ? 5'd0 : shift[4:0];
    cost_grid <= grid_index;
    cost_patch <= patch;
    cost_store_write_address <= {store_half, row_base + 8'(column)};
    cost_store_write_data <= 16'(holding_head);
  end

  // Check that every write stays within the 216 costs of its half
  store_write_in_half: assert property (
    @(posedge clk) disable iff (!rst_n)
    cost_store_write |-> cost_store_write_address[7:0] < 8'(SHIFT_COSTS)
  ) else $error("cost store write at offset %0d beyond the half", cost_store_write_address[7:0]);

endmodule
