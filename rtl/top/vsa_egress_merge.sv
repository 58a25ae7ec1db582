// Egress merge

module vsa_egress_merge
  import vsa_pkg::*;
(
  input  logic             clk_main,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [ING_W-1:0] ing_end,
  input  logic [RD_W-1:0]  rd_row0,
  input  logic [RD_W-1:0]  rd_row1,
  output logic [RQ_W-1:0]  rq_out,
  output logic [EV_W-1:0]  ev_out,
  input  logic             sink_reset_seen,
  input  logic [6:0]       fifo_free,
  output logic [1:0]       fifo_write,
  output logic [65:0]      fifo_data0,
  output logic [65:0]      fifo_data1,
  output logic [15:0]      credit_init
);

  localparam int PENDING_W = $clog2(SLICES * SLICE_DESC_DEPTH + 1);
  localparam int BEATS_W   = $clog2(CHUNK_MAX / 16 + 1);

  // Words of a frame header with its PPS and the first chunk header
  localparam logic [5:0] FRAME_HEADER_WORDS = 6'd18;

  typedef enum logic [3:0] {
    S_SETTLE,
    S_DECIDE,
    S_FRAME,
    S_PPS,
    S_CHUNK,
    S_GRANT,
    S_WAIT,
    S_MARKER,
    S_RETIRE
  } state_t;

  // Chain inputs, registered at the edge. Whole beats are kept and synthesis removes the
  // fields that the merge does not read.
  rd_beat_t  rd_in0;
  rd_beat_t  rd_in1;
  /* verilator lint_off UNUSEDSIGNAL */
  ing_beat_t ing_q;
  rd_beat_t  rd_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rd_in0 = rd_row0;
  assign rd_in1 = rd_row1;

  always_ff @(posedge clk_main) begin
    ing_q <= ing_end;
    rd_q  <= rd_in1.valid ? rd_in1 : rd_in0;
    if (!rst_n) begin
      ing_q.valid         <= 1'b0;
      ing_q.seg0.valid    <= 1'b0;
      ing_q.seg1.valid    <= 1'b0;
      ing_q.param.valid   <= 1'b0;
      ing_q.verdict.valid <= 1'b0;
      ing_q.request.valid <= 1'b0;
      rd_q.valid          <= 1'b0;
    end
  end

  // Scheduler state
  state_t             state;
  logic               settle_second;
  logic [1:0]         head;
  logic [15:0]        frame_number;
  logic               head_sent;
  logic               head_bad;
  logic               head_lost;
  logic               lost_now;
  logic [BEATS_W-1:0] chunk_remaining;
  logic [2:0]         chunk_slice;
  logic [2:0]         next_slice;
  logic [15:0]        next_line;
  logic [2:0]         pps_count;
  logic               retire_purge;
  logic               marker_commit;
  logic               consume;
  logic               retire;

  assign consume  = state == S_CHUNK;
  assign retire   = state == S_RETIRE;
  assign lost_now = head_lost || sink_reset_seen;

  // Frame table
  logic               pps_word;
  logic [FRAMES-1:0]  entry_active;
  logic [FRAMES-1:0]  entry_params;
  logic [FRAMES-1:0]  entry_verdict;
  logic [FRAMES-1:0]  entry_good;
  logic [FRAMES-1:0]  entry_dropped;
  logic [FRAMES-1:0]  entry_pending;
  logic [3:0]         entry_slices      [FRAMES];
  logic [12:0]        entry_chunk_size  [FRAMES];
  logic [BEATS_W-1:0] entry_chunk_beats [FRAMES];

  assign pps_word = ing_q.valid && ing_q.pps;

  for (genvar entry = 0; entry < FRAMES; entry++) begin : g_entry
    localparam logic [1:0] FRAME = 2'(entry);

    logic                 own_open;
    logic                 own_param;
    logic                 own_verdict;
    logic                 own_seg0;
    logic                 own_seg1;
    logic                 own_admit0;
    logic                 own_admit1;
    logic                 own_reject0;
    logic                 own_reject1;
    logic                 own_drop;
    logic                 own_consume;
    logic                 own_retire;
    logic                 active_q;
    logic                 params_q;
    logic                 verdict_q;
    logic                 good_q;
    logic                 dropped_q;
    logic [PENDING_W-1:0] pending_q;
    logic [3:0]           slices_q;
    logic [12:0]          chunk_size_q;
    logic [BEATS_W-1:0]   chunk_beats_q;

    // Decode the events of this entry
    assign own_open    = pps_word && ing_q.pps_index == 3'd0 && ing_q.pps_frame == FRAME;
    assign own_param   = ing_q.param.valid && ing_q.param.frame == FRAME;
    assign own_verdict = ing_q.verdict.valid && ing_q.verdict.frame == FRAME;
    assign own_seg0    = ing_q.seg0.valid && ing_q.seg0.frame == FRAME;
    assign own_seg1    = ing_q.seg1.valid && ing_q.seg1.frame == FRAME;
    assign own_admit0  = own_seg0 && ing_q.seg0.stop && ing_q.seg0.admit;
    assign own_admit1  = own_seg1 && ing_q.seg1.stop && ing_q.seg1.admit;
    assign own_reject0 = own_seg0 && ((ing_q.seg0.start && !ing_q.seg0.keep)
                                   || (ing_q.seg0.stop && !ing_q.seg0.admit));
    assign own_reject1 = own_seg1 && ((ing_q.seg1.start && !ing_q.seg1.keep)
                                   || (ing_q.seg1.stop && !ing_q.seg1.admit));
    assign own_drop    = own_reject0
                      || own_reject1
                      || (own_param && !ing_q.param.supported)
                      || (own_verdict && !ing_q.verdict.good);
    assign own_consume = consume && head == FRAME;
    assign own_retire  = retire && head == FRAME;

    // Track the frame from its first PPS word until the merge retires it
    always_ff @(posedge clk_main) begin
      if (!rst_n) begin
        active_q  <= 1'b0;
        params_q  <= 1'b0;
        verdict_q <= 1'b0;
        good_q    <= 1'b0;
        dropped_q <= 1'b0;
        pending_q <= '0;
      end else if (own_open) begin
        active_q  <= 1'b1;
        params_q  <= 1'b0;
        verdict_q <= 1'b0;
        good_q    <= 1'b0;
        dropped_q <= 1'b0;
        pending_q <= '0;
      end else if (own_retire) begin
        active_q <= 1'b0;
      end else if (active_q) begin
        if (own_param) begin
          params_q <= 1'b1;
        end
        if (own_verdict) begin
          verdict_q <= 1'b1;
          good_q    <= ing_q.verdict.good;
        end
        if (own_drop) begin
          dropped_q <= 1'b1;
        end
        pending_q <= pending_q + PENDING_W'(own_admit0) + PENDING_W'(own_admit1)
                   - PENDING_W'(own_consume);
      end
    end

    // Keep the frame parameters
    always_ff @(posedge clk_main) begin
      if (own_param) begin
        slices_q      <= ing_q.param.slices;
        chunk_size_q  <= ing_q.param.chunk_size;
        chunk_beats_q <= ing_q.param.chunk_size[12:4]
                       + BEATS_W'(ing_q.param.chunk_size[3:0] != 4'd0);
      end
    end

    assign entry_active[entry]      = active_q;
    assign entry_params[entry]      = params_q;
    assign entry_verdict[entry]     = verdict_q;
    assign entry_good[entry]        = good_q;
    assign entry_dropped[entry]     = dropped_q;
    assign entry_pending[entry]     = pending_q != '0;
    assign entry_slices[entry]      = slices_q;
    assign entry_chunk_size[entry]  = chunk_size_q;
    assign entry_chunk_beats[entry] = chunk_beats_q;
  end

  // Copy the head entry
  logic               head_active;
  logic               head_params;
  logic               head_verdict;
  logic               head_good;
  logic               head_dropped;
  logic               head_pending;
  logic [3:0]         head_slices;
  logic [12:0]        head_chunk_size;
  logic [BEATS_W-1:0] head_chunk_beats;

  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      head_active  <= 1'b0;
      head_params  <= 1'b0;
      head_verdict <= 1'b0;
      head_good    <= 1'b0;
      head_dropped <= 1'b0;
      head_pending <= 1'b0;
    end else begin
      head_active  <= entry_active[head];
      head_params  <= entry_params[head];
      head_verdict <= entry_verdict[head];
      head_good    <= entry_good[head];
      head_dropped <= entry_dropped[head];
      head_pending <= entry_pending[head];
    end
  end

  always_ff @(posedge clk_main) begin
    head_slices      <= entry_slices[head];
    head_chunk_size  <= entry_chunk_size[head];
    head_chunk_beats <= entry_chunk_beats[head];
  end

  // Plan the next step of the head frame
  logic               plan_ready;
  logic               plan_drop;
  logic               plan_continue;
  logic               plan_start;
  logic               plan_commit;
  logic [BEATS_W-1:0] plan_source;
  logic [3:0]         plan_beats;
  logic [5:0]         plan_need;
  logic               plan_ready_q;
  logic               plan_drop_q;
  logic               plan_marker_q;
  logic               plan_continue_q;
  logic               plan_start_q;
  logic               plan_commit_q;
  logic [5:0]         plan_need_q;
  logic               room;

  assign plan_ready    = head_active && (head_params || head_verdict);
  assign plan_drop     = plan_ready && (head_dropped || head_bad || head_lost);
  assign plan_continue = head_active && head_params && chunk_remaining != '0;
  assign plan_start    = head_active && head_params && chunk_remaining == '0 && head_pending;
  assign plan_commit   = head_active && head_params && chunk_remaining == '0 && !head_pending
                      && head_good;

  assign plan_source = plan_continue ? chunk_remaining : head_chunk_beats;
  assign plan_beats  = grant_size(plan_source);

  always_comb begin
    if (plan_drop) begin
      plan_need = (head_sent && !head_lost) ? 6'd1 : 6'd0;
    end else if (plan_continue) begin
      plan_need = {1'b0, plan_beats, 1'b0};
    end else if (plan_start) begin
      plan_need = {1'b0, plan_beats, 1'b0} + (head_sent ? 6'd1 : FRAME_HEADER_WORDS);
    end else begin
      plan_need = 6'd1;
    end
  end

  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      plan_ready_q    <= 1'b0;
      plan_drop_q     <= 1'b0;
      plan_marker_q   <= 1'b0;
      plan_continue_q <= 1'b0;
      plan_start_q    <= 1'b0;
      plan_commit_q   <= 1'b0;
      plan_need_q     <= 6'd0;
    end else begin
      plan_ready_q    <= plan_ready;
      plan_drop_q     <= plan_drop;
      plan_marker_q   <= head_sent && !head_lost;
      plan_continue_q <= plan_continue;
      plan_start_q    <= plan_start;
      plan_commit_q   <= plan_commit;
      plan_need_q     <= plan_need;
    end
  end

  assign room = fifo_free >= {1'b0, plan_need_q};

  // Step through the head frame. Every step that changes the frame table, the head state or
  // the FIFO fill is followed by S_SETTLE, which waits until the head copy, the plan and the
  // free count all show its result before the next decision.
  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      state           <= S_SETTLE;
      settle_second   <= 1'b0;
      head            <= 2'd0;
      frame_number    <= 16'd0;
      head_sent       <= 1'b0;
      head_bad        <= 1'b0;
      head_lost       <= 1'b0;
      chunk_remaining <= '0;
      next_slice      <= 3'd0;
      next_line       <= 16'd0;
      pps_count       <= 3'd0;
      retire_purge    <= 1'b0;
      marker_commit   <= 1'b0;
    end else begin
      settle_second <= state == S_SETTLE && !settle_second;

      if (sink_reset_seen && entry_active[head]) begin
        head_lost <= 1'b1;
      end

      case (state)
        S_SETTLE: begin
          if (settle_second) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          if (lost_now) begin
            if (plan_ready_q) begin
              retire_purge <= 1'b1;
              state        <= S_RETIRE;
            end
          end else if (plan_drop_q) begin
            if (!plan_marker_q) begin
              retire_purge <= 1'b1;
              state        <= S_RETIRE;
            end else if (room) begin
              retire_purge  <= 1'b1;
              marker_commit <= 1'b0;
              state         <= S_MARKER;
            end
          end else if (room) begin
            if (plan_commit_q) begin
              retire_purge  <= 1'b0;
              marker_commit <= 1'b1;
              state         <= S_MARKER;
            end else if (plan_continue_q) begin
              state <= S_GRANT;
            end else if (plan_start_q && head_sent) begin
              state <= S_CHUNK;
            end else if (plan_start_q) begin
              state <= S_FRAME;
            end
          end
        end

        S_FRAME: begin
          head_sent <= 1'b1;
          pps_count <= 3'd0;
          state     <= S_PPS;
        end

        S_PPS: begin
          pps_count <= pps_count + 3'd1;
          if (pps_count == 3'(PPS_WORDS - 1)) begin
            state <= S_CHUNK;
          end
        end

        S_CHUNK: begin
          chunk_remaining <= head_chunk_beats;
          chunk_slice     <= next_slice;
          if ({1'b0, next_slice} + 4'd1 == head_slices) begin
            next_slice <= 3'd0;
            next_line  <= next_line + 16'd1;
          end else begin
            next_slice <= next_slice + 3'd1;
          end
          state <= S_GRANT;
        end

        // Skip the grant of a frame lost to a sink reset; its chunk is purged on retire
        S_GRANT: begin
          if (lost_now) begin
            state <= S_SETTLE;
          end else begin
            chunk_remaining <= chunk_remaining - BEATS_W'(grant_size(chunk_remaining));
            state           <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (rd_q.valid) begin
            if (rd_q.bad) begin
              head_bad <= 1'b1;
            end
            if (rd_q.last) begin
              state <= S_SETTLE;
            end
          end
        end

        S_MARKER: begin
          state <= S_RETIRE;
        end

        S_RETIRE: begin
          head            <= head + 2'd1;
          frame_number    <= frame_number + 16'(head_sent);
          head_sent       <= 1'b0;
          head_bad        <= 1'b0;
          head_lost       <= 1'b0;
          chunk_remaining <= '0;
          next_slice      <= 3'd0;
          next_line       <= 16'd0;
          state           <= S_SETTLE;
        end

        default: begin
          state <= S_SETTLE;
        end
      endcase
    end
  end

  // Words toward the FIFO
  logic         word_valid;
  logic [65:0]  word;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_count;
  logic [127:0] pps_data;

  assign word_valid = state == S_FRAME || state == S_CHUNK || state == S_MARKER;

  always_comb begin
    case (state)
      S_FRAME: word = {KIND_HEADER, HEADER_FRAME, frame_number, head_slices, head, 21'd0,
                       head_chunk_size};
      S_CHUNK: word = {KIND_HEADER, HEADER_CHUNK, frame_number, next_slice, 5'd0, next_line,
                       3'd0, head_chunk_size};
      default: word = {marker_commit ? KIND_COMMIT : KIND_ABORT, 8'd0, frame_number, 40'd0};
    endcase
  end

  assign beat_valid = state == S_PPS || (state == S_WAIT && rd_q.valid && !rd_q.bad);
  assign beat_data  = state == S_PPS ? pps_data : rd_q.data;
  assign beat_count = state == S_PPS ? 5'd16 : rd_q.count;

  vsa_pps_store u_pps_store (
    .clk_main    (clk_main),
    .scan_en     (scan_en),
    .write_valid (pps_word),
    .write_entry (ing_q.pps_frame),
    .write_data  (ing_q.data),
    .read_shift  (state == S_PPS),
    .read_entry  (head),
    .read_data   (pps_data)
  );

  vsa_egress_format u_format (
    .clk_main   (clk_main),
    .rst_n      (rst_n),
    .discard    (lost_now),
    .word_valid (word_valid),
    .word       (word),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_count (beat_count),
    .fifo_write (fifo_write),
    .fifo_data0 (fifo_data0),
    .fifo_data1 (fifo_data1)
  );

  // Egress registers
  logic        access_valid;
  logic        read_valid;
  logic [15:0] read_data;

  assign access_valid = ing_q.request.valid && ing_q.request.target == TARGET_EGRESS;

  vsa_egress_registers u_registers (
    .clk_main        (clk_main),
    .rst_n           (rst_n),
    .access_valid    (access_valid),
    .access_write    (ing_q.request.write),
    .access_addr     (ing_q.request.addr),
    .access_wdata    (ing_q.request.wdata),
    .frame_committed (state == S_MARKER && marker_commit && !lost_now),
    .frame_aborted   (state == S_MARKER && !marker_commit && !lost_now),
    .sink_reset_seen (sink_reset_seen),
    .fifo_free       (fifo_free),
    .credit_init     (credit_init),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  // Grants, purges and done notices
  rq_beat_t rq_q;
  ev_beat_t ev_q;

  always_ff @(posedge clk_main) begin
    rq_q.valid <= (state == S_GRANT && !lost_now) || (retire && retire_purge);
    rq_q.purge <= retire;
    rq_q.slice <= chunk_slice;
    rq_q.frame <= head;
    rq_q.beats <= grant_size(chunk_remaining);
    if (!rst_n) begin
      rq_q.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_main) begin
    ev_q.release_word  <= '0;
    ev_q.release_desc  <= '0;
    ev_q.nonconforming <= '0;
    ev_q.done_valid    <= retire;
    ev_q.done_frame    <= retire ? head : 2'd0;
    ev_q.reg_valid     <= read_valid;
    ev_q.reg_rdata     <= read_valid ? read_data : 16'd0;
    if (!rst_n) begin
      ev_q.done_valid <= 1'b0;
      ev_q.reg_valid  <= 1'b0;
    end
  end

  assign rq_out = rq_q;
  assign ev_out = ev_q;

  // Beats of one grant, at most eight
  function automatic logic [3:0] grant_size(input logic [BEATS_W-1:0] beats);
    return (beats > BEATS_W'(GRANT_BEATS)) ? 4'(GRANT_BEATS) : beats[3:0];
  endfunction

endmodule
