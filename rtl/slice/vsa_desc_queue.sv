// Descriptor queue

module vsa_desc_queue #(
  parameter  int DEPTH   = 32,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Push of an admitted chunk
  input  logic               push_valid,
  input  logic [12:0]        push_start,
  input  logic [12:0]        push_len,
  input  logic [1:0]         push_frame,
  input  logic               push_generation,
  output logic [INDEX_W-1:0] push_index,

  // Decoder model result
  input  logic               result_valid,
  input  logic [INDEX_W-1:0] result_index,
  input  logic               result_bad,

  // Head
  input  logic               pop,
  output logic               head_present,
  output logic               head_valid,
  output logic [12:0]        head_start,
  output logic [12:0]        head_len,
  output logic [1:0]         head_frame,
  output logic               head_generation,
  output logic               head_bad,

  // High-water mark
  input  logic               high_water_clear,
  output logic [COUNT_W-1:0] high_water
);

  typedef struct packed {
    logic [12:0] start;
    logic [12:0] len;
    logic [1:0]  frame;
    logic        generation;
  } entry_t;

  entry_t             push_entry;
  entry_t             entry_value [DEPTH];
  entry_t             head_entry_q;
  logic [DEPTH-1:0]   valid_q;
  logic [DEPTH-1:0]   bad_q;
  logic               valid_clk;
  logic               bad_clk;
  logic [DEPTH-1:0]   head_onehot_q;
  logic [DEPTH-1:0]   next_onehot;
  entry_t             next_entry;
  logic [INDEX_W-1:0] tail_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] high_water_q;

  assign push_entry = {push_start, push_len, push_frame, push_generation};

  // Store entries on gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t value_q;

    vsa_clock_gate u_gate (
      .clk     (clk),
      .en      (push_valid && (tail_q == INDEX_W'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= push_entry;
    end

    assign entry_value[i] = value_q;
  end

  // Track model results on clocks gated by push and result
  vsa_clock_gate u_valid_gate (
    .clk     (clk),
    .en      (!rst_n || push_valid || result_valid),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

  vsa_clock_gate u_bad_gate (
    .clk     (clk),
    .en      (result_valid),
    .test_en (scan_en),
    .gclk    (bad_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid && (tail_q == INDEX_W'(i))) begin
          valid_q[i] <= 1'b0;
        end else if (result_valid && (result_index == INDEX_W'(i))) begin
          valid_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge bad_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (result_index == INDEX_W'(i)) begin
        bad_q[i] <= result_bad;
      end
    end
  end

  // Advance the pointers
  assign count_next = count_q + COUNT_W'(push_valid) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_onehot_q <= DEPTH'(1);
      tail_q        <= '0;
      count_q       <= '0;
      high_water_q  <= '0;
    end else begin
      if (push_valid) begin
        tail_q <= (tail_q == INDEX_W'(DEPTH - 1)) ? '0 : tail_q + INDEX_W'(1);
      end
      if (pop) begin
        head_onehot_q <= next_onehot;
      end
      count_q <= count_next;

      // Take the high-water mark from the registered occupancy, one cycle
      // late, to keep the compare off the pop path.
      if (high_water_clear) begin
        high_water_q <= '0;
      end else if (count_q > high_water_q) begin
        high_water_q <= count_q;
      end
    end
  end

  // Select the next entry with the one-hot head, which keeps the select
  // fanout to one gate per bit instead of a deep buffered mux tree
  assign next_onehot = {head_onehot_q[DEPTH-2:0], head_onehot_q[DEPTH-1]};

  always_comb begin
    next_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_entry = next_entry | (entry_value[i] & {$bits(entry_t){next_onehot[i]}});
    end
  end

  // Keep the head entry in a register, so that the wide read mux sits
  // between registers and stays off the pop decision.
  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry_q <= (count_q == COUNT_W'(1)) ? push_entry : next_entry;
    end else if ((count_q == '0) && push_valid) begin
      head_entry_q <= push_entry;
    end
  end

  // Read the head
  assign head_present    = (count_q != '0);
  assign head_valid      = |(valid_q & head_onehot_q);
  assign head_bad        = |(bad_q & head_onehot_q);
  assign head_start      = head_entry_q.start;
  assign head_len        = head_entry_q.len;
  assign head_frame      = head_entry_q.frame;
  assign head_generation = head_entry_q.generation;
  assign push_index      = tail_q;
  assign high_water      = high_water_q;

  // Check fill level
  a_push_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_valid && !pop && (count_q == COUNT_W'(DEPTH))));

  a_pop_present: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && (count_q == '0)));

endmodule
