// Virtual decoder buffer model

module vsa_decoder_model #(
  parameter int INDEX_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Frame parameters
  input  logic               param_valid,
  input  logic [12:0]        param_chunk_size,
  input  logic [15:0]        param_slice_height,
  input  logic [15:0]        param_rc_model_size,
  input  logic [21:0]        param_drain_bits,
  input  logic               enforce,

  // Chunk events
  input  logic               chunk_end,
  input  logic [12:0]        chunk_len,
  input  logic [INDEX_W-1:0] chunk_index,
  input  logic               row_reset_before,
  input  logic               row_reset_after,

  // Result
  output logic               result_valid,
  output logic [INDEX_W-1:0] result_index,
  output logic               result_bad,
  output logic               nonconforming,
  output logic [8:0]         chunk_words
);

  logic               param_clk;
  logic               stage1_clk;
  logic               fill_clk;
  logic               stage2_clk;

  logic [12:0]        chunk_size_q;
  logic [15:0]        slice_height_q;
  logic [15:0]        rc_model_size_q;
  logic [21:0]        drain_bits_q;

  logic [15:0]        bits_in;
  logic [25:0]        fill_step;
  logic [17:0]        headroom;

  logic               stage1_valid_q;
  logic               stage1_before_q;
  logic               stage1_after_q;
  logic [25:0]        stage1_step_q;
  logic [17:0]        stage1_headroom_q;
  logic               stage1_size_wrong_q;
  logic [INDEX_W-1:0] stage1_index_q;

  logic [23:0]        fill_q;
  logic [23:0]        fill_start;
  logic [25:0]        fill_sum;
  logic               fill_clear;
  logic               fill_full;
  logic [15:0]        lines_q;
  logic [15:0]        lines_start;
  logic [15:0]        lines_end;

  logic               stage2_valid_q;
  logic [23:0]        stage2_fill_q;
  logic [15:0]        stage2_lines_q;
  logic [17:0]        stage2_headroom_q;
  logic               stage2_size_wrong_q;
  logic [INDEX_W-1:0] stage2_index_q;

  logic               over_fill;
  logic               over_lines;
  logic               bad;
  logic               nonconforming_q;

  // Keep the frame parameters
  vsa_clock_gate u_param_gate (
    .clk     (clk),
    .en      (param_valid),
    .test_en (scan_en),
    .gclk    (param_clk)
  );

  always_ff @(posedge param_clk) begin
    chunk_size_q    <= param_chunk_size;
    slice_height_q  <= param_slice_height;
    rc_model_size_q <= param_rc_model_size;
    drain_bits_q    <= param_drain_bits;
  end

  assign chunk_words = chunk_size_q[12:4] + 9'(chunk_size_q[3:0] != 4'd0);

  // Precompute step and headroom
  assign bits_in   = {chunk_len, 3'b000};
  assign fill_step = 26'(bits_in) - 26'(drain_bits_q);
  assign headroom  = 18'(rc_model_size_q) - 18'(bits_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q  <= 1'b0;
      stage1_before_q <= 1'b0;
      stage1_after_q  <= 1'b0;
    end else begin
      stage1_valid_q  <= chunk_end;
      stage1_before_q <= row_reset_before;
      stage1_after_q  <= row_reset_after;
    end
  end

  // Load stage 1 only with a chunk end
  vsa_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (chunk_end),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_step_q       <= fill_step;
    stage1_headroom_q   <= headroom;
    stage1_size_wrong_q <= (chunk_len != chunk_size_q);
    stage1_index_q      <= chunk_index;
  end

  // Fold the drain into the step, so that the fill loop holds one add
  // and a clamp. The fill saturates at 2^24 - 1, far above any rate buffer.
  assign fill_start  = stage1_before_q ? 24'd0 : fill_q;
  assign fill_sum    = stage1_before_q ? stage1_step_q : {2'b00, fill_q} + stage1_step_q;
  assign fill_clear  = stage1_after_q || (stage1_valid_q && fill_sum[25]);
  assign fill_full   = stage1_valid_q && (fill_sum[25:24] == 2'b01);
  assign lines_start = stage1_before_q ? 16'd0 : lines_q;
  assign lines_end   = lines_start + 16'd1;

  // Clock the fill and line count only when one of them can change
  vsa_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (!rst_n || stage1_valid_q || stage1_before_q || stage1_after_q),
    .test_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_q  <= '0;
      lines_q <= '0;
    end else begin
      if (fill_clear) begin
        fill_q <= '0;
      end else if (fill_full) begin
        fill_q <= '1;
      end else if (stage1_valid_q) begin
        fill_q <= fill_sum[23:0];
      end else begin
        fill_q <= fill_start;
      end
      if (stage1_after_q) begin
        lines_q <= '0;
      end else if (stage1_valid_q) begin
        lines_q <= lines_end;
      end else begin
        lines_q <= lines_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Load stage 2 only behind a valid stage 1
  vsa_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid_q),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_fill_q       <= fill_start;
    stage2_lines_q      <= lines_end;
    stage2_headroom_q   <= stage1_headroom_q;
    stage2_size_wrong_q <= stage1_size_wrong_q;
    stage2_index_q      <= stage1_index_q;
  end

  // Judge the chunk
  assign over_fill  = stage2_headroom_q[17] || (stage2_fill_q > 24'(stage2_headroom_q[16:0]));
  assign over_lines = stage2_lines_q > slice_height_q;
  assign bad        = stage2_size_wrong_q || over_fill || over_lines;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonconforming_q <= 1'b0;
    end else begin
      nonconforming_q <= stage2_valid_q && bad;
    end
  end

  assign result_valid  = stage2_valid_q;
  assign result_index  = stage2_index_q;
  assign result_bad    = bad && enforce;
  assign nonconforming = nonconforming_q;

endmodule
