// ISP stream input

module stream_input
  import calibrator_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Stream slave
  input  logic [15:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        s_tuser,
  input  logic        s_tlast,

  // Frame control
  output logic        sof_waiting,
  input  logic        frame_start,
  input  logic        discard,
  output logic        framing_error,

  // Words to the band writer
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [9:0]  word_row,
  output logic [7:0]  word_index,
  output logic [2:0]  buffer_level
);

  localparam int BUFFER_WORDS = 4;
  localparam logic [9:0] LAST_BEAT = 10'(BEATS_PER_LINE - 1);
  localparam logic [9:0] LAST_LINE = 10'(IMAGE_HEIGHT - 1);
  localparam logic [7:0] LAST_WORD = 8'(WORDS_PER_LINE - 1);

  // Register the port in a skid buffer
  logic        ready;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        head_valid;
  logic [15:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        head_take;
  logic        head_free;
  logic        accept;
  logic        skid_valid_next;

  assign s_tready = ready;
  assign accept = s_tvalid && ready;
  assign head_free = !head_valid || head_take;
  assign skid_valid_next = !head_free && (skid_valid || accept);

  // Keep tready a register so that nothing downstream reaches the port in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      ready <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
    end
  end

  // Load the head from the skid register first, else from the port
  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= s_tdata;
      skid_user <= s_tuser;
      skid_last <= s_tlast;
    end
    if (head_free) begin
      head_data <= skid_valid ? skid_data : s_tdata;
      head_user <= skid_valid ? skid_user : s_tuser;
      head_last <= skid_valid ? skid_last : s_tlast;
    end
  end

  // Count beats and lines
  logic       receiving;
  logic       start_last;
  logic [9:0] beat;
  logic [9:0] line;
  logic       line_end;
  logic       frame_end;
  logic       word_end;
  logic       buffer_full;
  logic       head_error;
  logic       start;
  logic       pack;
  logic       push;
  logic       seek_drop;
  logic       flush;

  assign line_end = beat == LAST_BEAT;
  assign frame_end = line_end && line == LAST_LINE;
  assign word_end = beat[1:0] == 2'd3;
  assign buffer_full = buffer_level == 3'(BUFFER_WORDS);

  // Check framing on the head beat
  assign sof_waiting = !receiving && head_valid && head_user;
  assign head_error = head_valid && (head_user || head_last != line_end);
  assign framing_error = receiving && (start_last || head_error);

  // Take, pack or drop the head beat
  assign start = sof_waiting && frame_start;
  assign pack = receiving && head_valid && !framing_error && !discard && !(word_end && buffer_full);
  assign push = pack && word_end;
  assign seek_drop = !receiving && head_valid && (!head_user || discard);
  assign head_take = start || pack || seek_drop;

  // Flush the words of an abandoned frame. A held start of frame keeps the words ahead of it.
  assign flush = framing_error || (discard && !sof_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      start_last <= 1'b0;
      beat <= '0;
      line <= '0;
    end else begin
      start_last <= start && head_last;

      if (start) begin
        receiving <= 1'b1;
      end else if (framing_error || discard) begin
        receiving <= 1'b0;
      end else if (pack && frame_end) begin
        receiving <= 1'b0;
      end

      // The start of frame is beat 0 of line 0
      if (start) begin
        beat <= 10'd1;
        line <= '0;
      end else if (pack) begin
        if (line_end) begin
          beat <= '0;
          line <= line + 10'd1;
        end else begin
          beat <= beat + 10'd1;
        end
      end
    end
  end

  // Hold beats 0 to 2 until beat 3 completes the word
  logic [2:0][15:0] partial;

  always_ff @(posedge clk) begin
    if (start || (pack && beat[1:0] == 2'd0)) begin
      partial[0] <= head_data;
    end
    if (pack && beat[1:0] == 2'd1) begin
      partial[1] <= head_data;
    end
    if (pack && beat[1:0] == 2'd2) begin
      partial[2] <= head_data;
    end
  end

  // Buffer four words
  logic [BUFFER_WORDS-1:0][63:0] buffer_words;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       pop;

  assign word_valid = buffer_level != 3'd0;
  assign word_data = buffer_words[read_pointer];
  assign pop = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_words[write_pointer] <= {head_data, partial[2], partial[1], partial[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_level <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer;
      buffer_level <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_level <= buffer_level + 3'(push) - 3'(pop);
    end
  end

  // Number the word at the buffer output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_row <= '0;
      word_index <= '0;
    end else if (flush) begin
      word_row <= '0;
      word_index <= '0;
    end else if (pop) begin
      if (word_index == LAST_WORD) begin
        word_index <= '0;
        word_row <= (word_row == LAST_LINE) ? 10'd0 : word_row + 10'd1;
      end else begin
        word_index <= word_index + 8'd1;
      end
    end
  end

  // Check that pairing and discard never meet at one stream
  assert property (@(posedge clk) disable iff (!rst_n) !(sof_waiting && frame_start && discard));

  // Check that no word is pushed while the buffer is flushed
  assert property (@(posedge clk) disable iff (!rst_n) !(push && flush));

endmodule
