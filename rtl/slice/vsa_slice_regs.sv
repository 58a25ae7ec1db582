// Slice registers

module vsa_slice_regs
  import vsa_pkg::*;
#(
  parameter  int DESC_DEPTH = SLICE_DESC_DEPTH,
  localparam int COUNT_W    = $clog2(DESC_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         slice_id,
  input  reg_request_t       request,

  // Status sources
  input  logic               admitted,
  input  logic               nonconforming,
  input  logic [COUNT_W-1:0] high_water,
  input  logic [15:0]        reads_r0h0,
  input  logic [15:0]        reads_r0h1,
  input  logic [15:0]        reads_r1h0,
  input  logic [15:0]        reads_r1h1,
  input  logic [1:0]         chunk_starts,
  input  logic [1:0]         chunk_rejects,
  input  logic               word_release,
  input  logic [8:0]         chunk_words,

  // Controls and read answer
  output logic               enforce,
  output logic               high_water_clear,
  output logic [3:0]         reads_clear,
  output logic               answer_valid,
  output logic [15:0]        answer_data
);

  localparam logic [3:0] ADDR_CONTROL       = 4'd0;
  localparam logic [3:0] ADDR_STATUS        = 4'd1;
  localparam logic [3:0] ADDR_ADMITTED      = 4'd2;
  localparam logic [3:0] ADDR_NONCONFORMING = 4'd3;
  localparam logic [3:0] ADDR_HIGH_WATER    = 4'd4;
  localparam logic [3:0] ADDR_READS_R0H0    = 4'd5;
  localparam logic [3:0] ADDR_READS_R0H1    = 4'd6;
  localparam logic [3:0] ADDR_READS_R1H0    = 4'd7;
  localparam logic [3:0] ADDR_READS_R1H1    = 4'd8;
  localparam logic [3:0] ADDR_DESC_DEPTH    = 4'd9;
  localparam logic [3:0] ADDR_FREE_WORDS    = 4'd10;

  logic [3:0]  addr;
  logic        hit;
  logic        write_hit;
  logic        read_hit;
  logic        enforce_q;
  logic        seen_q;
  logic [15:0] admitted_q;
  logic [15:0] nonconforming_q;
  logic [8:0]  words_taken;
  logic [8:0]  words_returned;
  logic [8:0]  free_words_q;
  logic [15:0] read_value;
  logic        answer_valid_q;
  logic [15:0] answer_data_q;

  // Decode the access
  assign addr      = request.addr;
  assign hit       = request.valid && (request.target == {1'b0, slice_id});
  assign write_hit = hit && request.write;
  assign read_hit  = hit && !request.write;

  assign high_water_clear = write_hit && (addr == ADDR_HIGH_WATER);

  assign reads_clear = {write_hit && (addr == ADDR_READS_R1H1),
                        write_hit && (addr == ADDR_READS_R1H0),
                        write_hit && (addr == ADDR_READS_R0H1),
                        write_hit && (addr == ADDR_READS_R0H0)};

  // Update control, status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enforce_q       <= 1'b1;
      seen_q          <= 1'b0;
      admitted_q      <= '0;
      nonconforming_q <= '0;
    end else begin
      if (write_hit && (addr == ADDR_CONTROL)) begin
        enforce_q <= request.wdata[0];
      end
      if (nonconforming) begin
        seen_q <= 1'b1;
      end else if (write_hit && (addr == ADDR_STATUS) && request.wdata[0]) begin
        seen_q <= 1'b0;
      end
      if (write_hit && (addr == ADDR_ADMITTED)) begin
        admitted_q <= '0;
      end else if (admitted && (admitted_q != '1)) begin
        admitted_q <= admitted_q + 16'd1;
      end
      if (write_hit && (addr == ADDR_NONCONFORMING)) begin
        nonconforming_q <= '0;
      end else if (nonconforming && (nonconforming_q != '1)) begin
        nonconforming_q <= nonconforming_q + 16'd1;
      end
    end
  end

  // Follow the free word credits. The sum wraps at 512, which is exact
  // because the count never leaves 0 to 256.
  assign words_taken = (chunk_starts == 2'd2) ? {chunk_words[7:0], 1'b0}
                     : (chunk_starts == 2'd1) ? chunk_words
                     : 9'd0;

  assign words_returned = (chunk_rejects == 2'd2) ? {chunk_words[7:0], 1'b0}
                        : (chunk_rejects == 2'd1) ? chunk_words
                        : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_words_q <= 9'(BUF_WORDS);
    end else begin
      free_words_q <= free_words_q + words_returned + 9'(word_release) - words_taken;
    end
  end

  // Select read data
  always_comb begin
    case (addr)
      ADDR_CONTROL:       read_value = {15'd0, enforce_q};
      ADDR_STATUS:        read_value = {15'd0, seen_q};
      ADDR_ADMITTED:      read_value = admitted_q;
      ADDR_NONCONFORMING: read_value = nonconforming_q;
      ADDR_HIGH_WATER:    read_value = 16'(high_water);
      ADDR_READS_R0H0:    read_value = reads_r0h0;
      ADDR_READS_R0H1:    read_value = reads_r0h1;
      ADDR_READS_R1H0:    read_value = reads_r1h0;
      ADDR_READS_R1H1:    read_value = reads_r1h1;
      ADDR_DESC_DEPTH:    read_value = 16'(DESC_DEPTH);
      ADDR_FREE_WORDS:    read_value = 16'(free_words_q);
      default:            read_value = '0;
    endcase
  end

  // Hold the answer data at zero between answers, because the event chain ORs it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    answer_data_q <= read_hit ? read_value : '0;
  end

  assign enforce      = enforce_q;
  assign answer_valid = answer_valid_q;
  assign answer_data  = answer_data_q;

endmodule
