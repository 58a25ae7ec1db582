// Directed block tests
`timescale 1ns/1ps

module vsa_directed_tb;
  import vsa_tb_pkg::*;

  // Register map
  localparam int TARGET_TOP          = 15;
  localparam int TOP_DROPPED_SOF     = 3;
  localparam int SLICE_CONTROL       = 0;
  localparam int SLICE_NONCONFORMING = 3;
  localparam int SLICE_DESC_DEPTH    = 9;
  localparam int SLICE_FREE_WORDS    = 10;

  // Clocks and resets
  real  main_period = 0.943;
  real  sink_period = 4.0;
  real  ring_period = 20.0;
  logic clk_main    = 1'b0;
  logic clk_sink    = 1'b0;
  logic clk_ring    = 1'b0;
  logic rst_main_n  = 1'b1;
  logic rst_sink_n  = 1'b1;
  logic rst_ring_n  = 1'b1;

  // Ports
  logic         in_valid      = 1'b0;
  logic         in_ready;
  logic [127:0] in_data       = '0;
  logic         in_sof        = 1'b0;
  logic         in_eof        = 1'b0;
  logic         eg_valid;
  logic [63:0]  eg_data;
  logic [1:0]   eg_kind;
  logic         eg_credit     = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Run state
  string         test_name   = "result_sweep";
  vsa_scoreboard scoreboard  = new();
  int unsigned   errors      = 0;
  int unsigned   next_serial = 1;
  logic [7:0]    enforce     = 8'hFF;
  real           watchdog_ns = 200000.0;

  // Sink state
  int              sink_rate      = 100;
  int unsigned     credits_owed   = 0;
  int              credit_balance = 32;
  longint unsigned sink_cycle     = 0;
  longint unsigned last_word_cycle = 0;

  // Ring state
  bit              ring_half  = 1'b0;
  logic [15:0]     ring_first = '0;
  logic [31:0]     ring_packets[$];

  // Clock generators
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", main_period))
      main_period = 0.943;
    high = $rtoi(main_period * 500.0) / 1000.0;
    forever begin
      #(main_period - high);
      clk_main = 1'b1;
      #(high);
      clk_main = 1'b0;
    end
  end

  initial begin
    #0.317;
    forever begin
      clk_sink = 1'b1;
      #(sink_period / 2.0);
      clk_sink = 1'b0;
      #(sink_period / 2.0);
    end
  end

  initial begin
    #1.131;
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned total_errors();
    return errors + scoreboard.errors;
  endfunction

  //--------------------------------------------------------------------------
  // Sink and ring monitors

  // Take every egress word and return its credit while the sink runs
  always @(posedge clk_sink) begin
    sink_cycle++;
    if (rst_sink_n !== 1'b1) begin
      eg_credit <= 1'b0;
      credits_owed = 0;
    end else begin
      if (eg_valid === 1'b1) begin
        if (credit_balance <= 0)
          fail($sformatf("egress word %h sent with no credit left", eg_data));
        credit_balance--;
        credits_owed++;
        last_word_cycle = sink_cycle;
        scoreboard.put(eg_kind, eg_data);
      end
      if (eg_credit === 1'b1)
        credit_balance++;
      if (credits_owed != 0 && $urandom_range(99) < sink_rate) begin
        eg_credit <= 1'b1;
        credits_owed--;
      end else begin
        eg_credit <= 1'b0;
      end
    end
  end

  // The first word after the link reset is the reset abort
  always @(negedge rst_sink_n)
    scoreboard.sink_reset_asserted();

  always @(posedge rst_sink_n) begin
    credit_balance = 32;
    scoreboard.sink_reset_released();
  end

  always @(negedge rst_main_n)
    scoreboard.main_reset_asserted();

  always @(posedge rst_main_n)
    scoreboard.main_reset_released();

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b1 && ring_out_valid === 1'b1) begin
      if (ring_half)
        ring_packets.push_back({ring_first, ring_out_data});
      else
        ring_first = ring_out_data;
      ring_half = !ring_half;
    end
  end

  //--------------------------------------------------------------------------
  // Ingress driver

  function automatic vsa_frame make_frame(int unsigned slices, int unsigned chunk_size, int unsigned lines,
                                          expectation_e expectation);
    vsa_frame frame;
    frame = new(next_serial, slices, chunk_size, lines);
    next_serial++;
    frame.expectation = expectation;
    return frame;
  endfunction

  // Drive on the falling edge, so that the design's flops see the word at the next rising edge
  task automatic send_frame(vsa_frame frame, int unsigned first = 0, int unsigned last = 0);
    if (last == 0)
      last = frame.word_count;
    if (first == 0) begin
      frame.enforce = enforce;
      scoreboard.add(frame);
    end
    for (int unsigned i = first; i < last; i++) begin
      @(negedge clk_main);
      in_valid = 1'b1;
      in_data  = frame.word(i);
      in_sof   = i == 0;
      in_eof   = frame.with_eof && i == frame.word_count - 1;
      do @(posedge clk_main); while (in_ready !== 1'b1);
    end
    @(negedge clk_main);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_eof   = 1'b0;
  endtask

  task automatic idle_main(int unsigned cycles);
    @(negedge clk_main);
    in_valid = 1'b0;
    repeat (cycles) @(posedge clk_main);
  endtask

  task automatic wait_outcome(vsa_frame frame, int unsigned limit_cycles = 25000);
    longint unsigned start;
    start = sink_cycle;
    while (frame.outcome inside {OUTCOME_NONE, OUTCOME_OPEN} && sink_cycle - start < limit_cycles)
      @(posedge clk_sink);
  endtask

  // Wait until the link has been quiet with no frame open
  task automatic wait_quiet(int unsigned quiet_cycles = 50);
    longint unsigned start;
    start = sink_cycle;
    forever begin
      @(posedge clk_sink);
      if (!scoreboard.open && sink_cycle - last_word_cycle >= quiet_cycles && sink_cycle - start >= quiet_cycles)
        break;
      if (sink_cycle - start > 25000) begin
        fail("egress link still busy after 25000 sink cycles");
        break;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Register ring master

  function automatic logic [15:0] ring_header(bit write, bit done, int unsigned target, int unsigned addr);
    return {4'd0, write, done, 1'b0, 1'b0, target[3:0], addr[3:0]};
  endfunction

  task automatic reg_access(bit write, int unsigned target, int unsigned addr, logic [15:0] wdata,
                            output logic [15:0] rdata);
    logic [31:0] answer;
    bit          answered;
    @(negedge clk_ring);
    ring_packets.delete();
    ring_in_valid = 1'b1;
    ring_in_data  = ring_header(write, 1'b0, target, addr);
    @(negedge clk_ring);
    ring_in_data  = wdata;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
    answered = 1'b0;
    for (int i = 0; i < 100 && !answered; i++) begin
      if (ring_packets.size() != 0) begin
        answer = ring_packets.pop_front();
        answered = 1'b1;
      end else begin
        @(negedge clk_ring);
      end
    end
    rdata = answer[15:0];
    if (!answered)
      fail($sformatf("no ring answer from target %0d register %0d", target, addr));
    else if (answer[31:16] !== ring_header(write, 1'b1, target, addr))
      fail($sformatf("ring answer header %h from target %0d register %0d", answer[31:16], target, addr));

    // Keep packets 16 ring cycles apart
    repeat (12) @(negedge clk_ring);
  endtask

  task automatic reg_read(int unsigned target, int unsigned addr, output logic [15:0] rdata);
    reg_access(1'b0, target, addr, 16'h0, rdata);
  endtask

  task automatic reg_write(int unsigned target, int unsigned addr, logic [15:0] wdata);
    logic [15:0] rdata;
    reg_access(1'b1, target, addr, wdata, rdata);
  endtask

  task automatic reg_expect(int unsigned target, int unsigned addr, logic [15:0] expected, string what);
    logic [15:0] rdata;
    reg_read(target, addr, rdata);
    if (rdata !== expected)
      fail($sformatf("%s (target %0d register %0d) reads %0d, expected %0d", what, target, addr, rdata, expected));
  endtask

  task automatic set_enforce(logic [7:0] value);
    for (int s = 0; s < 8; s++)
      if (value[s] != enforce[s])
        reg_write(s, SLICE_CONTROL, {15'd0, value[s]});
    enforce = value;
  endtask

  // Release every reset after 200 ns and wait for the ports
  task automatic power_on();
    #200.0;
    rst_main_n = 1'b1;
    rst_sink_n = 1'b1;
    rst_ring_n = 1'b1;
    for (int i = 0; i < 1000 && in_ready !== 1'b1; i++)
      @(posedge clk_main);
    if (in_ready !== 1'b1)
      fail("in_ready still low 1000 cycles after the reset");
    repeat (4) @(posedge clk_ring);
  endtask

  //--------------------------------------------------------------------------
  // Test: a chunk cut in the word where it starts, then slice 0 reserved to its last word

  // Slice 0 holds the unread bytes of a long committed chunk that starts 12 bytes into a word, then the
  // 25-byte chunk of a truncated frame, 7 bytes short of its two reserved words. The truncated frame's in_eof
  // falls 14 bytes into the next slice 0 chunk, so that chunk starts and is cut in one word, and none of its
  // bytes may stay in the buffer. A last chunk then takes every free word. Its bytes must end short of the
  // word that shares an address with the committed chunk's oldest unread byte.
  task automatic test_cut_then_full_buffer();
    vsa_frame    prefix;
    vsa_frame    holder;
    vsa_frame    truncated;
    vsa_frame    filler;
    logic [15:0] free_words;
    power_on();

    $display("[%s] move slice 0 to byte 12 of a word", test_name);
    prefix = make_frame(1, 28, 1, EXPECT_COMMIT);
    send_frame(prefix);
    wait_outcome(prefix);
    wait_quiet(20);

    $display("[%s] hold a 2048-byte chunk in slice 0 while the sink withholds credits", test_name);
    sink_rate = 0;
    holder = make_frame(1, 2048, 1, EXPECT_COMMIT);
    holder.label = "read while the buffer is full";
    send_frame(holder);
    idle_main(600);
    if (holder.outcome != OUTCOME_OPEN)
      fail($sformatf("%s is %s while the sink withholds credits", holder.describe(), outcome_name(holder.outcome)));

    $display("[%s] cut a slice 0 chunk in the word where it starts", test_name);
    truncated = make_frame(2, 25, 2, EXPECT_NO_COMMIT);
    truncated.word_count = 12;
    truncated.label = "in_eof 14 bytes into chunk 2";
    send_frame(truncated);
    idle_main(50);

    // Fill every word that is still free
    reg_read(0, SLICE_FREE_WORDS, free_words);
    $display("[%s] slice 0 has %0d free words after the cut", test_name, free_words);
    if (free_words < 127 || free_words > 254) begin
      fail($sformatf("slice 0 has %0d free words, expected 127 to 254", free_words));
      free_words = 127;
    end
    filler = make_frame(1, 16 * free_words, 1, EXPECT_COMMIT);
    filler.label = "takes the last free word";
    send_frame(filler);
    idle_main(50);
    reg_expect(0, SLICE_FREE_WORDS, 16'd0, "slice 0 free words with its buffer reserved");

    $display("[%s] let the sink take the held chunk", test_name);
    sink_rate = 100;
    wait_outcome(filler);
    wait_quiet(20);
    reg_expect(0, SLICE_FREE_WORDS, 16'd256, "slice 0 free words when idle");
    $display("[%s] %s %s, %s %s, %s %s", test_name, holder.describe(), outcome_name(holder.outcome),
             truncated.describe(), outcome_name(truncated.outcome), filler.describe(), outcome_name(filler.outcome));
  endtask

  //--------------------------------------------------------------------------
  // Test: a nonconforming chunk in every descriptor entry of slice 4

  // Frames of five slices and one slice row of three 16-byte lines, where the third line overflows a buffer of
  // 300 bits in every slice. Only slice 4 enforces the model, so its third chunk alone must abort the frame.
  // That chunk ends alone, four idle cycles after the others. The two results before it and the results of
  // later frames must leave its flag as it was set, and its own result must reach its entry. A one-line frame
  // moves the queue on where needed.
  task automatic test_result_sweep();
    vsa_frame    frame;
    logic [15:0] value;
    bit          covered[];
    int unsigned depth;
    int unsigned position;
    int unsigned entries;
    int unsigned misses;
    int unsigned bad_frames;
    power_on();
    set_enforce(8'b0001_0000);
    reg_read(4, SLICE_DESC_DEPTH, value);
    depth = value;
    $display("[%s] a nonconforming chunk in each of the %0d descriptor entries of slice 4", test_name, depth);
    covered = new[depth];
    position = 0;
    entries = 0;
    misses = 0;
    bad_frames = 0;
    while (entries < depth && position < 4 * depth) begin
      if (covered[(position + 2) % depth]) begin
        frame = make_frame(5, 16, 1, EXPECT_COMMIT);
        send_frame(frame);
        idle_main(1);
        wait_outcome(frame, 2000);
        position++;
        continue;
      end
      frame = make_frame(5, 16, 3, EXPECT_ABORT);
      frame.slice_height = 3;
      frame.set_rate(0, 16, 300);
      frame.label = "third line nonconforming";
      send_frame(frame, 0, frame.word_count - 1);
      idle_main(4);
      send_frame(frame, frame.word_count - 1);
      idle_main(1);
      wait_outcome(frame, 2000);
      covered[(position + 2) % depth] = 1'b1;
      entries++;
      bad_frames++;
      position += 3;

      // The abort follows the header of the last chunk, with none of its data
      if (frame.outcome != OUTCOME_ABORTED || frame.chunk_headers != 15 || frame.chunk_data != 0) begin
        if (misses < 4)
          fail($sformatf("%s in entry %0d is %s after %0d chunk headers and %0d data words of the last, expected an abort right after the header of chunk 14",
                         frame.describe(), (position - 1) % depth, outcome_name(frame.outcome), frame.chunk_headers,
                         frame.chunk_data));
        misses++;
      end
      if (entries % 16 == 0)
        $display("[%s] %0d entries swept", test_name, entries);
    end
    wait_quiet(20);
    $display("[%s] %0d of %0d descriptor entries held a nonconforming chunk, %0d frames did not end right after it",
             test_name, entries, depth, misses);
    if (entries < depth)
      fail($sformatf("only %0d of %0d descriptor entries held a nonconforming chunk", entries, depth));

    // Every slice counts its own, whatever enforce says
    for (int s = 0; s < 5; s++)
      reg_expect(s, SLICE_NONCONFORMING, counter_after(0, bad_frames), $sformatf("slice %0d nonconforming chunks", s));
    set_enforce(8'hFF);
  endtask

  //--------------------------------------------------------------------------
  // Run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("[%s] start, clk_main period %0.3f ns, watchdog %0.0f ns", test_name, main_period, watchdog_ns);
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, watchdog_ns);
        $finish;
      end
      begin
        wait (total_errors() != 0);
        #20000;
        $display("BENCH FAIL %s: stopped 20 us after the first error, %0d errors", test_name, total_errors());
        $finish;
      end
    join_none

    // Assert every reset before the first clock edge
    #0.001;
    rst_main_n = 1'b0;
    rst_sink_n = 1'b0;
    rst_ring_n = 1'b0;

    case (test_name)
      "cut_then_full_buffer": test_cut_then_full_buffer();
      "result_sweep":         test_result_sweep();
      default:                fail($sformatf("unknown test %s", test_name));
    endcase

    // Final verdict
    idle_main(1);
    wait_quiet(100);
    void'(scoreboard.final_check());
    $display("[%s] %0d frames: %0d committed, %0d aborted, %0d sent nothing", test_name, scoreboard.frames.size(),
             scoreboard.count(OUTCOME_COMMITTED), scoreboard.count(OUTCOME_ABORTED), scoreboard.count(OUTCOME_NONE));
    $display("[%s] finished at %0.3f ns", test_name, $realtime);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    $finish;
  end

endmodule
