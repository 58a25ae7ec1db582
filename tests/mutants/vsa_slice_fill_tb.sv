// Partition decoder model fill range testbench
`timescale 1ns/1ps

module vsa_slice_fill_tb;
  import vsa_pkg::*;

  // Slice register map
  localparam int REG_NONCONFORMING = 3;
  localparam int REG_DESC_DEPTH    = 9;
  localparam int REG_FREE_WORDS    = 10;

  localparam logic [2:0] SLICE = 3'd3;

  // Rising phase: 2048-byte chunks with no drain carry the fill to 2^24 bits
  localparam int RISE_CHUNK  = 2048;
  localparam int RISE_COUNT  = 1024;

  // Falling phase: 16-byte chunks, each draining nearly 2^22 bits
  localparam int FALL_CHUNK  = 16;
  localparam int FALL_COUNT  = 6;
  localparam int FALL_DRAIN  = 22'h3F_FFFF;
  localparam int FALL_RC     = 600;

  real        main_period = 0.943;
  logic       clk_main    = 1'b0;
  logic       rst_main_n  = 1'b0;
  ing_beat_t  ing_i       = '0;
  rq_beat_t   rq_i        = '0;
  ing_beat_t  ing_o;
  rd_beat_t   rd_o;
  rq_beat_t   rq_o;
  ev_beat_t   ev_o;
  logic [3:0] scan_out;

  vsa_slice dut (
    .clk_main   (clk_main),
    .rst_main_n (rst_main_n),
    .slice_id   (SLICE),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .ing_i      (ing_i),
    .ing_o      (ing_o),
    .rd_i       ('0),
    .rd_o       (rd_o),
    .rq_i       (rq_i),
    .rq_o       (rq_o),
    .ev_i       ('0),
    .ev_o       (ev_o)
  );

  // Run state
  int unsigned errors     = 0;
  int          free_desc  = 0;
  int          free_words = 0;

  // Events seen at the ports
  longint unsigned main_cycle         = 0;
  int unsigned     nonconforming_seen = 0;
  bit              answer_seen        = 1'b0;
  logic [15:0]     answer             = '0;

  // Reference decoder buffer model, with the fill unbounded
  int unsigned     model_chunk_size;
  int unsigned     model_slice_height;
  int unsigned     model_rc_model_size;
  int unsigned     model_drain_bits;
  longint unsigned model_fill  = 0;
  int unsigned     model_lines = 0;
  int unsigned     model_bad   = 0;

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

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  //--------------------------------------------------------------------------
  // Chain drivers and monitors

  always @(posedge clk_main) begin
    main_cycle++;
    if (rst_main_n) begin
      if (ev_o.release_desc[SLICE])
        free_desc++;
      if (ev_o.release_word[SLICE])
        free_words++;
      if (ev_o.nonconforming[SLICE])
        nonconforming_seen++;
      if (ev_o.reg_valid) begin
        answer_seen = 1'b1;
        answer = ev_o.reg_rdata;
      end
      if (rd_o.valid)
        fail("read beat with no grant sent");
    end
  end

  // Drive one beat on each chain for one cycle, from the falling edge
  task automatic send(ing_beat_t beat, rq_beat_t request = '0);
    @(negedge clk_main);
    ing_i = beat;
    rq_i = request;
  endtask

  task automatic idle(int unsigned cycles);
    send('0);
    repeat (cycles) @(posedge clk_main);
  endtask

  //--------------------------------------------------------------------------
  // Beats

  function automatic ing_beat_t request_beat(bit write, int unsigned addr, logic [15:0] wdata = '0);
    ing_beat_t beat;
    beat = '0;
    beat.request.valid  = 1'b1;
    beat.request.write  = write;
    beat.request.target = {1'b0, SLICE};
    beat.request.addr   = addr[3:0];
    beat.request.wdata  = wdata;
    return beat;
  endfunction

  function automatic ing_beat_t param_beat(int unsigned tag, int unsigned chunk_size, int unsigned rc_model_size,
                                           int unsigned drain_bits);
    ing_beat_t beat;
    beat = '0;
    beat.param.valid         = 1'b1;
    beat.param.frame         = tag[1:0];
    beat.param.supported     = 1'b1;
    beat.param.slices        = 4'd8;
    beat.param.chunk_size    = 13'(chunk_size);
    beat.param.slice_height  = 16'hFFFF;
    beat.param.rc_model_size = 16'(rc_model_size);
    beat.param.drain_bits    = 22'(drain_bits);
    return beat;
  endfunction

  // One 16-byte word of a kept chunk, admitted at its end
  function automatic ing_beat_t chunk_beat(int unsigned tag, bit start, bit stop, bit row_first);
    ing_beat_t beat;
    beat = '0;
    beat.valid          = 1'b1;
    beat.data           = {$urandom, $urandom, $urandom, $urandom};
    beat.seg0.valid     = 1'b1;
    beat.seg0.slice     = SLICE;
    beat.seg0.count     = 5'd16;
    beat.seg0.start     = start;
    beat.seg0.stop      = stop;
    beat.seg0.keep      = 1'b1;
    beat.seg0.admit     = stop;
    beat.seg0.frame     = tag[1:0];
    beat.seg0.row_first = row_first;
    return beat;
  endfunction

  function automatic rq_beat_t purge_beat(int unsigned tag);
    rq_beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.purge = 1'b1;
    beat.frame = tag[1:0];
    return beat;
  endfunction

  //--------------------------------------------------------------------------
  // Register access

  task automatic reg_read(int unsigned addr, output logic [15:0] value);
    answer_seen = 1'b0;
    send(request_beat(1'b0, addr));
    idle(0);
    for (int i = 0; i < 20 && !answer_seen; i++)
      @(posedge clk_main);
    if (!answer_seen)
      fail($sformatf("no answer to a read of register %0d", addr));
    value = answer;
  endtask

  task automatic reg_expect(int unsigned addr, logic [15:0] expected, string what);
    logic [15:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s (register %0d) reads %0d, expected %0d", what, addr, value, expected));
  endtask

  //--------------------------------------------------------------------------
  // Model and traffic

  // Load a parameter set into the partition and the model, and purge its tag at once, so that every
  // descriptor of the tag is popped as soon as its result is known
  task automatic open_frame(int unsigned tag, int unsigned chunk_size, int unsigned rc_model_size,
                            int unsigned drain_bits);
    send(param_beat(tag, chunk_size, rc_model_size, drain_bits));
    send('0, purge_beat(tag));
    idle(2);
    model_chunk_size    = chunk_size;
    model_slice_height  = 16'hFFFF;
    model_rc_model_size = rc_model_size;
    model_drain_bits    = drain_bits;
  endtask

  // Apply one admitted chunk to the model and return whether it is nonconforming
  function automatic bit model_chunk(int unsigned length, bit row_first);
    longint unsigned next_fill;
    bit              bad;
    if (row_first) begin
      model_fill = 0;
      model_lines = 0;
    end
    model_lines++;
    next_fill = model_fill + 8 * length;
    bad = length != model_chunk_size || next_fill > model_rc_model_size || model_lines > model_slice_height;
    model_fill = next_fill > model_drain_bits ? next_fill - model_drain_bits : 0;
    if (bad)
      model_bad++;
    return bad;
  endfunction

  // Wait for the credits of one chunk, as the bookkeeping would, then send its words
  task automatic send_chunk(int unsigned tag, int unsigned length, bit row_first);
    int unsigned words;
    words = length / 16;
    while (free_desc < 1 || free_words < int'(words))
      @(posedge clk_main);
    free_desc--;
    free_words -= words;
    for (int unsigned j = 0; j < words; j++)
      send(chunk_beat(tag, j == 0, j == words - 1, row_first && j == 0));
    send('0);
    void'(model_chunk(length, row_first));
  endtask

  //--------------------------------------------------------------------------
  // Test

  initial begin
    logic [15:0] value;
    int unsigned seen_before;
    int unsigned bad_before;
    $display("[fill_range] start, slice %0d, clk_main period %0.3f ns", SLICE, main_period);
    fork
      begin
        #2000000.0;
        $display("BENCH FAIL fill_range: watchdog at 2 ms");
        $finish;
      end
      begin
        wait (errors != 0);
        #2000.0;
        $display("BENCH FAIL fill_range: stopped 2 us after the first error, %0d errors", errors);
        $finish;
      end
    join_none

    // Reset, then take the credits that the partition reports
    repeat (4) @(posedge clk_main);
    @(negedge clk_main);
    rst_main_n = 1'b1;
    repeat (4) @(posedge clk_main);
    reg_read(REG_DESC_DEPTH, value);
    free_desc = value;
    reg_read(REG_FREE_WORDS, value);
    free_words = value;
    $display("[fill_range] %0d descriptors and %0d words free", free_desc, free_words);

    // Carry the fill to 2^24 bits in one slice row
    $display("[fill_range] %0d chunks of %0d bytes with no drain", RISE_COUNT, RISE_CHUNK);
    open_frame(0, RISE_CHUNK, 16'hFFFF, 0);
    for (int k = 0; k < RISE_COUNT; k++) begin
      send_chunk(0, RISE_CHUNK, k == 0);
      if ((k + 1) % 256 == 0)
        $display("[fill_range] %0d chunks sent, model fill %0d bits", k + 1, model_fill);
    end
    idle(20);
    if (nonconforming_seen != model_bad)
      fail($sformatf("%0d nonconforming chunks while the fill rose, the model has %0d", nonconforming_seen, model_bad));

    // Drain it in the same row, one chunk at a time. The fill register stops at 2^24 - 1, one bit below the
    // model's 2^24 here, which moves no result below.
    $display("[fill_range] %0d chunks of %0d bytes, each draining %0d bits, buffer of %0d bits", FALL_COUNT,
             FALL_CHUNK, FALL_DRAIN, FALL_RC);
    open_frame(1, FALL_CHUNK, FALL_RC, FALL_DRAIN);
    for (int k = 0; k < FALL_COUNT; k++) begin
      seen_before = nonconforming_seen;
      bad_before = model_bad;
      send_chunk(1, FALL_CHUNK, 1'b0);
      idle(12);
      $display("[fill_range] draining chunk %0d: model fill %0d bits, %s, partition %s", k, model_fill,
               model_bad != bad_before ? "nonconforming" : "conforming",
               nonconforming_seen != seen_before ? "nonconforming" : "conforming");
      if (nonconforming_seen - seen_before != model_bad - bad_before)
        fail($sformatf("draining chunk %0d: partition flagged %0d, model %0d", k, nonconforming_seen - seen_before,
                       model_bad - bad_before));
    end

    // Counter and credits
    idle(300);
    reg_expect(REG_NONCONFORMING, counter_value(model_bad), "nonconforming chunks");
    reg_expect(REG_FREE_WORDS, 16'(BUF_WORDS), "free words when idle");

    $display("[fill_range] finished at %0.3f ns, %0d clk_main cycles, %0d nonconforming chunks", $realtime,
             main_cycle, model_bad);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL fill_range: %0d errors", errors);
    $finish;
  end

  function automatic logic [15:0] counter_value(int unsigned events);
    return events >= 16'hFFFF ? 16'hFFFF : 16'(events);
  endfunction

endmodule
