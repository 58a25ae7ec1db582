// Egress word formatter

module vsa_egress_format
  import vsa_pkg::*;
(
  input  logic         clk_main,
  input  logic         rst_n,
  input  logic         discard,
  input  logic         word_valid,
  input  logic [65:0]  word,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_count,
  output logic [1:0]   fifo_write,
  output logic [65:0]  fifo_data0,
  output logic [65:0]  fifo_data1
);

  logic [127:0] beat_masked;
  logic [1:0]   beat_words;

  // Zero the lanes past the byte count
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      beat_masked[8*lane +: 8] = (beat_count > 5'(lane)) ? beat_data[8*lane +: 8] : 8'd0;
    end
  end

  // Count the 64-bit words of a beat
  assign beat_words = (beat_count > 5'd8)  ? 2'd2 :
                      (beat_count != 5'd0) ? 2'd1 :
                                             2'd0;

  // Write count
  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
    end else if (discard) begin
      fifo_write <= 2'd0;
    end else if (word_valid) begin
      fifo_write <= 2'd1;
    end else if (beat_valid) begin
      fifo_write <= beat_words;
    end else begin
      fifo_write <= 2'd0;
    end
  end

  // Words, earlier word first
  always_ff @(posedge clk_main) begin
    fifo_data0 <= word_valid ? word : {KIND_DATA, beat_masked[63:0]};
    fifo_data1 <= {KIND_DATA, beat_masked[127:64]};
  end

endmodule
