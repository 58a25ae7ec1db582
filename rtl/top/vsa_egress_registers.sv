// Egress registers

module vsa_egress_registers (
  input  logic        clk_main,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_addr,
  input  logic [15:0] access_wdata,
  input  logic        frame_committed,
  input  logic        frame_aborted,
  input  logic        sink_reset_seen,
  input  logic [6:0]  fifo_free,
  output logic [15:0] credit_init,
  output logic        read_valid,
  output logic [15:0] read_data
);

  localparam logic [3:0]  ADDR_CREDIT_INIT = 4'd0;
  localparam logic [3:0]  ADDR_COMMITTED   = 4'd1;
  localparam logic [3:0]  ADDR_ABORTED     = 4'd2;
  localparam logic [3:0]  ADDR_OCCUPANCY   = 4'd3;
  localparam logic [15:0] CREDIT_RESET     = 16'd32;
  localparam logic [6:0]  FIFO_DEPTH       = 7'd64;

  logic [15:0] committed_count;
  logic [15:0] aborted_count;
  logic [6:0]  lowest_free;
  logic        write_credit;
  logic        write_occupancy;
  logic        write_committed;
  logic        write_aborted;

  assign write_credit    = access_valid && access_write && access_addr == ADDR_CREDIT_INIT;
  assign write_occupancy = access_valid && access_write && access_addr == ADDR_OCCUPANCY;
  assign write_committed = access_valid && access_write && access_addr == ADDR_COMMITTED;
  assign write_aborted   = access_valid && access_write && access_addr == ADDR_ABORTED;

  // Initial credit count
  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      credit_init <= CREDIT_RESET;
    end else if (write_credit) begin
      credit_init <= access_wdata;
    end
  end

  // Count frame markers up to the top of the range
  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      committed_count <= 16'd0;
      aborted_count   <= 16'd0;
    end else begin
      if (write_committed) begin
        committed_count <= 16'd0;
      end else if (frame_committed && (committed_count != 16'hFFFF)) begin
        committed_count <= committed_count + 16'd1;
      end
      if (write_aborted) begin
        aborted_count <= 16'd0;
      end else if (frame_aborted && (aborted_count != 16'hFFFF)) begin
        aborted_count <= aborted_count + 16'd1;
      end
    end
  end

  // Track the highest occupancy as the lowest free count. The FIFO reports no free entry
  // while the sink side is in reset, so those cycles are skipped.
  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      lowest_free <= FIFO_DEPTH;
    end else if (write_occupancy) begin
      lowest_free <= FIFO_DEPTH;
    end else if (!sink_reset_seen && fifo_free < lowest_free) begin
      lowest_free <= fifo_free;
    end
  end

  // Answer reads
  assign read_valid = access_valid && !access_write;

  always_comb begin
    case (access_addr)
      ADDR_CREDIT_INIT: read_data = credit_init;
      ADDR_COMMITTED:   read_data = committed_count;
      ADDR_ABORTED:     read_data = aborted_count;
      ADDR_OCCUPANCY:   read_data = {9'd0, FIFO_DEPTH - lowest_free};
      default:          read_data = 16'd0;
    endcase
  end

endmodule
