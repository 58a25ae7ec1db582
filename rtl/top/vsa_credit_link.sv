// Egress credit link

module vsa_credit_link
  import vsa_pkg::*;
(
  input  logic        clk_sink,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] credit_init,
  input  logic        init_req,
  output logic        init_ack,
  input  logic        fifo_valid,
  input  logic [65:0] fifo_data,
  output logic        fifo_take,
  input  logic        main_reset_seen,
  output logic        eg_valid,
  output logic [63:0] eg_data,
  output logic [1:0]  eg_kind,
  input  logic        eg_credit
);

  localparam logic [65:0] RESET_ABORT_WORD = {KIND_ABORT, ABORT_RESET, 56'd0};
  localparam logic [15:0] CREDIT_RESET     = 16'd32;

  logic        credit_q;
  logic [15:0] credit_count;
  logic        abort_pending;
  logic        frame_open;
  logic        send;
  logic [65:0] send_word;
  logic        opens_frame;
  logic        closes_frame;
  logic        valid_q;

  // Register the credit return at the pin
  always_ff @(posedge clk_sink) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= eg_credit;
    end
  end

  // Send the reset abort ahead of FIFO words
  assign send         = rst_n && credit_count != 16'd0 && (abort_pending || fifo_valid);
  assign fifo_take    = send && !abort_pending;
  assign send_word    = abort_pending ? RESET_ABORT_WORD : fifo_data;
  assign opens_frame  = fifo_take && fifo_data[65:64] == KIND_HEADER
                     && fifo_data[63:56] == HEADER_FRAME;
  assign closes_frame = fifo_take && fifo_data[65];

  // Sink side of the CREDIT_INIT crossing: take the offered value once its
  // request has passed the synchronizer. It runs through a sink reset, which
  // loads the count from it, and follows the main reset.
  logic        req_sink;
  logic [15:0] init_sink;

  vsa_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_sink),
    .d   (init_req),
    .q   (req_sink)
  );

  always_ff @(posedge clk_sink) begin
    if (main_reset_seen) begin
      init_sink <= CREDIT_RESET;
      init_ack  <= 1'b0;
    end else if (req_sink != init_ack) begin
      init_sink <= credit_init;
      init_ack  <= req_sink;
    end
  end

  // Count credits. The initial count is loaded on every cycle of the sink
  // reset, and only its value at the release is kept.
  always_ff @(posedge clk_sink) begin
    if (!rst_n) begin
      credit_count <= init_sink;
    end else if (credit_q && !send && credit_count != 16'hffff) begin
      credit_count <= credit_count + 16'd1;
    end else if (send && !credit_q) begin
      credit_count <= credit_count - 16'd1;
    end
  end

  // Track the frame open at the sink. A main reset ends it with the reset abort, as does every
  // sink reset, because the FIFO loses the rest of the frame.
  always_ff @(posedge clk_sink) begin
    if (!rst_n) begin
      abort_pending <= 1'b1;
      frame_open    <= 1'b0;
    end else if (main_reset_seen && frame_open) begin
      abort_pending <= 1'b1;
      frame_open    <= 1'b0;
    end else begin
      if (send && abort_pending) begin
        abort_pending <= 1'b0;
      end
      if (opens_frame) begin
        frame_open <= 1'b1;
      end else if (closes_frame) begin
        frame_open <= 1'b0;
      end
    end
  end

  // Output registers. The word register also loads during reset, so that the outputs hold
  // the reset abort rather than an unknown value before the first word.
  logic word_clk;

  vsa_clock_gate u_word_gate (
    .clk     (clk_sink),
    .en      (send || !rst_n),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    eg_data <= send_word[63:0];
    eg_kind <= send_word[65:64];
  end

  always_ff @(posedge clk_sink) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  // Gate the valid with the reset, which asserts between edges
  assign eg_valid = valid_q && rst_n;

endmodule
