// Four-state check after reset
`timescale 1ns/1ps

module four_state_tb;

  // Minimum reset lengths of the specification in ns
  localparam real MAIN_RESET_MIN = 80.0;
  localparam real SINK_RESET_MIN = 4 * 4.0 + 2 * 0.943;
  localparam real RING_RESET_MIN = 80.0;

  localparam int IDLE_CYCLES  = 3000;
  localparam int AFTER_CYCLES = 600;
  localparam int FRAME_WORDS  = 12;
  localparam int CHUNK_BYTES  = 32;
  localparam int FRAME_LINES  = 2;

  // Clocks and resets, unknown until power-up drives them
  logic clk_main;
  logic clk_sink;
  logic clk_ring;
  logic rst_main_n;
  logic rst_sink_n;
  logic rst_ring_n;

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_sof;
  logic         in_eof;
  logic         eg_valid;
  logic [63:0]  eg_data;
  logic [1:0]   eg_kind;
  logic         eg_credit;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  lautoka_vsa dut (
    .clk_main       (clk_main),
    .rst_main_n     (rst_main_n),
    .clk_sink       (clk_sink),
    .rst_sink_n     (rst_sink_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sof         (in_sof),
    .in_eof         (in_eof),
    .eg_valid       (eg_valid),
    .eg_data        (eg_data),
    .eg_kind        (eg_kind),
    .eg_credit      (eg_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock generators, as in the top-level testbench
  initial begin
    clk_main = 1'b0;
    forever begin
      #0.472;
      clk_main = 1'b1;
      #0.471;
      clk_main = 1'b0;
    end
  end

  initial begin
    clk_sink = 1'b0;
    #0.317;
    forever begin
      clk_sink = 1'b1;
      #2.0;
      clk_sink = 1'b0;
      #2.0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #1.131;
    forever begin
      clk_ring = 1'b1;
      #10.0;
      clk_ring = 1'b0;
      #10.0;
    end
  end

  // Checking starts in each domain when its reset port is released
  bit          main_armed = 1'b0;
  bit          sink_armed = 1'b0;
  bit          ring_armed = 1'b0;
  int unsigned unknowns   = 0;
  int unsigned failures   = 0;
  bit          reported[8];

  function automatic bit is_unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  function automatic void report_unknown(int index, string name, string value);
    unknowns++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("four_state: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endfunction

  task automatic sample_outputs();
    if (main_armed && is_unknown(in_ready))
      report_unknown(0, "in_ready", $sformatf("%b", in_ready));
    if (main_armed && ^scan_out === 1'bx)
      report_unknown(1, "scan_out", $sformatf("%b", scan_out));
    if (sink_armed && is_unknown(eg_valid))
      report_unknown(2, "eg_valid", $sformatf("%b", eg_valid));
    if (sink_armed && ^eg_kind === 1'bx)
      report_unknown(3, "eg_kind", $sformatf("%b", eg_kind));
    if (sink_armed && eg_valid === 1'b1 && ^eg_data === 1'bx)
      report_unknown(4, "eg_data with eg_valid high", $sformatf("%h", eg_data));
    if (ring_armed && is_unknown(ring_out_valid))
      report_unknown(5, "ring_out_valid", $sformatf("%b", ring_out_valid));
    if (ring_armed && ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)
      report_unknown(6, "ring_out_data with ring_out_valid high", $sformatf("%h", ring_out_data));
  endtask

  // Sample before and between the edges of every clock
  always @(clk_main) sample_outputs();
  always @(clk_sink) sample_outputs();
  always @(clk_ring) sample_outputs();

  // Frame store: take every word and return its credit in the next cycle
  int unsigned egress_words = 0;
  int unsigned commits      = 0;
  bit          header_seen  = 1'b0;

  always @(posedge clk_sink) begin
    if (rst_sink_n !== 1'b1) begin
      eg_credit <= 1'b0;
    end else begin
      eg_credit <= eg_valid === 1'b1;
      if (eg_valid === 1'b1) begin
        egress_words++;
        if (eg_kind === 2'b01 && eg_data[63:56] === 8'h46)
          header_seen = 1'b1;
        if (eg_kind === 2'b10)
          commits++;
      end
    end
  end

  // Ring answers
  logic [15:0] ring_words[$];

  always @(posedge clk_ring)
    if (ring_armed && ring_out_valid === 1'b1)
      ring_words.push_back(ring_out_data);

  // Drive the inputs idle, with data unknown while its valid is low
  task automatic ingress_idle();
    in_valid = 1'b0;
    in_data  = 'x;
    in_sof   = 1'bx;
    in_eof   = 1'bx;
  endtask

  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  // Stream bytes of the one frame, PPS first
  function automatic logic [7:0] frame_byte(int index);
    case (index)
      0:       return 8'h12;
      5:       return 8'h80;
      7:       return 8'(FRAME_LINES);
      9:       return 8'(CHUNK_BYTES);
      11:      return 8'(FRAME_LINES);
      13:      return 8'(CHUNK_BYTES);
      15:      return 8'(CHUNK_BYTES);
      38:      return 8'hff;
      39:      return 8'hff;
      4, 6, 8, 10, 12, 14: return 8'h00;
      default: return 8'(index * 37 + 11);
    endcase
  endfunction

  task automatic send_frame();
    for (int w = 0; w < FRAME_WORDS; w++) begin
      @(negedge clk_main);
      in_valid = 1'b1;
      in_sof   = w == 0;
      in_eof   = w == FRAME_WORDS - 1;
      for (int lane = 0; lane < 16; lane++)
        in_data[8*lane +: 8] = frame_byte(16 * w + lane);
      do @(posedge clk_main); while (in_ready !== 1'b1);
    end
    @(negedge clk_main);
    ingress_idle();
  endtask

  // Read the block ID (top register 0) with a data word left unknown
  task automatic ring_read_id();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'd0, 1'b0, 1'b0, 1'b0, 1'b0, 4'd15, 4'd0};
    @(negedge clk_ring);
    ring_in_data  = 'x;
    @(negedge clk_ring);
    ring_idle();
    repeat (30) @(negedge clk_ring);
  endtask

  task automatic idle_main(int cycles);
    repeat (cycles) @(posedge clk_main);
  endtask

  // Assert one reset for its minimum length, away from the ring clock's edges
  task automatic pulse_reset(int domain);
    @(posedge clk_ring);
    #3.3;
    case (domain)
      0: begin
        rst_main_n = 1'b0;
        #(MAIN_RESET_MIN);
        rst_main_n = 1'b1;
      end
      1: begin
        rst_sink_n = 1'b0;
        #(SINK_RESET_MIN);
        rst_sink_n = 1'b1;
      end
      default: begin
        rst_ring_n = 1'b0;
        #(RING_RESET_MIN);
        rst_ring_n = 1'b1;
      end
    endcase
  endtask

  function automatic string domain_name(int domain);
    case (domain)
      0:       return "main";
      1:       return "sink";
      default: return "ring";
    endcase
  endfunction

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 'x;
    eg_credit = 1'b0;
    ingress_idle();
    ring_idle();

    // Power-up: every reset asserted, each released after its minimum length
    #0.001;
    rst_main_n = 1'b0;
    rst_sink_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        #(MAIN_RESET_MIN);
        rst_main_n = 1'b1;
        main_armed = 1'b1;
      end
      begin
        #(SINK_RESET_MIN);
        rst_sink_n = 1'b1;
        sink_armed = 1'b1;
      end
      begin
        #(RING_RESET_MIN);
        rst_ring_n = 1'b1;
        ring_armed = 1'b1;
      end
    join
    $display("four_state: resets released after %0.1f ns (main), %0.1f ns (sink) and %0.1f ns (ring)",
             MAIN_RESET_MIN, SINK_RESET_MIN, RING_RESET_MIN);

    // Idle
    idle_main(IDLE_CYCLES);
    $display("four_state: %0d idle clk_main cycles, %0d unknown samples, %0d egress words", IDLE_CYCLES, unknowns,
             egress_words);

    // One register read and one short frame
    ring_read_id();
    if (ring_words.size() != 2 || ring_words[1] !== 16'h5a07) begin
      failures++;
      $display("four_state: ring read of the block ID returned %0d words, not 5a07", ring_words.size());
    end else begin
      $display("four_state: ring read of the block ID answered %h", ring_words[1]);
    end
    send_frame();
    idle_main(IDLE_CYCLES);
    $display("four_state: frame of %0d words sent, %0d egress words, %0d commits, %0d unknown samples",
             FRAME_WORDS, egress_words, commits, unknowns);
    if (!header_seen || commits != 1) begin
      failures++;
      $display("four_state: the frame did not reach the link whole");
    end

    // Each reset alone at its minimum length
    for (int domain = 0; domain < 3; domain++) begin
      pulse_reset(domain);
      idle_main(AFTER_CYCLES);
      $display("four_state: %s reset alone, %0d unknown samples", domain_name(domain), unknowns);
    end

    if (unknowns == 0 && failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown output samples, %0d other failures", unknowns, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog at 20000 ns");
    $finish;
  end

endmodule
