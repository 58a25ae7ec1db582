// Register access, main clock side

module vsa_ring_access
  import vsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [3:0]   ring_target,
  input  logic [3:0]   ring_addr,
  input  logic [15:0]  ring_wdata,
  output logic         ring_ack,
  output logic [15:0]  ring_rdata,
  output logic         ring_error,

  output reg_request_t request,
  input  logic         reply_valid,
  input  logic [15:0]  reply_rdata,

  output logic         top_valid,
  output logic         top_write,
  output logic [3:0]   top_addr,
  output logic [15:0]  top_wdata,
  input  logic [15:0]  top_rdata
);

  localparam int TIMEOUT_CYCLES = 64;

  typedef enum logic [1:0] {
    IDLE,
    TOP_ACCESS,
    CHAIN_WAIT,
    ANSWER
  } state_t;

  state_t                            state;
  logic                              req_seen;
  logic                              known_target;
  logic                              chain_target;
  logic                              request_valid;
  logic                              request_write;
  logic [3:0]                        request_target;
  logic [3:0]                        request_addr;
  logic [15:0]                       request_wdata;
  logic                              reply_valid_q;
  logic [15:0]                       reply_rdata_q;
  logic [$clog2(TIMEOUT_CYCLES)-1:0] wait_count;

  // Request level from the ring clock, with its fields held while it is high
  vsa_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (req_seen)
  );

  assign chain_target = ring_target <= TARGET_EGRESS;
  assign known_target = chain_target | (ring_target == TARGET_TOP);

  // Register read data from the event chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
    end else begin
      reply_valid_q <= reply_valid;
    end
  end

  always_ff @(posedge clk) begin
    reply_rdata_q <= reply_rdata;
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ring_ack      <= 1'b0;
      request_valid <= 1'b0;
      top_valid     <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      top_valid     <= 1'b0;
      case (state)
        IDLE: begin
          if (req_seen) begin
            if (!known_target) begin
              state <= ANSWER;
            end else if (!chain_target) begin
              top_valid <= 1'b1;
              state     <= TOP_ACCESS;
            end else begin
              request_valid <= 1'b1;
              if (ring_write) begin
                state <= ANSWER;
              end else begin
                state <= CHAIN_WAIT;
              end
            end
          end
        end
        TOP_ACCESS: begin
          state <= ANSWER;
        end
        CHAIN_WAIT: begin
          if (reply_valid_q || wait_count == '1) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          ring_ack <= 1'b1;
          if (ring_ack && !req_seen) begin
            ring_ack <= 1'b0;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the request fields once the request is seen, so that the ring clock side holds them
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      request_write  <= ring_write;
      request_target <= ring_target;
      request_addr   <= ring_addr;
      request_wdata  <= ring_wdata;
      top_write      <= ring_write;
      top_addr       <= ring_addr;
      top_wdata      <= ring_wdata;
    end
  end

  // Answer fields, held while the acknowledge is high
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        wait_count <= '0;
        ring_rdata <= 16'd0;
        if (req_seen) begin
          ring_error <= ~known_target;
        end
      end
      TOP_ACCESS: begin
        ring_rdata <= top_write ? 16'd0 : top_rdata;
      end
      CHAIN_WAIT: begin
        wait_count <= wait_count + 1'b1;
        ring_rdata <= reply_valid_q ? reply_rdata_q : 16'd0;
        ring_error <= ~reply_valid_q;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    request.valid  = request_valid;
    request.write  = request_write;
    request.target = request_target;
    request.addr   = request_addr;
    request.wdata  = request_wdata;
  end

endmodule
