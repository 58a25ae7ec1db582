// Chunk aligner

module vsa_chunk_aligner
  import vsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,
  /* verilator lint_off UNUSEDSIGNAL */
  // The frame_first and frame_last flags and the frame of seg1 are not needed here.
  input  ing_segment_t seg0,
  input  ing_segment_t seg1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] data,

  // Chunk and model events
  output logic         push_valid,
  output logic [12:0]  push_start,
  output logic [12:0]  push_len,
  output logic [1:0]   push_frame,
  output logic         row_reset_before,
  output logic         row_reset_after,
  output logic [1:0]   chunk_starts,
  output logic [1:0]   chunk_rejects,

  // Buffer write port
  output logic         wr_valid,
  output logic [7:0]   wr_word,
  output logic [127:0] wr_data_row0,
  output logic [127:0] wr_data_row1,

  // Read bypass
  input  logic [8:0]   check_word,
  output logic         check_hit
);

  logic         match0;
  logic         match1;
  logic         start0;
  logic         stop0;
  logic         admit0;
  logic         reject0;
  logic         start1;
  logic         stop1;
  logic         take0;
  logic         take1;
  logic         rollback;

  logic [12:0]  write_ptr_q;
  logic [12:0]  chunk_ptr_q;
  logic [12:0]  chunk_len_q;
  logic [12:0]  ptr_plus0;
  logic [12:0]  ptr_plus1;
  logic [12:0]  ptr_plus_both;
  logic [12:0]  chunk_plus1;
  logic [12:0]  len_plus0;
  logic [12:0]  chunk_base;
  logic [12:0]  base_ptr;
  logic [4:0]   count0;
  logic [4:0]   count1;
  logic [4:0]   append_count;
  logic [3:0]   source_lane;
  logic [12:0]  next_ptr;
  logic [12:0]  second_ptr;
  logic [12:0]  len_end0;

  logic [4:0]   pack_count_q;
  logic [3:0]   pack_lane_q;
  logic [8:0]   pack_word_q;
  logic [3:0]   pack_shift_q;
  logic         pack_restore_q;
  logic         pack_capture_q;
  logic         pack_snapshot_row_q;

  logic         push_valid_q;
  logic [12:0]  push_start_q;
  logic [12:0]  push_len_q;
  logic [1:0]   push_frame_q;
  logic         row_reset_before_q;
  logic         row_reset_after_q;
  logic [1:0]   chunk_starts_q;
  logic [1:0]   chunk_rejects_q;

  logic         data_clk;
  logic [127:0] data_q;
  logic [127:0] rotate_by1;
  logic [127:0] rotate_by2;
  logic [127:0] rotate_by4;
  logic [127:0] rotated;
  logic [4:0]   lane_end;
  logic         completes;
  logic [15:0]  mask_current;
  logic [15:0]  mask_next;
  logic         row_current;
  logic [15:0]  mask_row0;
  logic [15:0]  mask_row1;
  logic         restore_row0;
  logic         restore_row1;
  logic         load_row0;
  logic         load_row1;
  logic         partial0_clk;
  logic         partial1_clk;
  logic         snapshot_clk;
  logic [127:0] partial0_q;
  logic [127:0] partial1_q;
  logic [127:0] partial0_next;
  logic [127:0] partial1_next;
  logic [127:0] snapshot_q;
  logic [8:0]   partial_word_q;
  logic         wr_pending_q;
  logic [8:0]   wr_word_q;
  logic         suppress;

  // Select this slice's segments
  assign match0   = seg0.valid && seg0.keep && (seg0.slice == slice_id);
  assign match1   = seg1.valid && seg1.keep && (seg1.slice == slice_id);
  assign start0   = match0 && seg0.start;
  assign stop0    = match0 && seg0.stop;
  assign admit0   = stop0 && seg0.admit && !seg0.cut;
  assign reject0  = stop0 && !admit0;
  assign start1   = match1 && seg1.start;
  assign stop1    = match1 && seg1.stop;
  assign take0    = match0 && !reject0;
  assign take1    = match1 && !stop1;
  assign rollback = reject0 && !start0;

  // Add every candidate while the segments decode
  assign ptr_plus0     = write_ptr_q + 13'(seg0.count);
  assign ptr_plus1     = write_ptr_q + 13'(seg1.count);
  assign ptr_plus_both = write_ptr_q + 13'({1'b0, seg0.count} + {1'b0, seg1.count});
  assign chunk_plus1   = chunk_ptr_q + 13'(seg1.count);
  assign len_plus0     = chunk_len_q + 13'(seg0.count);

  // Place the beat in the stream
  assign chunk_base   = start0 ? write_ptr_q : chunk_ptr_q;
  assign base_ptr     = rollback ? chunk_ptr_q : write_ptr_q;
  assign count0       = take0 ? seg0.count : 5'd0;
  assign count1       = take1 ? seg1.count : 5'd0;
  assign append_count = count0 + count1;
  assign source_lane  = take0 ? seg0.first : seg1.first;
  assign len_end0     = start0 ? 13'(seg0.count) : len_plus0;

  always_comb begin
    if (rollback) begin
      next_ptr   = take1 ? chunk_plus1 : chunk_ptr_q;
      second_ptr = chunk_ptr_q;
    end else if (take0) begin
      next_ptr   = take1 ? ptr_plus_both : ptr_plus0;
      second_ptr = ptr_plus0;
    end else begin
      next_ptr   = take1 ? ptr_plus1 : write_ptr_q;
      second_ptr = write_ptr_q;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q        <= '0;
      chunk_ptr_q        <= '0;
      chunk_len_q        <= '0;
      pack_count_q       <= '0;
      pack_lane_q        <= '0;
      pack_word_q        <= '0;
      pack_restore_q     <= 1'b0;
      pack_capture_q     <= 1'b0;
      push_valid_q       <= 1'b0;
      row_reset_before_q <= 1'b0;
      row_reset_after_q  <= 1'b0;
      chunk_starts_q     <= '0;
      chunk_rejects_q    <= '0;
    end else begin
      write_ptr_q        <= next_ptr;
      chunk_ptr_q        <= start1 ? second_ptr : chunk_base;
      chunk_len_q        <= start1 ? 13'(count1) : (match0 ? len_end0 : chunk_len_q);
      pack_count_q       <= append_count;
      pack_lane_q        <= base_ptr[3:0];
      pack_word_q        <= base_ptr[12:4];
      pack_restore_q     <= rollback;
      pack_capture_q     <= (start0 && !stop0) || (start1 && !stop1);
      push_valid_q       <= admit0;
      row_reset_before_q <= start0 && seg0.row_first;
      row_reset_after_q  <= start1 && seg1.row_first;
      chunk_starts_q     <= 2'(start0) + 2'(start1);
      chunk_rejects_q    <= 2'(reject0) + 2'(stop1);
    end
  end

  always_ff @(posedge clk) begin
    pack_shift_q        <= base_ptr[3:0] - source_lane;
    pack_snapshot_row_q <= start1 ? second_ptr[4] : base_ptr[4];
    push_start_q        <= chunk_base;
    push_len_q          <= len_end0;
    push_frame_q        <= seg0.frame;
  end

  // Hold the beat for packing
  vsa_clock_gate u_data_gate (
    .clk     (clk),
    .en      (append_count != 5'd0),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data;
  end

  // Rotate bytes to their target lanes
  assign rotate_by1 = pack_shift_q[0] ? {data_q[119:0], data_q[127:120]} : data_q;
  assign rotate_by2 = pack_shift_q[1] ? {rotate_by1[111:0], rotate_by1[127:112]} : rotate_by1;
  assign rotate_by4 = pack_shift_q[2] ? {rotate_by2[95:0], rotate_by2[127:96]} : rotate_by2;
  assign rotated    = pack_shift_q[3] ? {rotate_by4[63:0], rotate_by4[127:64]} : rotate_by4;

  // Decode the lane masks
  assign lane_end  = {1'b0, pack_lane_q} + pack_count_q;
  assign completes = lane_end[4];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      mask_current[j] = (5'(j) >= {1'b0, pack_lane_q}) && (5'(j) < lane_end);
      mask_next[j]    = (5'(j + 16) < lane_end);
    end
  end

  // Merge into the partial words
  assign row_current  = pack_word_q[0];
  assign mask_row0    = row_current ? mask_next : mask_current;
  assign mask_row1    = row_current ? mask_current : mask_next;
  assign restore_row0 = pack_restore_q && !row_current;
  assign restore_row1 = pack_restore_q && row_current;
  assign load_row0    = (|mask_row0) || restore_row0;
  assign load_row1    = (|mask_row1) || restore_row1;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      partial0_next[8*j +: 8] = mask_row0[j] ? rotated[8*j +: 8] : (restore_row0 ? snapshot_q[8*j +: 8] : partial0_q[8*j +: 8]);
      partial1_next[8*j +: 8] = mask_row1[j] ? rotated[8*j +: 8] : (restore_row1 ? snapshot_q[8*j +: 8] : partial1_q[8*j +: 8]);
    end
  end

  // Clock a partial word only when a byte of it changes
  vsa_clock_gate u_partial0_gate (
    .clk     (clk),
    .en      (load_row0),
    .test_en (scan_en),
    .gclk    (partial0_clk)
  );

  vsa_clock_gate u_partial1_gate (
    .clk     (clk),
    .en      (load_row1),
    .test_en (scan_en),
    .gclk    (partial1_clk)
  );

  vsa_clock_gate u_snapshot_gate (
    .clk     (clk),
    .en      (pack_capture_q),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  // Keep partial words and the rollback snapshot
  always_ff @(posedge partial0_clk) begin
    partial0_q <= partial0_next;
  end

  always_ff @(posedge partial1_clk) begin
    partial1_q <= partial1_next;
  end

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= pack_snapshot_row_q ? partial1_next : partial0_next;
  end

  // Track written words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_word_q <= '0;
      wr_pending_q   <= 1'b0;
    end else begin
      partial_word_q <= write_ptr_q[12:4];
      wr_pending_q   <= completes;
    end
  end

  always_ff @(posedge clk) begin
    wr_word_q <= pack_word_q;
  end

  // Drop a completed word that the next rollback rewrites on the same row.
  // The dropped word holds only bytes of the rejected chunk or is rewritten
  // at once, and dropping it keeps a read from waiting two cycles in a row.
  assign suppress = wr_pending_q && pack_restore_q && completes && (row_current == wr_word_q[0]);

  // Write a completed word
  assign wr_valid     = wr_pending_q && !suppress;
  assign wr_word      = wr_word_q[7:0];
  assign wr_data_row0 = partial0_q;
  assign wr_data_row1 = partial1_q;

  // Flag reads of unwritten words
  assign check_hit = (check_word == partial_word_q) || (suppress && (check_word == wr_word_q));

  // Drive the outputs
  assign push_valid       = push_valid_q;
  assign push_start       = push_start_q;
  assign push_len         = push_len_q;
  assign push_frame       = push_frame_q;
  assign row_reset_before = row_reset_before_q;
  assign row_reset_after  = row_reset_after_q;
  assign chunk_starts     = chunk_starts_q;
  assign chunk_rejects    = chunk_rejects_q;

  // Check segment rules
  a_seg1_end_is_cut: assert property (@(posedge clk) disable iff (!rst_n)
    !(stop1 && seg1.admit && !seg1.cut));

  a_segments_adjacent: assert property (@(posedge clk) disable iff (!rst_n)
    !(take0 && take1) || (5'(seg0.first) + seg0.count == 5'(seg1.first)));

  a_append_fits: assert property (@(posedge clk) disable iff (!rst_n)
    append_count <= 5'd16);

endmodule
