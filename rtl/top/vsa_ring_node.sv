// Register ring node

module vsa_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        access_req,
  output logic        access_write,
  output logic [3:0]  access_target,
  output logic [3:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [15:0] access_rdata,
  input  logic        access_error,

  input  logic        main_rst_n
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    CONFIRM,
    SEND_HEAD,
    SEND_DATA,
    WAIT_RELEASE
  } state_t;

  // Pin registers
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  // Track the pin's valid through reset too, so that the second word of a
  // packet cut by the reset release is never taken as a header
  logic raw_valid_q;
  logic raw_valid_qq;

  always_ff @(posedge clk) begin
    raw_valid_q  <= ring_in_valid;
    raw_valid_qq <= raw_valid_q;
  end

  // Acknowledge and main reset level from the main clock
  logic ack_seen;
  logic main_running;

  vsa_sync #(.WIDTH(2)) u_main_sync (
    .clk (clk),
    .d   ({access_ack, main_rst_n}),
    .q   ({ack_seen, main_running})
  );

  // Split the header word
  state_t     state;
  logic [1:0] confirm_count;
  logic       expect_data;
  logic       forward_data;
  logic [3:0] in_hop;
  logic       in_done;
  logic       header_word;
  logic       pass_on;

  // Ignore packets while an access is open, which is safe because packets start at least 16 ring cycles apart
  assign in_hop      = in_data_q[15:12];
  assign in_done     = in_data_q[10];
  assign header_word = in_valid_q & ~raw_valid_qq & ~expect_data & (state == IDLE);
  assign pass_on     = (in_hop != 4'd0) | in_done;

  // Packet framing and access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      expect_data  <= 1'b0;
      forward_data <= 1'b0;
      access_req   <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      out_valid_q <= 1'b0;
      expect_data <= header_word;
      if (header_word) begin
        forward_data <= pass_on;
        out_valid_q  <= pass_on;
      end
      case (state)
        IDLE: begin
          if (expect_data && in_valid_q) begin
            if (forward_data) begin
              out_valid_q <= 1'b1;
            end else if (main_running) begin
              access_req <= 1'b1;
              state      <= WAIT_ACK;
            end else begin
              state <= SEND_HEAD;
            end
          end
        end
        WAIT_ACK: begin
          if (!main_running) begin
            access_req <= 1'b0;
            state      <= SEND_HEAD;
          end else if (ack_seen) begin
            access_req    <= 1'b0;
            confirm_count <= 2'd2;
            state         <= CONFIRM;
          end
        end
        CONFIRM: begin
          confirm_count <= confirm_count - 2'd1;
          if (confirm_count == 2'd1) begin
            state <= SEND_HEAD;
          end
        end
        SEND_HEAD: begin
          out_valid_q <= 1'b1;
          state       <= SEND_DATA;
        end
        SEND_DATA: begin
          out_valid_q <= 1'b1;
          state       <= WAIT_RELEASE;
        end
        WAIT_RELEASE: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Access fields, held from the header word until the answer is sent.
  // Take the answer only once the acknowledge is seen, so that the main clock side holds it.
  logic        answer_error;
  logic [15:0] answer_data;

  always_ff @(posedge clk) begin
    if (header_word) begin
      access_write  <= in_data_q[11];
      access_target <= in_data_q[7:4];
      access_addr   <= in_data_q[3:0];
    end
    if (state == IDLE && expect_data) begin
      access_wdata <= in_data_q;
      answer_error <= 1'b1;
    end else if ((state == WAIT_ACK || state == CONFIRM) && !main_running) begin
      answer_error <= 1'b1;
    end else if (state == WAIT_ACK && ack_seen) begin
      answer_error <= access_error;
      answer_data  <= access_rdata;
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (header_word) begin
      ring_out_data <= in_done ? in_data_q : {in_hop - 4'd1, in_data_q[11:0]};
    end else if (state == IDLE && expect_data) begin
      ring_out_data <= in_data_q;
    end else if (state == SEND_HEAD) begin
      ring_out_data <= {4'd0, access_write, 1'b1, answer_error, 1'b0, access_target, access_addr};
    end else if (state == SEND_DATA) begin
      ring_out_data <= (access_write || answer_error) ? access_wdata : answer_data;
    end
  end

  // Gate the output valid with the reset level so that no word leaves while the ring is in reset
  assign ring_out_valid = out_valid_q & rst_n;

endmodule
