// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 16;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  string             pattern_file;
  string             out_file;
  int                out;

  // Shift clock, 100 MHz on every clock port
  always #5 clk = ~clk;

`ifdef SCAN_SHIFT_TOP
  lautoka_vsa dut (
    .clk_main       (clk),
    .rst_main_n     (1'b1),
    .clk_sink       (clk),
    .rst_sink_n     (1'b1),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        ('0),
    .in_sof         (1'b0),
    .in_eof         (1'b0),
    .eg_valid       (),
    .eg_data        (),
    .eg_kind        (),
    .eg_credit      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  vsa_slice dut (
    .clk_main   (clk),
    .rst_main_n (1'b1),
    .slice_id   (3'd0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing_i      ('0),
    .ing_o      (),
    .rd_i       ('0),
    .rd_o       (),
    .rq_i       ('0),
    .rq_o       (),
    .ev_i       ('0),
    .ev_o       ()
  );
`endif

  // Shift the pattern in and record scan_out before each rising edge
  // scan_out is read 1 ns after scan_in changes, so a chain of length L
  // shows the bit driven L cycles earlier.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("out=%s", out_file) || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: needs +cycles (at most %0d), +pattern and +out", MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    if (out == 0) begin
      $display("scan_shift_tb: cannot write %s", out_file);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #1;
      $fwrite(out, "%b\n", scan_out);
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    $fclose(out);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
