// Slice partition

module vsa_slice
  import vsa_pkg::*;
#(
  parameter int DESC_DEPTH = SLICE_DESC_DEPTH
) (
  input  logic             clk_main,
  input  logic             rst_main_n,
  input  logic [2:0]       slice_id,

  // Test
  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the layout flow, and the reset arrives
  // already switched for test mode.
  input  logic             test_mode,
  input  logic [3:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       scan_out,

  // Chains
  input  logic [ING_W-1:0] ing_i,
  output logic [ING_W-1:0] ing_o,
  input  logic [RD_W-1:0]  rd_i,
  output logic [RD_W-1:0]  rd_o,
  input  logic [RQ_W-1:0]  rq_i,
  output logic [RQ_W-1:0]  rq_o,
  input  logic [EV_W-1:0]  ev_i,
  output logic [EV_W-1:0]  ev_o
);

  localparam int INDEX_W = $clog2(DESC_DEPTH);
  localparam int COUNT_W = $clog2(DESC_DEPTH + 1);

  ing_beat_t          ing_q;
  rd_beat_t           rd_in;
  rd_beat_t           rd_q;
  rq_beat_t           rq_q;
  ev_beat_t           ev_q;
  ev_beat_t           ev_own;
  logic [SLICES-1:0]  slice_bit;
  logic [2:0]         slice_id_q;

  logic               push_valid;
  logic [12:0]        push_start;
  logic [12:0]        push_len;
  logic [1:0]         push_frame;
  logic [INDEX_W-1:0] push_index;
  logic               row_reset_before;
  logic               row_reset_after;
  logic [1:0]         chunk_starts;
  logic [1:0]         chunk_rejects;

  logic               wr_valid;
  logic [7:0]         wr_word;
  logic [127:0]       wr_data_row0;
  logic [127:0]       wr_data_row1;
  logic [8:0]         check_word;
  logic               check_hit;
  logic               read_valid;
  logic [8:0]         read_word;
  logic               read_ready;
  logic               data_valid;
  logic [127:0]       data;
  logic [15:0]        reads_r0h0;
  logic [15:0]        reads_r0h1;
  logic [15:0]        reads_r1h0;
  logic [15:0]        reads_r1h1;
  logic [3:0]         reads_clear;

  logic               result_valid;
  logic [INDEX_W-1:0] result_index;
  logic               result_bad;
  logic               nonconforming;
  logic [8:0]         chunk_words;
  logic               enforce;

  logic [3:0]         frame_generation;
  logic               pop;
  logic               head_present;
  logic               head_valid;
  logic [12:0]        head_start;
  logic [12:0]        head_len;
  logic [1:0]         head_frame;
  logic               head_generation;
  logic               head_bad;
  logic [COUNT_W-1:0] high_water;
  logic               high_water_clear;

  logic               beat_valid;
  rd_beat_t           beat;
  logic               release_word;
  logic               release_desc;
  logic               answer_valid;
  logic [15:0]        answer_data;

  assign rd_in = rd_i;

  // Register the chains, merging own beats and events
  always_ff @(posedge clk_main) begin
    ing_q <= ing_i;
    rq_q  <= rq_i;
    rd_q  <= beat_valid ? beat : rd_in;
    ev_q  <= ev_i | ev_own;
    if (!rst_main_n) begin
      ing_q.valid         <= 1'b0;
      ing_q.pps           <= 1'b0;
      ing_q.seg0.valid    <= 1'b0;
      ing_q.seg1.valid    <= 1'b0;
      ing_q.param.valid   <= 1'b0;
      ing_q.verdict.valid <= 1'b0;
      ing_q.request.valid <= 1'b0;
      rq_q.valid          <= 1'b0;
      rd_q.valid          <= 1'b0;
      ev_q.release_word   <= '0;
      ev_q.release_desc   <= '0;
      ev_q.nonconforming  <= '0;
      ev_q.done_valid     <= 1'b0;
      ev_q.reg_valid      <= 1'b0;
    end
  end

  assign ing_o    = ing_q;
  assign rd_o     = rd_q;
  assign rq_o     = rq_q;
  assign ev_o     = ev_q;
  assign scan_out = '0;

  // Register the strap, which is a constant per instance, to keep it off every timing path
  always_ff @(posedge clk_main) begin
    slice_id_q <= slice_id;
  end

  // Build own events
  assign slice_bit = SLICES'(1) << slice_id_q;

  assign ev_own.release_word  = release_word ? slice_bit : '0;
  assign ev_own.release_desc  = release_desc ? slice_bit : '0;
  assign ev_own.nonconforming = nonconforming ? slice_bit : '0;
  assign ev_own.done_valid    = 1'b0;
  assign ev_own.done_frame    = '0;
  assign ev_own.reg_valid     = answer_valid;
  assign ev_own.reg_rdata     = answer_data;

  // Connect the units
  vsa_chunk_aligner u_aligner (
    .clk              (clk_main),
    .rst_n            (rst_main_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id_q),
    .seg0             (ing_q.seg0),
    .seg1             (ing_q.seg1),
    .data             (ing_q.data),
    .push_valid       (push_valid),
    .push_start       (push_start),
    .push_len         (push_len),
    .push_frame       (push_frame),
    .row_reset_before (row_reset_before),
    .row_reset_after  (row_reset_after),
    .chunk_starts     (chunk_starts),
    .chunk_rejects    (chunk_rejects),
    .wr_valid         (wr_valid),
    .wr_word          (wr_word),
    .wr_data_row0     (wr_data_row0),
    .wr_data_row1     (wr_data_row1),
    .check_word       (check_word),
    .check_hit        (check_hit)
  );

  vsa_chunk_buffer u_buffer (
    .clk          (clk_main),
    .rst_n        (rst_main_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_word      (wr_word),
    .wr_data_row0 (wr_data_row0),
    .wr_data_row1 (wr_data_row1),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .read_ready   (read_ready),
    .check_word   (check_word),
    .check_hit    (check_hit),
    .data_valid   (data_valid),
    .data         (data),
    .reads_clear  (reads_clear),
    .reads_r0h0   (reads_r0h0),
    .reads_r0h1   (reads_r0h1),
    .reads_r1h0   (reads_r1h0),
    .reads_r1h1   (reads_r1h1)
  );

  vsa_desc_queue #(
    .DEPTH (DESC_DEPTH)
  ) u_queue (
    .clk              (clk_main),
    .rst_n            (rst_main_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_start       (push_start),
    .push_len         (push_len),
    .push_frame       (push_frame),
    .push_generation  (frame_generation[push_frame]),
    .push_index       (push_index),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_bad       (result_bad),
    .pop              (pop),
    .head_present     (head_present),
    .head_valid       (head_valid),
    .head_start       (head_start),
    .head_len         (head_len),
    .head_frame       (head_frame),
    .head_generation  (head_generation),
    .head_bad         (head_bad),
    .high_water_clear (high_water_clear),
    .high_water       (high_water)
  );

  vsa_decoder_model #(
    .INDEX_W (INDEX_W)
  ) u_model (
    .clk                 (clk_main),
    .rst_n               (rst_main_n),
    .scan_en             (scan_en),
    .param_valid         (ing_q.param.valid),
    .param_chunk_size    (ing_q.param.chunk_size),
    .param_slice_height  (ing_q.param.slice_height),
    .param_rc_model_size (ing_q.param.rc_model_size),
    .param_drain_bits    (ing_q.param.drain_bits),
    .enforce             (enforce),
    .chunk_end           (push_valid),
    .chunk_len           (push_len),
    .chunk_index         (push_index),
    .row_reset_before    (row_reset_before),
    .row_reset_after     (row_reset_after),
    .result_valid        (result_valid),
    .result_index        (result_index),
    .result_bad          (result_bad),
    .nonconforming       (nonconforming),
    .chunk_words         (chunk_words)
  );

  vsa_chunk_reader #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_reader (
    .clk              (clk_main),
    .rst_n            (rst_main_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id_q),
    .request          (rq_q),
    .param_valid      (ing_q.param.valid),
    .param_frame      (ing_q.param.frame),
    .frame_generation (frame_generation),
    .head_present     (head_present),
    .head_valid       (head_valid),
    .head_start       (head_start),
    .head_len         (head_len),
    .head_frame       (head_frame),
    .head_generation  (head_generation),
    .head_bad         (head_bad),
    .pop              (pop),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_ready       (read_ready),
    .data_valid       (data_valid),
    .data             (data),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .release_word     (release_word),
    .release_desc     (release_desc)
  );

  vsa_slice_regs #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_regs (
    .clk              (clk_main),
    .rst_n            (rst_main_n),
    .slice_id         (slice_id_q),
    .request          (ing_q.request),
    .admitted         (push_valid),
    .nonconforming    (nonconforming),
    .high_water       (high_water),
    .reads_r0h0       (reads_r0h0),
    .reads_r0h1       (reads_r0h1),
    .reads_r1h0       (reads_r1h0),
    .reads_r1h1       (reads_r1h1),
    .chunk_starts     (chunk_starts),
    .chunk_rejects    (chunk_rejects),
    .word_release     (release_word),
    .chunk_words      (chunk_words),
    .enforce          (enforce),
    .high_water_clear (high_water_clear),
    .reads_clear      (reads_clear),
    .answer_valid     (answer_valid),
    .answer_data      (answer_data)
  );

  // Check one sender on the read chain
  a_read_chain_free: assert property (@(posedge clk_main) disable iff (!rst_main_n)
    !(beat_valid && rd_in.valid));

endmodule
