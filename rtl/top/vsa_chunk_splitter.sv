// Chunk splitter

module vsa_chunk_splitter
  import vsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic         in_pps,
  input  logic [2:0]   in_pps_index,
  input  ing_param_t   in_param,
  input  logic [15:0]  in_pic_height,

  output ing_beat_t    out_beat,
  output logic         out_sof,
  output logic         out_eof
);

  // Frame geometry, loaded with the parameter beat
  logic        param_clk;
  logic [12:0] chunk_rest;
  logic        chunk_single;
  logic [2:0]  last_slice;
  logic [15:0] last_line;
  logic [15:0] last_row_line;

  vsa_clock_gate u_param_gate (
    .clk     (clk),
    .en      (in_param.valid),
    .test_en (scan_en),
    .gclk    (param_clk)
  );

  always_ff @(posedge param_clk) begin
    chunk_rest    <= in_param.chunk_size - 13'(CHUNK_MIN);
    chunk_single  <= in_param.chunk_size == 13'(CHUNK_MIN);
    last_slice    <= 3'(in_param.slices - 4'd1);
    last_line     <= in_pic_height - 16'd1;
    last_row_line <= in_param.slice_height - 16'd1;
  end

  // Walk state
  logic        frame_open;
  logic        walking;
  logic        chunk_open;
  logic        next_exists;
  logic [12:0] remaining;
  logic [2:0]  chunk_slice;
  logic        chunk_frame_first;
  logic        chunk_frame_last;
  logic        chunk_row_first;
  logic [2:0]  next_slice;
  logic [15:0] next_line;
  logic [15:0] next_row_line;

  logic sof_word;
  logic eof_word;
  logic data_word;

  assign sof_word  = in_valid & in_sof;
  assign eof_word  = in_valid & in_eof & ~in_sof & frame_open;
  assign data_word = in_valid & ~in_sof & walking;

  // Order of the next chunk
  logic next_frame_first;
  logic next_frame_last;
  logic next_row_first;
  logic line_wraps;

  assign next_frame_first = next_line == 16'd0;
  assign next_frame_last  = next_line == last_line;
  assign next_row_first   = next_row_line == 16'd0;
  assign line_wraps       = next_slice == last_slice;

  // Cut the word into chunk pieces
  ing_segment_t seg0;
  ing_segment_t seg1;
  ing_verdict_t verdict;
  logic         remaining_short;
  logic         remaining_fits;
  logic         advance;
  logic         open_after;
  logic         exists_after;
  logic [12:0]  remaining_after;
  logic         frame_complete;

  assign remaining_short = remaining[12:4] == 9'd0;
  assign remaining_fits  = remaining_short | (remaining == 13'd16);

  always_comb begin
    seg0            = '0;
    seg1            = '0;
    advance         = 1'b0;
    open_after      = chunk_open;
    remaining_after = remaining;

    if (chunk_open) begin
      seg0.valid       = 1'b1;
      seg0.slice       = chunk_slice;
      seg0.count       = remaining_fits ? remaining[4:0] : 5'd16;
      seg0.stop        = remaining_fits;
      seg0.frame_first = chunk_frame_first;
      seg0.frame_last  = chunk_frame_last;
      seg0.row_first   = chunk_row_first;
      if (!remaining_fits) begin
        remaining_after = remaining - 13'd16;
      end else if (remaining_short && next_exists) begin
        seg1.valid       = 1'b1;
        seg1.slice       = next_slice;
        seg1.first       = remaining[3:0];
        seg1.count       = 5'd16 - {1'b0, remaining[3:0]};
        seg1.start       = 1'b1;
        seg1.frame_first = next_frame_first;
        seg1.frame_last  = next_frame_last;
        seg1.row_first   = next_row_first;
        advance          = 1'b1;
        remaining_after  = chunk_rest + remaining;
      end else begin
        open_after = 1'b0;
      end
    end else if (next_exists) begin
      seg0.valid       = 1'b1;
      seg0.slice       = next_slice;
      seg0.count       = 5'd16;
      seg0.start       = 1'b1;
      seg0.stop        = chunk_single;
      seg0.frame_first = next_frame_first;
      seg0.frame_last  = next_frame_last;
      seg0.row_first   = next_row_first;
      advance          = 1'b1;
      open_after       = ~chunk_single;
      remaining_after  = chunk_rest;
    end

    exists_after   = advance ? ~(line_wraps & next_frame_last) : next_exists;
    frame_complete = seg0.stop & ~open_after & ~exists_after;

    // Cut the chunk that an early end leaves open
    if (in_eof && open_after) begin
      if (seg1.valid) begin
        seg1.stop = 1'b1;
        seg1.cut  = 1'b1;
      end else begin
        seg0.stop = 1'b1;
        seg0.cut  = 1'b1;
      end
    end

    if (!data_word) begin
      seg0           = '0;
      seg1           = '0;
      frame_complete = 1'b0;
    end

    // Cut the previous frame's open chunk on a new frame, with no bytes
    if (sof_word && chunk_open) begin
      seg0.valid       = 1'b1;
      seg0.slice       = chunk_slice;
      seg0.stop        = 1'b1;
      seg0.cut         = 1'b1;
      seg0.frame_first = chunk_frame_first;
      seg0.frame_last  = chunk_frame_last;
      seg0.row_first   = chunk_row_first;
    end

    verdict       = '0;
    verdict.valid = eof_word | (sof_word & frame_open);
    verdict.good  = eof_word & frame_complete;
  end

  // Frame and chunk flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open  <= 1'b0;
      walking     <= 1'b0;
      chunk_open  <= 1'b0;
      next_exists <= 1'b0;
    end else if (sof_word) begin
      frame_open <= ~in_eof;
      walking    <= 1'b0;
      chunk_open <= 1'b0;
    end else if (eof_word) begin
      frame_open <= 1'b0;
      walking    <= 1'b0;
      chunk_open <= 1'b0;
    end else if (in_param.valid) begin
      walking     <= in_param.supported;
      chunk_open  <= 1'b0;
      next_exists <= 1'b1;
    end else if (data_word) begin
      chunk_open  <= open_after;
      next_exists <= exists_after;
    end
  end

  // Chunk position
  always_ff @(posedge clk) begin
    if (in_param.valid) begin
      next_slice    <= 3'd0;
      next_line     <= 16'd0;
      next_row_line <= 16'd0;
    end else if (data_word) begin
      remaining <= remaining_after;
      if (advance) begin
        chunk_slice       <= next_slice;
        chunk_frame_first <= next_frame_first;
        chunk_frame_last  <= next_frame_last;
        chunk_row_first   <= next_row_first;
        next_slice        <= line_wraps ? 3'd0 : next_slice + 3'd1;
        if (line_wraps) begin
          next_line     <= next_line + 16'd1;
          next_row_line <= (next_row_line == last_row_line) ? 16'd0 : next_row_line + 16'd1;
        end
      end
    end
  end

  // Output beat
  ing_beat_t beat_next;
  ing_beat_t beat_q;
  logic      valid_q;
  logic      pps_q;
  logic      seg0_valid_q;
  logic      seg1_valid_q;
  logic      param_valid_q;
  logic      verdict_valid_q;

  always_comb begin
    beat_next           = '0;
    beat_next.valid     = in_valid;
    beat_next.data      = in_data;
    beat_next.pps       = in_pps;
    beat_next.pps_index = in_pps_index;
    beat_next.seg0      = seg0;
    beat_next.seg1      = seg1;
    beat_next.param     = in_param;
    beat_next.verdict   = verdict;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q         <= 1'b0;
      pps_q           <= 1'b0;
      seg0_valid_q    <= 1'b0;
      seg1_valid_q    <= 1'b0;
      param_valid_q   <= 1'b0;
      verdict_valid_q <= 1'b0;
    end else begin
      valid_q         <= in_valid;
      pps_q           <= in_valid & in_pps;
      seg0_valid_q    <= seg0.valid;
      seg1_valid_q    <= seg1.valid;
      param_valid_q   <= in_param.valid;
      verdict_valid_q <= verdict.valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q  <= beat_next;
    out_sof <= in_sof;
    out_eof <= in_eof;
  end

  always_comb begin
    out_beat               = beat_q;
    out_beat.valid         = valid_q;
    out_beat.pps           = pps_q;
    out_beat.seg0.valid    = seg0_valid_q;
    out_beat.seg1.valid    = seg1_valid_q;
    out_beat.param.valid   = param_valid_q;
    out_beat.verdict.valid = verdict_valid_q;
  end

endmodule
