// Chunk reader

module vsa_chunk_reader
  import vsa_pkg::*;
#(
  parameter int DESC_DEPTH = SLICE_DESC_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  // Grants, purges and frame starts
  input  rq_beat_t     request,
  input  logic         param_valid,
  input  logic [1:0]   param_frame,
  output logic [3:0]   frame_generation,

  // Descriptor queue head
  input  logic         head_present,
  input  logic         head_valid,
  input  logic [12:0]  head_start,
  input  logic [12:0]  head_len,
  input  logic [1:0]   head_frame,
  input  logic         head_generation,
  input  logic         head_bad,
  output logic         pop,

  // Buffer read port
  output logic         read_valid,
  output logic [8:0]   read_word,
  input  logic         read_ready,
  input  logic         data_valid,
  input  logic [127:0] data,

  // Read chain beat and credit returns
  output logic         beat_valid,
  output rd_beat_t     beat,
  output logic         release_word,
  output logic         release_desc
);

  localparam int DEBT_W = $clog2(DESC_DEPTH * BUF_WORDS + 1);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PLAN,
    READ
  } state_t;

  state_t              state_q;

  logic                grant_hit;
  logic                purge_hit;
  logic                grant_pending_q;
  logic [3:0]          grant_beats_q;
  logic [3:0]          purge_pending_q;
  logic [3:0]          frame_generation_q;

  logic                head_ready;
  logic                head_stale;
  logic [8:0]          head_words;
  logic                purge_pop;
  logic                grant_start;

  logic                chunk_open_q;
  logic [12:0]         chunk_start_q;
  logic [12:0]         chunk_len_q;
  logic [1:0]          chunk_frame_q;
  logic                chunk_bad_q;
  logic [8:0]          chunk_sent_q;
  logic [8:0]          chunk_left_q;

  logic                grant_fits;
  logic [3:0]          plan_beats;
  logic [3:0]          plan_beats_q;
  logic                plan_ends_q;
  logic [8:0]          plan_sent_q;
  logic [12:0]         end_offset;
  logic [8:0]          last_word;
  logic [8:0]          first_word;

  logic                issue_busy_q;
  logic [8:0]          read_next_q;
  logic [8:0]          read_last_q;
  logic                issue_accept;
  logic [1:0]          in_flight_q;
  logic                first_arrival_q;
  logic [3:0]          beats_left_q;
  logic                emit;
  logic                grant_done;

  logic                previous_clk;
  logic [127:0]        previous_word_q;
  logic [183:0]        shift_by8;
  logic [151:0]        shift_by4;
  logic [135:0]        shift_by2;
  logic [127:0]        shift_by1;
  logic                chunk_last_beat;
  logic [4:0]          rest;
  logic [4:0]          beat_count;
  logic [127:0]        lane_keep;

  logic                pop_pending_q;
  logic [8:0]          pop_words_q;
  logic [DEBT_W-1:0]   debt_q;
  logic                release_word_q;
  logic                release_desc_q;

  // Decode grants and purges
  assign grant_hit = request.valid && !request.purge && (request.slice == slice_id) && (request.beats != 4'd0);
  assign purge_hit = request.valid && request.purge;

  // Toggle a tag's generation on its params beat, so that descriptors left
  // over from a purge are still popped after purge_pending clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_pending_q    <= '0;
      frame_generation_q <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (param_valid && (param_frame == 2'(f))) begin
          purge_pending_q[f]    <= 1'b0;
          frame_generation_q[f] <= !frame_generation_q[f];
        end else if (purge_hit && (request.frame == 2'(f))) begin
          purge_pending_q[f] <= 1'b1;
        end
      end
    end
  end

  assign frame_generation = frame_generation_q;

  // Judge the head
  assign head_ready  = head_present && head_valid;
  assign head_stale  = head_ready && (purge_pending_q[head_frame] || (head_generation != frame_generation_q[head_frame]));
  assign head_words  = head_len[12:4] + 9'(head_len[3:0] != 4'd0);
  assign purge_pop   = (state_q == IDLE) && head_stale;
  assign grant_start = (state_q == IDLE) && grant_pending_q && head_ready && !head_stale;

  // Size the grant
  assign grant_fits = (9'(grant_beats_q) >= chunk_left_q);
  assign plan_beats = grant_fits ? chunk_left_q[3:0] : grant_beats_q;

  // Find the grant's words
  assign end_offset = plan_ends_q ? chunk_len_q : {plan_sent_q, 4'd0};
  assign last_word  = 9'((chunk_start_q + end_offset - 13'd1) >> 4);
  assign first_word = chunk_start_q[12:4] + chunk_sent_q;

  // Issue reads and emit beats
  assign read_valid   = (state_q == READ) && issue_busy_q;
  assign read_word    = read_next_q;
  assign issue_accept = read_valid && read_ready;

  // Emit a beat when a word completes it. A short last beat that ends in
  // the final word goes out once every read has returned.
  assign emit       = (data_valid && !first_arrival_q)
                   || ((state_q == READ) && !issue_busy_q && (in_flight_q == 2'd0) && (beats_left_q != 4'd0));
  assign grant_done = emit && (beats_left_q == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      grant_pending_q <= 1'b0;
      chunk_open_q    <= 1'b0;
      issue_busy_q    <= 1'b0;
      in_flight_q     <= '0;
      first_arrival_q <= 1'b0;
      beats_left_q    <= '0;
    end else begin
      if (grant_hit) begin
        grant_pending_q <= 1'b1;
      end else if (grant_done) begin
        grant_pending_q <= 1'b0;
      end

      in_flight_q <= in_flight_q + 2'(issue_accept) - 2'(data_valid);

      if (data_valid) begin
        first_arrival_q <= 1'b0;
      end

      if (emit) begin
        beats_left_q <= beats_left_q - 4'd1;
      end

      if (issue_accept && (read_next_q == read_last_q)) begin
        issue_busy_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (purge_pop) begin
            chunk_open_q <= 1'b0;
          end else if (grant_start) begin
            chunk_open_q <= 1'b1;
            state_q      <= LOAD;
          end
        end
        LOAD: begin
          state_q <= PLAN;
        end
        PLAN: begin
          issue_busy_q    <= 1'b1;
          first_arrival_q <= 1'b1;
          beats_left_q    <= plan_beats_q;
          state_q         <= READ;
        end
        READ: begin
          if (grant_done) begin
            if (plan_ends_q) begin
              chunk_open_q <= 1'b0;
            end
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Load the chunk context and plan
  always_ff @(posedge clk) begin
    if (grant_start && !chunk_open_q) begin
      chunk_start_q <= head_start;
      chunk_len_q   <= head_len;
      chunk_frame_q <= head_frame;
      chunk_bad_q   <= head_bad;
      chunk_sent_q  <= '0;
      chunk_left_q  <= head_words;
    end else if (emit) begin
      chunk_sent_q <= chunk_sent_q + 9'd1;
      chunk_left_q <= chunk_left_q - 9'd1;
    end
    if (state_q == LOAD) begin
      plan_beats_q <= plan_beats;
      plan_ends_q  <= grant_fits;
      plan_sent_q  <= chunk_sent_q + 9'(plan_beats);
    end
    if (state_q == PLAN) begin
      read_next_q <= first_word;
      read_last_q <= last_word;
    end else if (issue_accept) begin
      read_next_q <= read_next_q + 9'd1;
    end
    if (grant_hit) begin
      grant_beats_q <= request.beats;
    end
  end

  // Keep the previous word for realignment
  vsa_clock_gate u_previous_gate (
    .clk     (clk),
    .en      (data_valid),
    .test_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_word_q <= data;
  end

  // Shift the next chunk byte to lane 0
  assign shift_by8 = chunk_start_q[3] ? {data[119:0], previous_word_q[127:64]} : {data[55:0], previous_word_q};
  assign shift_by4 = chunk_start_q[2] ? shift_by8[183:32] : shift_by8[151:0];
  assign shift_by2 = chunk_start_q[1] ? shift_by4[151:16] : shift_by4[135:0];
  assign shift_by1 = chunk_start_q[0] ? shift_by2[135:8] : shift_by2[127:0];

  // Clear lanes past the chunk end
  assign chunk_last_beat = plan_ends_q && (beats_left_q == 4'd1);
  assign rest            = (chunk_len_q[3:0] == 4'd0) ? 5'd16 : {1'b0, chunk_len_q[3:0]};
  assign beat_count      = chunk_last_beat ? rest : 5'd16;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lane_keep[8*j +: 8] = (5'(j) < beat_count) ? 8'hff : 8'h00;
    end
  end

  // Build the read chain beat
  assign beat_valid = emit;
  assign beat.valid = 1'b1;
  assign beat.data  = shift_by1 & lane_keep;
  assign beat.count = beat_count;
  assign beat.last  = (beats_left_q == 4'd1);
  assign beat.stop  = chunk_last_beat;
  assign beat.bad   = chunk_bad_q;
  assign beat.slice = slice_id;
  assign beat.frame = chunk_frame_q;

  // Pop finished and purged chunks
  assign pop = purge_pop || (grant_done && plan_ends_q);

  // Return word and descriptor credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pending_q  <= 1'b0;
      debt_q         <= '0;
      release_word_q <= 1'b0;
      release_desc_q <= 1'b0;
    end else begin
      pop_pending_q  <= purge_pop;
      debt_q         <= debt_q
                      + (pop_pending_q ? DEBT_W'(pop_words_q) : '0)
                      - DEBT_W'(!emit && (debt_q != '0));
      release_word_q <= emit || (debt_q != '0);
      release_desc_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    pop_words_q <= chunk_open_q ? chunk_left_q : head_words;
  end

  assign release_word = release_word_q;
  assign release_desc = release_desc_q;

  // Check the grant protocol
  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    !(grant_hit && grant_pending_q && !grant_done));

  a_data_expected: assert property (@(posedge clk) disable iff (!rst_n)
    !data_valid || (in_flight_q != 2'd0));

endmodule
