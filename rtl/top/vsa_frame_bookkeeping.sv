// Frame bookkeeping

module vsa_frame_bookkeeping
  import vsa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  ing_beat_t         in_beat,
  input  logic              in_sof,
  input  logic              in_eof,

  input  reg_request_t      request,

  input  logic [SLICES-1:0] release_word,
  input  logic [SLICES-1:0] release_desc,
  input  logic              done_valid,
  input  logic [1:0]        done_frame,

  output logic [ING_W-1:0]  ing_row0,
  output logic [ING_W-1:0]  ing_row1,

  output logic              frame_started,
  output logic              frame_dropped_sof,
  output logic              frame_dropped_admission,
  output logic              unsupported_seen,
  output logic              slices_valid,
  output logic [3:0]        slices
);

  localparam int WORD_BITS = $clog2(BUF_WORDS + 1);
  localparam int DESC_BITS = $clog2(SLICE_DESC_DEPTH + 1);

  // Event chain inputs
  logic [SLICES-1:0] release_word_q;
  logic [SLICES-1:0] release_desc_q;
  logic              done_valid_q;
  logic [1:0]        done_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_word_q <= '0;
      release_desc_q <= '0;
      done_valid_q   <= 1'b0;
    end else begin
      release_word_q <= release_word;
      release_desc_q <= release_desc;
      done_valid_q   <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_frame_q <= done_frame;
  end

  // Drop-table entry lifetime
  logic [FRAMES-1:0] allocated;
  logic [FRAMES-1:0] ended;
  logic [FRAMES-1:0] merged;
  logic [1:0]        next_entry;
  logic              has_entry;
  logic [1:0]        entry;

  logic sof_word;
  logic take_entry;
  logic owned_verdict;

  // Allocate round robin. A frame that finds its entry busy, or that ends on its first word, gets none.
  assign sof_word      = in_beat.valid & in_sof;
  assign take_entry    = sof_word & ~in_eof & ~allocated[next_entry];
  assign owned_verdict = in_beat.verdict.valid & has_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated  <= '0;
      ended      <= '0;
      merged     <= '0;
      next_entry <= 2'd0;
      has_entry  <= 1'b0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (take_entry && next_entry == 2'(f)) begin
          allocated[f] <= 1'b1;
          ended[f]     <= 1'b0;
          merged[f]    <= 1'b0;
        end else begin
          if (allocated[f] && ended[f] && merged[f]) begin
            allocated[f] <= 1'b0;
          end
          if (owned_verdict && entry == 2'(f)) begin
            ended[f] <= 1'b1;
          end
          if (done_valid_q && done_frame_q == 2'(f) && allocated[f]) begin
            merged[f] <= 1'b1;
          end
        end
      end
      if (sof_word) begin
        has_entry <= take_entry;
      end
      if (take_entry) begin
        next_entry <= next_entry + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sof_word) begin
      entry <= next_entry;
    end
  end

  // Tag the beat with its entry. The cut and the verdict on a first word still belong to the frame before.
  ing_beat_t owned_beat;
  logic      pps_owned;

  assign pps_owned = sof_word ? take_entry : has_entry;

  always_comb begin
    owned_beat                = in_beat;
    owned_beat.pps            = in_beat.pps & pps_owned;
    owned_beat.pps_frame      = sof_word ? next_entry : entry;
    owned_beat.seg0.valid     = in_beat.seg0.valid & has_entry;
    owned_beat.seg0.frame     = entry;
    owned_beat.seg1.valid     = in_beat.seg1.valid & has_entry;
    owned_beat.seg1.frame     = entry;
    owned_beat.param.valid    = in_beat.param.valid & has_entry;
    owned_beat.param.frame    = entry;
    owned_beat.verdict.valid  = owned_verdict;
    owned_beat.verdict.frame  = entry;
    owned_beat.request        = '0;
  end

  // Words reserved per chunk of the current frame
  logic [WORD_BITS-1:0] chunk_words;

  always_ff @(posedge clk) begin
    if (in_beat.param.valid) begin
      chunk_words <= WORD_BITS'((in_beat.param.chunk_size + 13'd15) >> 4);
    end
  end

  // Decode slices and entries ahead of the loop
  logic [FRAMES-1:0] entry_hot;
  logic [SLICES-1:0] slice0_hot;
  logic [SLICES-1:0] slice1_hot;
  logic [FRAMES-1:0] alloc_hot;
  logic [FRAMES-1:0] unsupported_hot;

  always_comb begin
    entry_hot       = has_entry ? FRAMES'(1) << entry : '0;
    slice0_hot      = owned_beat.seg0.valid ? SLICES'(1) << in_beat.seg0.slice : '0;
    slice1_hot      = owned_beat.seg1.valid ? SLICES'(1) << in_beat.seg1.slice : '0;
    alloc_hot       = take_entry ? FRAMES'(1) << next_entry : '0;
    unsupported_hot = (owned_beat.param.valid && !in_beat.param.supported) ? entry_hot : '0;
  end

  ing_beat_t            loop_beat;
  logic                 loop_pps;
  logic                 loop_seg0_valid;
  logic                 loop_seg1_valid;
  logic                 loop_param_valid;
  logic                 loop_verdict_valid;
  logic [FRAMES-1:0]    loop_alloc_hot;
  logic [FRAMES-1:0]    loop_unsupported_hot;
  logic [FRAMES-1:0]    loop_entry_hot;
  logic [SLICES-1:0]    loop_slice0_hot;
  logic [SLICES-1:0]    loop_slice1_hot;
  logic                 loop_same_slice;
  logic [WORD_BITS-1:0] loop_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_pps             <= 1'b0;
      loop_seg0_valid      <= 1'b0;
      loop_seg1_valid      <= 1'b0;
      loop_param_valid     <= 1'b0;
      loop_verdict_valid   <= 1'b0;
      loop_alloc_hot       <= '0;
      loop_unsupported_hot <= '0;
      loop_slice0_hot      <= '0;
      loop_slice1_hot      <= '0;
    end else begin
      loop_pps             <= owned_beat.pps;
      loop_seg0_valid      <= owned_beat.seg0.valid;
      loop_seg1_valid      <= owned_beat.seg1.valid;
      loop_param_valid     <= owned_beat.param.valid;
      loop_verdict_valid   <= owned_beat.verdict.valid;
      loop_alloc_hot       <= alloc_hot;
      loop_unsupported_hot <= unsupported_hot;
      loop_slice0_hot      <= slice0_hot;
      loop_slice1_hot      <= slice1_hot;
    end
  end

  always_ff @(posedge clk) begin
    loop_beat       <= owned_beat;
    loop_entry_hot  <= entry_hot;
    loop_same_slice <= in_beat.seg0.slice == in_beat.seg1.slice;
    loop_need       <= chunk_words;
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started     <= 1'b0;
      frame_dropped_sof <= 1'b0;
      unsupported_seen  <= 1'b0;
      slices_valid      <= 1'b0;
    end else begin
      frame_started     <= take_entry;
      frame_dropped_sof <= sof_word & ~take_entry;
      unsupported_seen  <= in_beat.param.valid & ~in_beat.param.supported;
      slices_valid      <= in_beat.param.valid;
    end
  end

  always_ff @(posedge clk) begin
    slices <= in_beat.param.slices;
  end

  // Admission loop state
  logic [SLICES-1:0][WORD_BITS-1:0] word_credit;
  logic [SLICES-1:0][DESC_BITS-1:0] desc_credit;
  logic [FRAMES-1:0]                dropped;
  logic                             open_keep;

  // Prepare every credit outcome before the decisions are known
  logic [SLICES-1:0]                enough;
  logic [SLICES-1:0]                desc_free;
  logic [SLICES-1:0][WORD_BITS-1:0] word_base;
  logic [SLICES-1:0][WORD_BITS-1:0] word_plus;
  logic [SLICES-1:0][WORD_BITS-1:0] word_minus;
  logic [SLICES-1:0][DESC_BITS-1:0] desc_base;
  logic [SLICES-1:0][DESC_BITS-1:0] desc_taken;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      enough[s]     = word_credit[s] >= loop_need;
      desc_free[s]  = desc_credit[s] != '0;
      word_base[s]  = word_credit[s] + WORD_BITS'(release_word_q[s]);
      word_plus[s]  = word_base[s] + loop_need;
      word_minus[s] = word_base[s] - loop_need;
      desc_base[s]  = desc_credit[s] + DESC_BITS'(release_desc_q[s]);
      desc_taken[s] = release_desc_q[s] ? desc_credit[s] : desc_credit[s] - DESC_BITS'(1);
    end
  end

  // Decide in beat order: seg0 start, seg0 end, seg1 start, seg1 end
  logic start0;
  logic stop0;
  logic cut0;
  logic start1;
  logic stop1;
  logic dropped_before;
  logic desc_free0;
  logic kept0;
  logic keep0;
  logic admit0;
  logic admit0_open;
  logic return0_open;
  logic dropped_open;
  logic kept1;
  logic dropped_after;
  logic reserve0;
  logic give_back0;
  logic reserve1;
  logic [SLICES-1:0] credit_up;
  logic [SLICES-1:0] credit_down;

  assign start0 = loop_seg0_valid & loop_beat.seg0.start;
  assign stop0  = loop_seg0_valid & loop_beat.seg0.stop;
  assign cut0   = loop_beat.seg0.cut;
  assign start1 = loop_seg1_valid & loop_beat.seg1.start;
  assign stop1  = loop_seg1_valid & loop_beat.seg1.stop;

  assign dropped_before = |(dropped & loop_entry_hot);
  assign desc_free0     = |(desc_free & loop_slice0_hot);
  assign kept0          = start0 & ~dropped_before & |(enough & loop_slice0_hot);
  assign keep0          = start0 ? kept0 : open_keep;
  assign admit0         = stop0 & ~cut0 & keep0 & ~dropped_before & desc_free0;

  // Take seg0's end from the open chunk when seg1 starts, since seg0 cannot start in that beat.
  // This keeps the seg0 credit check out of the seg1 decision.
  assign admit0_open  = stop0 & ~cut0 & open_keep & ~dropped_before & desc_free0;
  assign return0_open = stop0 & open_keep & ~admit0_open;
  assign dropped_open = dropped_before | (stop0 & ~admit0_open);

  // A reservation that seg0 returns on the same slice always covers seg1, because both chunks need the same words
  assign kept1         = start1 & ~dropped_open & (|(enough & loop_slice1_hot) | (loop_same_slice & return0_open));
  assign dropped_after = dropped_before | (start0 & ~kept0) | (stop0 & ~admit0) | (start1 & ~kept1) | stop1;

  // Write the credit moves without admit0 to keep them off the long path.
  // A reservation made by seg0 stays unless its own end is refused in the same beat.
  assign reserve0   = kept0 & (~stop0 | (~cut0 & desc_free0));
  assign give_back0 = return0_open & ~start0;
  assign reserve1   = kept1 & ~stop1;

  assign credit_up   = {SLICES{give_back0}} & loop_slice0_hot;
  assign credit_down = ({SLICES{reserve0}} & loop_slice0_hot) | ({SLICES{reserve1}} & loop_slice1_hot);

  // Update credits, the drop table and the open chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        word_credit[s] <= WORD_BITS'(BUF_WORDS);
        desc_credit[s] <= DESC_BITS'(SLICE_DESC_DEPTH);
      end
      dropped   <= '0;
      open_keep <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (credit_up[s] && !credit_down[s]) begin
          word_credit[s] <= word_plus[s];
        end else if (credit_down[s] && !credit_up[s]) begin
          word_credit[s] <= word_minus[s];
        end else begin
          word_credit[s] <= word_base[s];
        end
        desc_credit[s] <= (admit0 && loop_slice0_hot[s]) ? desc_taken[s] : desc_base[s];
      end
      for (int f = 0; f < FRAMES; f++) begin
        if (loop_alloc_hot[f]) begin
          dropped[f] <= 1'b0;
        end else if (loop_unsupported_hot[f] || (loop_entry_hot[f] && dropped_after)) begin
          dropped[f] <= 1'b1;
        end
      end
      if (start1) begin
        open_keep <= kept1;
      end else if (start0) begin
        open_keep <= kept0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_dropped_admission <= 1'b0;
    end else begin
      frame_dropped_admission <= ~dropped_before & dropped_after;
    end
  end

  // Chain heads, one register per row
  ing_beat_t head_next;
  logic      head_any;

  always_comb begin
    head_next              = loop_beat;
    head_next.seg0.keep    = keep0;
    head_next.seg0.admit   = admit0;
    head_next.seg1.keep    = kept1;
    head_next.seg1.admit   = 1'b0;
    head_next.verdict.good = loop_beat.verdict.good & ~dropped_after;
    head_next.request      = request;
  end

  assign head_any = loop_pps | loop_seg0_valid | loop_seg1_valid | loop_param_valid
                  | loop_verdict_valid | request.valid;

  ing_beat_t  head_row0;
  ing_beat_t  head_row1;
  logic [6:0] flags_row0;
  logic [6:0] flags_row1;
  logic [6:0] flags_next;

  assign flags_next = {head_any, loop_pps, loop_seg0_valid, loop_seg1_valid, loop_param_valid,
                       loop_verdict_valid, request.valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_row0 <= '0;
      flags_row1 <= '0;
    end else begin
      flags_row0 <= flags_next;
      flags_row1 <= flags_next;
    end
  end

  always_ff @(posedge clk) begin
    head_row0 <= head_next;
    head_row1 <= head_next;
  end

  function automatic ing_beat_t with_flags(input ing_beat_t beat, input logic [6:0] flags);
    ing_beat_t result;
    result               = beat;
    result.valid         = flags[6];
    result.pps           = flags[5];
    result.seg0.valid    = flags[4];
    result.seg1.valid    = flags[3];
    result.param.valid   = flags[2];
    result.verdict.valid = flags[1];
    result.request.valid = flags[0];
    return result;
  endfunction

  assign ing_row0 = with_flags(head_row0, flags_row0);
  assign ing_row1 = with_flags(head_row1, flags_row1);

  // One chunk start per beat, since chunks are at least one word long
  assert property (@(posedge clk) disable iff (!rst_n) !(start0 && start1));

  // Credits come back late but never beyond the reset value
  for (genvar s = 0; s < SLICES; s++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (word_credit[s] <= WORD_BITS'(BUF_WORDS)) && (desc_credit[s] <= DESC_BITS'(SLICE_DESC_DEPTH)));
  end

endmodule
