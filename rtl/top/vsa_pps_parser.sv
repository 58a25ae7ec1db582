// Picture parameter set parser

module vsa_pps_parser
  import vsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eof,
  output logic         out_pps,
  output logic [2:0]   out_pps_index,
  output ing_param_t   out_param,
  output logic [15:0]  out_pic_height
);

  localparam int DIVIDE_STEPS = 6;

  function automatic logic [15:0] pair_at(input logic [127:0] word, input int lane);
    return {word[8*lane +: 8], word[8*(lane+1) +: 8]};
  endfunction

  // Word position inside the frame
  logic       frame_open;
  logic [3:0] word_count;
  logic       framed;
  logic [3:0] word_index;
  logic       pps_word;
  logic       load_fields;
  logic       load_rc;
  logic       load_param;

  assign framed      = in_valid & (in_sof | frame_open);
  assign word_index  = in_sof ? 4'd0 : word_count;
  assign pps_word    = framed & ~word_index[3];
  assign load_fields = in_valid & in_sof;
  assign load_rc     = pps_word & (word_index == 4'd2);
  assign load_param  = pps_word & (word_index == 4'(PPS_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      word_count <= 4'd0;
    end else if (framed) begin
      frame_open <= ~in_eof;
      if (pps_word) begin
        word_count <= word_index + 4'd1;
      end
    end
  end

  // Step counter of the derivation
  logic [2:0] step;
  logic       stepping;

  assign stepping = step != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (load_fields) begin
      step <= 3'd1;
    end else if (stepping) begin
      step <= (step == 3'(DIVIDE_STEPS)) ? 3'd0 : step + 3'd1;
    end
  end

  // Clock gates of the rarely loaded banks
  logic fields_clk;
  logic rc_clk;
  logic derive_clk;
  logic param_clk;

  vsa_clock_gate u_fields_gate (
    .clk     (clk),
    .en      (load_fields),
    .test_en (scan_en),
    .gclk    (fields_clk)
  );

  vsa_clock_gate u_rc_gate (
    .clk     (clk),
    .en      (load_rc),
    .test_en (scan_en),
    .gclk    (rc_clk)
  );

  vsa_clock_gate u_derive_gate (
    .clk     (clk),
    .en      (load_fields | stepping),
    .test_en (scan_en),
    .gclk    (derive_clk)
  );

  vsa_clock_gate u_param_gate (
    .clk     (clk),
    .en      (load_param),
    .test_en (scan_en),
    .gclk    (param_clk)
  );

  // Capture the fields of word 0
  logic [9:0]  bits_per_pixel;
  logic [15:0] pic_height;
  logic [15:0] pic_width;
  logic [15:0] slice_height;
  logic [15:0] slice_width;
  logic [15:0] chunk_size;

  always_ff @(posedge fields_clk) begin
    bits_per_pixel <= {in_data[8*4 +: 2], in_data[8*5 +: 8]};
    pic_height     <= pair_at(in_data, 6);
    pic_width      <= pair_at(in_data, 8);
    slice_height   <= pair_at(in_data, 10);
    slice_width    <= pair_at(in_data, 12);
    chunk_size     <= pair_at(in_data, 14);
  end

  // Capture the rate buffer size of word 2
  logic [15:0] rc_model_size;

  always_ff @(posedge rc_clk) begin
    rc_model_size <= pair_at(in_data, 6);
  end

  // Divide pic_height by slice_height, three quotient bits per step.
  // Start from word 0 itself, because six steps after it are all that
  // remain before word 7 can carry the result.
  logic [15:0]      new_height;
  logic [15:0]      new_slice_height;
  logic [7:1][18:0] height_multiple;
  logic [7:1][18:0] divisor_multiple;
  logic [17:0]      dividend;
  logic [15:0]      remainder;
  logic [18:0]      partial;
  logic [7:1][19:0] difference;
  logic [7:1]       fits;
  logic [7:0]       pick;
  logic [15:0]      remainder_next;

  assign new_height       = pair_at(in_data, 6);
  assign new_slice_height = pair_at(in_data, 10);

  assign height_multiple[1] = 19'(new_slice_height);
  assign height_multiple[2] = 19'(new_slice_height) << 1;
  assign height_multiple[3] = 19'(new_slice_height) + (19'(new_slice_height) << 1);
  assign height_multiple[4] = 19'(new_slice_height) << 2;
  assign height_multiple[5] = 19'(new_slice_height) + (19'(new_slice_height) << 2);
  assign height_multiple[6] = (19'(new_slice_height) << 1) + (19'(new_slice_height) << 2);
  assign height_multiple[7] = (19'(new_slice_height) << 3) - 19'(new_slice_height);

  assign partial = {remainder, dividend[17:15]};

  for (genvar k = 1; k <= 7; k++) begin : g_divide
    assign difference[k] = {1'b0, partial} - {1'b0, divisor_multiple[k]};
    assign fits[k]       = ~difference[k][19];
  end

  // Pick the largest multiple that fits, one-hot because the fits are a thermometer code
  logic [7:0][15:0] candidate;

  assign pick[0]      = ~fits[1];
  assign pick[7]      = fits[7];
  assign candidate[0] = {16{pick[0]}} & partial[15:0];

  for (genvar k = 1; k <= 7; k++) begin : g_pick
    if (k < 7) begin : g_inner
      assign pick[k] = fits[k] & ~fits[k+1];
    end
    assign candidate[k] = {16{pick[k]}} & difference[k][15:0];
  end

  assign remainder_next = candidate[0] | candidate[1] | candidate[2] | candidate[3]
                        | candidate[4] | candidate[5] | candidate[6] | candidate[7];

  always_ff @(posedge derive_clk) begin
    if (load_fields) begin
      dividend         <= {2'b00, new_height};
      remainder        <= 16'd0;
      divisor_multiple <= height_multiple;
    end else begin
      dividend  <= dividend << 3;
      remainder <= remainder_next;
    end
  end

  // Form slice width multiples and the drain product.
  // Shift the low product before the sum, which stays exact because the high product is a multiple of 32.
  logic [8:1][18:0] width_multiple;
  logic [16:0]      drain_low;
  logic [20:0]      drain_high;
  logic             chunk_ok;
  logic             sizes_nonzero;

  always_ff @(posedge derive_clk) begin
    for (int k = 1; k <= 8; k++) begin
      width_multiple[k] <= 19'(slice_width) * 19'(k);
    end
    drain_low     <= 17'((21'(slice_width) * 21'(bits_per_pixel[4:0])) >> 4);
    drain_high    <= 21'(slice_width) * 21'(bits_per_pixel[9:5]);
    chunk_ok      <= (chunk_size >= 16'(CHUNK_MIN)) & (chunk_size <= 16'(CHUNK_MAX));
    sizes_nonzero <= (slice_width != 16'd0) & (slice_height != 16'd0) & (pic_height != 16'd0);
  end

  // Compare the multiples with the picture width
  logic [8:1]  width_fits;
  logic [8:1]  width_exact;
  logic [21:0] drain_bits;

  always_ff @(posedge derive_clk) begin
    for (int k = 1; k <= 8; k++) begin
      width_fits[k]  <= width_multiple[k] <= 19'(pic_width);
      width_exact[k] <= width_multiple[k] == 19'(pic_width);
    end
    drain_bits <= 22'(drain_low) + (22'(drain_high) << 1);
  end

  // Count slices per line
  logic [3:0] slice_count;
  logic       width_divides;

  always_ff @(posedge derive_clk) begin
    slice_count <= 4'd0;
    for (int k = 1; k <= 8; k++) begin
      if (width_fits[k]) begin
        slice_count <= 4'(k);
      end
    end
    width_divides <= |width_exact;
  end

  // Load the parameter beat with word 7
  logic        param_valid;
  logic        param_supported;
  logic [3:0]  param_slices;
  logic [12:0] param_chunk_size;
  logic [15:0] param_slice_height;
  logic [15:0] param_rc_model_size;
  logic [21:0] param_drain_bits;

  always_ff @(posedge param_clk) begin
    param_supported     <= chunk_ok & sizes_nonzero & width_divides & (remainder == 16'd0);
    param_slices        <= slice_count;
    param_chunk_size    <= chunk_size[12:0];
    param_slice_height  <= slice_height;
    param_rc_model_size <= rc_model_size;
    param_drain_bits    <= drain_bits;
    out_pic_height      <= pic_height;
  end

  always_comb begin
    out_param.valid         = param_valid;
    out_param.frame         = 2'd0;
    out_param.supported     = param_supported;
    out_param.slices        = param_slices;
    out_param.chunk_size    = param_chunk_size;
    out_param.slice_height  = param_slice_height;
    out_param.rc_model_size = param_rc_model_size;
    out_param.drain_bits    = param_drain_bits;
  end

  // Word pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_pps     <= 1'b0;
      param_valid <= 1'b0;
    end else begin
      out_valid   <= in_valid;
      out_pps     <= pps_word;
      param_valid <= load_param;
    end
  end

  always_ff @(posedge clk) begin
    out_data      <= in_data;
    out_sof       <= in_sof;
    out_eof       <= in_eof;
    out_pps_index <= word_index[2:0];
  end

endmodule
