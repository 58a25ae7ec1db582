// Lautoka-VSA speed grade testbench
`timescale 1ns/1ps

module vsa_speed_grade_tb;
  import vsa_tb_pkg::*;

  // Register map
  localparam int TARGET_EGRESS       = 8;
  localparam int TARGET_TOP          = 15;
  localparam int TOP_ID              = 0;
  localparam int TOP_STARTED         = 2;
  localparam int TOP_DROPPED_SOF     = 3;
  localparam int TOP_DROPPED_ADMIT   = 4;
  localparam int TOP_LAST_SLICES     = 5;
  localparam int EGRESS_CREDIT_INIT  = 0;
  localparam int EGRESS_COMMITTED    = 1;
  localparam int EGRESS_ABORTED      = 2;
  localparam int EGRESS_FIFO_HIGH    = 3;
  localparam int SLICE_CONTROL       = 0;
  localparam int SLICE_ADMITTED      = 2;
  localparam int SLICE_DESC_HIGH     = 4;
  localparam int SLICE_DESC_DEPTH    = 9;
  localparam int SLICE_FREE_WORDS    = 10;
  localparam logic [15:0] BLOCK_ID   = 16'h5A07;

  // Reset lengths and the commitment margin in ns
  localparam real MAIN_RESET_MIN = 80.0;
  localparam real RING_RESET_MIN = 80.0;
  localparam real MARGIN         = 150.0;

  // Clocks and resets
  real  main_period    = 0.855;
  real  sink_period    = 4.0;
  real  ring_period    = 20.0;
  real  sink_reset_min = 0.0;
  bit   periods_set    = 1'b0;
  logic clk_main       = 1'b0;
  logic clk_sink       = 1'b0;
  logic clk_ring       = 1'b0;
  logic rst_main_n     = 1'b1;
  logic rst_sink_n     = 1'b1;
  logic rst_ring_n     = 1'b1;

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
  string         phase       = "start";
  vsa_scoreboard scoreboard  = new();
  int unsigned   errors      = 0;
  int unsigned   next_serial = 1;
  int unsigned   desc_depth  = 0;
  real           watchdog_ns = 600000.0;

  // Reset state
  bit          main_armed              = 1'b0;
  bit          sink_armed              = 1'b0;
  bit          ring_armed              = 1'b0;
  int unsigned main_resets             = 0;
  int unsigned ring_resets             = 0;
  int unsigned main_edges              = 0;
  int unsigned ring_edges              = 0;
  bit          ready_late_reported     = 1'b0;
  int unsigned frames_since_main_reset = 0;
  int unsigned chunks_offered[8]       = '{default: 0};
  logic [15:0] admitted_seen[8]        = '{default: 16'h0};

  // Ingress state
  longint unsigned valid_cycles       = 0;
  longint unsigned accepted_cycles    = 0;
  longint unsigned main_cycle         = 0;
  longint unsigned last_accept_cycle  = 0;
  realtime         ingress_drive_time = -1.0;

  // Sink state
  int              sink_rate              = 100;
  longint unsigned credit_due[$];
  int              credit_balance         = 0;
  int unsigned     credit_init_register   = 32;
  int unsigned     sink_edges             = 0;
  longint unsigned sink_cycle             = 0;
  longint unsigned link_words             = 0;
  longint unsigned last_word_cycle        = 0;

  // Ring state
  bit              ring_lock       = 1'b0;
  bit              ring_half       = 1'b0;
  bit              ring_input_busy = 1'b0;
  logic [15:0]     ring_first      = '0;
  logic [31:0]     ring_packets[$];
  longint unsigned ring_packet_cycles[$];
  longint unsigned ring_cycle      = 0;
  longint unsigned ring_next_start = 0;
  longint unsigned ring_sent_cycle = 0;
  longint unsigned ring_cut_until  = 0;

  // Clock generators
  // The sign-off tool appends +period_ns with the release clock, so the
  // period of this speed grade comes from a plusarg of its own.
  initial begin
    real high;
    real offered;
    if (!$value$plusargs("main_period_ns=%f", main_period))
      main_period = 0.855;
    if ($value$plusargs("period_ns=%f", offered))
      $display("[speed_grade] +period_ns=%0.3f ignored, clk_main stays at %0.3f ns", offered, main_period);
    sink_reset_min = 4.0 * sink_period + 2.0 * main_period;
    periods_set = 1'b1;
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

  function automatic real acceptance_pct();
    return valid_cycles == 0 ? 0.0 : 100.0 * accepted_cycles / valid_cycles;
  endfunction

  //--------------------------------------------------------------------------
  // Port monitors

  // Ingress handshake, in_ready after reset and the acceptance count
  // A cycle counts for acceptance from the fourth edge after rst_main_n
  // rises, where in_ready must be high at the latest.
  always @(posedge clk_main) begin
    main_cycle++;
    if (rst_main_n === 1'b1)
      main_edges++;
    else
      main_edges = 0;
    if (main_armed) begin
      if (rst_main_n !== 1'b1 && in_ready === 1'b1)
        fail($sformatf("in_ready high at an edge with rst_main_n low (in_valid %b)", in_valid));
      if (rst_main_n === 1'b1 && main_edges <= 2 && in_ready === 1'b1)
        fail($sformatf("in_ready high at clk_main edge %0d after rst_main_n rose", main_edges));
      if (rst_main_n === 1'b1 && main_edges >= 4 && in_ready !== 1'b1 && !ready_late_reported) begin
        fail($sformatf("in_ready low at clk_main edge %0d after rst_main_n rose", main_edges));
        ready_late_reported = 1'b1;
      end
      if (rst_main_n === 1'b1 && main_edges >= 4 && in_valid === 1'b1) begin
        valid_cycles++;
        if (in_ready === 1'b1)
          accepted_cycles++;
      end
    end
    if (in_valid === 1'b1 && in_ready === 1'b1)
      last_accept_cycle = main_cycle;
  end

  // Egress sink with paced credit return
  always @(posedge clk_sink) begin
    sink_cycle++;
    if (rst_sink_n !== 1'b1) begin
      if (sink_armed && eg_valid === 1'b1)
        fail("egress word at an edge with rst_sink_n low");
      eg_credit <= 1'b0;
      credit_due.delete();
      sink_edges = 0;
    end else if (sink_armed) begin
      sink_edges++;
      if (eg_valid === 1'b1) begin
        if (sink_edges < 3)
          fail($sformatf("egress word at clk_sink edge %0d after rst_sink_n rose", sink_edges));
        if (credit_balance <= 0)
          fail($sformatf("egress word %h sent with no credit left", eg_data));
        credit_balance--;
        credit_due.push_back(sink_cycle);
        link_words++;
        last_word_cycle = sink_cycle;
        scoreboard.put(eg_kind, eg_data);
      end
      if (eg_credit === 1'b1 && sink_edges >= 3)
        credit_balance++;
      if (credit_due.size() != 0 && $urandom_range(99) < sink_rate) begin
        eg_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        eg_credit <= 1'b0;
      end
    end
  end

  // Ring packets out
  always @(posedge clk_ring) begin
    ring_cycle++;
    if (rst_ring_n === 1'b1)
      ring_edges++;
    else
      ring_edges = 0;
    if (ring_in_valid === 1'b1 && !ring_input_busy) begin
      ring_sent_cycle = ring_cycle;
      ring_next_start = ring_cycle + 16;
    end
    ring_input_busy = ring_in_valid === 1'b1;
    if (ring_armed) begin
      if (ring_out_valid === 1'b1) begin
        if (rst_ring_n !== 1'b1)
          fail("ring output word at an edge with rst_ring_n low");
        if (ring_half) begin
          ring_packets.push_back({ring_first, ring_out_data});
          ring_packet_cycles.push_back(ring_cycle - 1);
          ring_half = 1'b0;
        end else begin
          ring_first = ring_out_data;
          ring_half = 1'b1;
        end
      end else if (ring_half) begin
        if (ring_cycle > ring_cut_until)
          fail($sformatf("ring packet of one word %h", ring_first));
        ring_half = 1'b0;
      end
    end
  end

  // Reset edges
  always @(negedge rst_main_n) begin
    main_armed = 1'b1;
    main_resets++;
    ready_late_reported = 1'b0;
    frames_since_main_reset = 0;
    foreach (chunks_offered[s])
      chunks_offered[s] = 0;
    foreach (admitted_seen[s])
      admitted_seen[s] = 16'h0;
    credit_init_register = 32;
    scoreboard.forgive_in_flight();
    scoreboard.main_reset_asserted();
  end

  always @(posedge rst_main_n)
    if (main_armed)
      scoreboard.main_reset_released();

  always @(negedge rst_sink_n) begin
    sink_armed = 1'b1;
    eg_credit = 1'b0;
    scoreboard.forgive_in_flight();
    scoreboard.sink_reset_asserted();
  end

  always @(posedge rst_sink_n)
    if (sink_armed) begin
      credit_balance = credit_init_register;
      scoreboard.sink_reset_released();
    end

  always @(negedge rst_ring_n) begin
    ring_armed = 1'b1;
    ring_resets++;
    ring_cut_until = ring_cycle + 2;
  end

  //--------------------------------------------------------------------------
  // Ingress driver

  function automatic vsa_frame make_frame(int unsigned slices, int unsigned chunk_size, int unsigned lines,
                                          expectation_e expectation = EXPECT_ANY);
    vsa_frame frame;
    frame = new(next_serial, slices, chunk_size, lines);
    next_serial++;
    frame.expectation = expectation;
    return frame;
  endfunction

  // Drive on the falling edge, because Verilator would run a drive made at a
  // rising edge ahead of the design's flops
  task automatic ingress_drive_point();
    if ($realtime != ingress_drive_time)
      @(negedge clk_main);
    ingress_drive_time = $realtime;
  endtask

  // Randomize the other inputs while in_valid is low
  task automatic ingress_idle();
    in_valid = 1'b0;
    in_sof   = 1'($urandom);
    in_eof   = 1'($urandom);
    in_data  = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle_main(int unsigned cycles);
    ingress_drive_point();
    ingress_idle();
    repeat (cycles) @(posedge clk_main);
  endtask

  // Send a frame word by word, each word held until it is taken
  task automatic send_frame(vsa_frame frame, bit stop_at_reset = 1'b1);
    int unsigned epoch;
    bit          stopped;
    epoch = main_resets;
    stopped = 1'b0;
    frame.enforce = 8'hFF;
    scoreboard.add(frame);
    frames_since_main_reset++;
    for (int s = 0; s < frame.slices && s < 8; s++)
      chunks_offered[s] += frame.pic_height;
    for (int unsigned i = 0; i < frame.word_count && !stopped; i++) begin
      ingress_drive_point();
      in_valid = 1'b1;
      in_data  = frame.word(i);
      in_sof   = i == 0;
      in_eof   = frame.with_eof && i == frame.word_count - 1;
      forever begin
        @(posedge clk_main);
        if (in_ready === 1'b1 && rst_main_n === 1'b1)
          break;
        if (stop_at_reset && main_resets != epoch) begin
          stopped = 1'b1;
          break;
        end
      end
      if (i == 0)
        frame.sof_cycle = main_cycle;
    end
    ingress_drive_point();
    ingress_idle();
  endtask

  // Gap from in_eof to the next in_sof for a whole frame, from the
  // throughput statement at this clk_main period
  function automatic int unsigned whole_frame_gap(vsa_frame frame);
    return $rtoi((frame.egress_time_ns(main_period) + MARGIN) / main_period + 0.999) - 1;
  endfunction

  task automatic send_whole(vsa_frame frame);
    send_frame(frame);
    idle_main(whole_frame_gap(frame));
  endtask

  // Wait until the link has been quiet with no frame open
  task automatic wait_quiet(int unsigned quiet_cycles = 50, int unsigned limit_cycles = 25000);
    longint unsigned start;
    start = sink_cycle;
    forever begin
      @(posedge clk_sink);
      if (!scoreboard.open && sink_cycle - last_word_cycle >= quiet_cycles && sink_cycle - start >= quiet_cycles)
        break;
      if (sink_cycle - start > limit_cycles) begin
        fail($sformatf("egress link still busy after %0d sink cycles", limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_outcome(vsa_frame frame, int unsigned limit_cycles = 25000);
    longint unsigned start;
    start = sink_cycle;
    while (frame.outcome inside {OUTCOME_NONE, OUTCOME_OPEN} && sink_cycle - start < limit_cycles)
      @(posedge clk_sink);
  endtask

  //--------------------------------------------------------------------------
  // Register ring master

  function automatic logic [15:0] ring_header(int unsigned hop, bit write, bit done, bit error,
                                              int unsigned target, int unsigned addr);
    return {hop[3:0], write, done, error, 1'b0, target[3:0], addr[3:0]};
  endfunction

  task automatic ring_acquire();
    while (ring_lock)
      @(posedge clk_ring);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Start packets 16 ring cycles apart, and from the third edge after a ring reset
  task automatic ring_send(logic [15:0] first, logic [15:0] second, bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge clk_ring);
      while (ring_cycle < ring_next_start || ring_edges < 2)
        @(negedge clk_ring);
    end
    if (ring_packets.size() != 0) begin
      fail($sformatf("unexpected ring packet %h", ring_packets[0]));
      ring_packets.delete();
      ring_packet_cycles.delete();
    end
    ring_in_valid = 1'b1;
    ring_in_data  = first;
    @(negedge clk_ring);
    ring_in_data  = second;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
  endtask

  task automatic ring_access(logic [15:0] first, logic [15:0] second, output logic [31:0] answer,
                             output bit answered, output int unsigned latency, input int unsigned timeout = 100,
                             input bit at_once = 1'b0);
    int unsigned epoch;
    epoch = ring_resets;
    answered = 1'b0;
    answer = '0;
    latency = 0;
    ring_send(first, second, at_once);

    // Poll on falling edges, after the monitor has queued the packet
    for (int i = 0; i < timeout; i++) begin
      if (ring_packets.size() != 0) begin
        answer = ring_packets.pop_front();
        latency = ring_packet_cycles.pop_front() - ring_sent_cycle;
        answered = 1'b1;
        break;
      end
      if (ring_resets != epoch)
        break;
      @(negedge clk_ring);
    end
  endtask

  // Register access with a check of the returned packet
  task automatic reg_access(bit write, int unsigned target, int unsigned addr, logic [15:0] wdata,
                            output logic [15:0] rdata);
    logic [31:0] answer;
    logic [15:0] second;
    bit          answered;
    int unsigned latency;
    logic [15:0] expected;
    second = write ? wdata : 16'($urandom);
    ring_acquire();
    ring_access(ring_header(0, write, 0, 0, target, addr), second, answer, answered, latency);
    ring_release();
    rdata = answer[15:0];
    expected = ring_header(0, write, 1, 0, target, addr);
    if (!answered)
      fail($sformatf("no ring answer to a %s of target %0d register %0d", write ? "write" : "read", target, addr));
    else if (answer[31:16] !== expected)
      fail($sformatf("ring answer header %h to a %s of target %0d register %0d, expected %h", answer[31:16],
                     write ? "write" : "read", target, addr, expected));
    else if (write && answer[15:0] !== second)
      fail($sformatf("ring answer to a write of target %0d register %0d carries %h, not %h", target, addr,
                     answer[15:0], second));
    else if (latency > 12)
      fail($sformatf("ring answer to target %0d register %0d left %0d cycles after the packet", target, addr,
                     latency));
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
      fail($sformatf("%s (target %0d register %0d) reads %h, expected %h", what, target, addr, rdata, expected));
  endtask

  task automatic set_credit_init(int unsigned value);
    reg_write(TARGET_EGRESS, EGRESS_CREDIT_INIT, value[15:0]);
    credit_init_register = value;
  endtask

  //--------------------------------------------------------------------------
  // Register accesses during traffic

  bit          ring_traffic_on     = 1'b0;
  bit          ring_traffic_done   = 1'b1;
  bit          ring_traffic_writes = 1'b0;
  int unsigned ring_traffic_count  = 0;

  task automatic ring_traffic_start(bit writes);
    ring_traffic_writes = writes;
    ring_traffic_on = 1'b1;
    ring_traffic_done = 1'b0;
    fork
      ring_traffic_loop();
    join_none
  endtask

  task automatic ring_traffic_stop();
    ring_traffic_on = 1'b0;
    while (!ring_traffic_done)
      @(posedge clk_ring);
  endtask

  // Cycle through reads and writes of top, egress and slice registers
  // The commit counter may be one marker ahead of the sink, because every
  // frame of these phases is longer than the 64-word egress FIFO.
  task automatic ring_traffic_loop();
    int unsigned step;
    int unsigned slice;
    int unsigned seen_before;
    logic [15:0] value;
    step = 0;
    while (ring_traffic_on) begin
      slice = $urandom_range(0, 7);
      case (step % 5)
        0: reg_expect(TARGET_TOP, TOP_ID, BLOCK_ID, "block ID during traffic");
        1: begin
          reg_read(slice, SLICE_ADMITTED, value);
          if (value < admitted_seen[slice] || value > chunks_offered[slice])
            fail($sformatf("slice %0d admitted count %0d after %0d, with %0d chunks offered", slice, value,
                           admitted_seen[slice], chunks_offered[slice]));
          admitted_seen[slice] = value;
        end
        2: begin
          if (ring_traffic_writes) begin
            reg_write(slice, SLICE_CONTROL, 16'h0);
            reg_expect(slice, SLICE_CONTROL, 16'h0, "slice control written during traffic");
            reg_write(slice, SLICE_CONTROL, 16'hFFFF);
            reg_expect(slice, SLICE_CONTROL, 16'h1, "slice control after writing all ones");
          end else begin
            reg_expect(slice, SLICE_CONTROL, 16'h1, "slice control during traffic");
          end
        end
        3: begin
          seen_before = scoreboard.committed;
          reg_read(TARGET_EGRESS, EGRESS_COMMITTED, value);
          if (value < seen_before || value > scoreboard.committed + 1)
            fail($sformatf("frames committed reads %0d with %0d to %0d seen at the sink", value, seen_before,
                           scoreboard.committed));
        end
        default: begin
          reg_read(TARGET_EGRESS, EGRESS_FIFO_HIGH, value);
          if (value > 64)
            fail($sformatf("egress FIFO high mark %0d over 64 during traffic", value));
          reg_read(TARGET_TOP, TOP_LAST_SLICES, value);
          if (value < 1 || value > 8)
            fail($sformatf("last slices per line reads %0d during traffic", value));
        end
      endcase
      step++;
      ring_traffic_count++;
    end
    ring_traffic_done = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Paced traffic for the reset phases

  bit traffic_on   = 1'b0;
  bit traffic_done = 1'b1;

  task automatic traffic_start();
    traffic_on = 1'b1;
    traffic_done = 1'b0;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (!traffic_done)
      @(posedge clk_main);
  endtask

  // Offer whole frames at their gap, and the next frame at once after a main reset
  task automatic traffic_loop();
    int unsigned shapes[4][3] = '{'{4, 96, 4}, '{8, 32, 2}, '{2, 200, 4}, '{1, 300, 3}};
    int unsigned pick;
    int unsigned epoch;
    vsa_frame    frame;
    pick = 0;
    while (traffic_on) begin
      frame = make_frame(shapes[pick % 4][0], shapes[pick % 4][1], shapes[pick % 4][2], EXPECT_COMMIT);
      pick++;
      epoch = main_resets;
      send_frame(frame);
      if (main_resets == epoch)
        idle_main(whole_frame_gap(frame));
    end
    traffic_done = 1'b1;
  endtask

  task automatic wait_ingress_busy();
    while (in_valid !== 1'b1)
      @(posedge clk_main);
    repeat ($urandom_range(1, 6)) @(posedge clk_main);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  // Wait a random part of one period, never on its edge
  task automatic random_phase(real period);
    int unsigned picoseconds;
    picoseconds = $rtoi(period * 1000.0);
    #(real'($urandom_range(1, picoseconds - 1)) / 1000.0);
  endtask

  task automatic pulse_main_reset(real length);
    @(posedge clk_main);
    random_phase(main_period);
    rst_main_n = 1'b0;
    #(length);
    rst_main_n = 1'b1;
  endtask

  task automatic pulse_sink_reset(real length);
    @(posedge clk_sink);
    random_phase(sink_period);
    rst_sink_n = 1'b0;
    #(length);
    rst_sink_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length);
    @(posedge clk_ring);
    random_phase(ring_period);
    rst_ring_n = 1'b0;
    #(length);
    rst_ring_n = 1'b1;
  endtask

  // Hold the resets of one domain, or of all three, for their minimum lengths
  task automatic min_reset(int domain);
    case (domain)
      0: begin
        rst_main_n = 1'b0;
        #(MAIN_RESET_MIN);
        rst_main_n = 1'b1;
      end
      1: begin
        rst_sink_n = 1'b0;
        #(sink_reset_min);
        rst_sink_n = 1'b1;
      end
      2: begin
        rst_ring_n = 1'b0;
        #(RING_RESET_MIN);
        rst_ring_n = 1'b1;
      end
      default: begin
        rst_main_n = 1'b0;
        rst_sink_n = 1'b0;
        rst_ring_n = 1'b0;
        #(sink_reset_min);
        rst_sink_n = 1'b1;
        #(MAIN_RESET_MIN - sink_reset_min);
        rst_main_n = 1'b1;
        rst_ring_n = 1'b1;
      end
    endcase
  endtask

  function automatic string domain_name(int domain);
    case (domain)
      0:       return "main";
      1:       return "sink";
      2:       return "ring";
      default: return "all";
    endcase
  endfunction

  task automatic wait_ingress_ready(int unsigned limit = 1000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_main);
      if (in_ready === 1'b1 && rst_main_n === 1'b1)
        return;
    end
    fail($sformatf("in_ready still low %0d cycles after rst_main_n was released", limit));
  endtask

  // Check that every domain works again after a reset
  task automatic recover(int domain, string when);
    vsa_frame    frame;
    logic [15:0] value;
    wait_ingress_ready();
    while (sink_edges < 3 || ring_edges < 3)
      @(posedge clk_sink);
    frame = make_frame(1, 16, 1, EXPECT_COMMIT);
    frame.label = $sformatf("after the %s reset at %s", domain_name(domain), when);
    fork
      begin
        reg_read(7, SLICE_DESC_DEPTH, value);
        if (value != desc_depth)
          fail($sformatf("slice 7 descriptor depth reads %0d after the %s reset at %s", value, domain_name(domain),
                         when));
      end
      begin
        send_frame(frame);
        wait_outcome(frame);
      end
    join
    wait_quiet(10);
  endtask

  //--------------------------------------------------------------------------
  // Register checks

  task automatic read_desc_depth();
    logic [15:0] value;
    for (int s = 0; s < 8; s++) begin
      reg_read(s, SLICE_DESC_DEPTH, value);
      if (value < 16 || value > 64)
        fail($sformatf("slice %0d descriptor depth %0d outside 16 to 64", s, value));
      if (s == 0)
        desc_depth = value;
      else if (value != desc_depth)
        fail($sformatf("slice %0d descriptor depth %0d differs from slice 0 (%0d)", s, value, desc_depth));
    end
    $display("[%s] descriptor depth %0d", phase, desc_depth);
  endtask

  task automatic check_idle_credits();
    for (int s = 0; s < 8; s++)
      reg_expect(s, SLICE_FREE_WORDS, 16'd256, $sformatf("slice %0d free words when idle", s));
  endtask

  // Hold the admitted counts between the committed and the offered chunks
  task automatic check_admitted();
    int unsigned committed_chunks[8];
    logic [15:0] value;
    foreach (committed_chunks[s])
      committed_chunks[s] = 0;
    foreach (scoreboard.frames[serial])
      if (scoreboard.frames[serial].outcome == OUTCOME_COMMITTED)
        for (int s = 0; s < scoreboard.frames[serial].slices && s < 8; s++)
          committed_chunks[s] += scoreboard.frames[serial].pic_height;
    for (int s = 0; s < 8; s++) begin
      reg_read(s, SLICE_ADMITTED, value);
      $display("[%s] slice %0d admitted %0d chunks, %0d committed, %0d offered", phase, s, value,
               committed_chunks[s], chunks_offered[s]);
      if (value < committed_chunks[s] || value > chunks_offered[s])
        fail($sformatf("slice %0d admitted %0d chunks, outside %0d committed to %0d offered", s, value,
                       committed_chunks[s], chunks_offered[s]));
    end
  endtask

  // Compare the frame counters with the frames sent and the sink's view
  task automatic check_frame_counters(int unsigned sent);
    logic [15:0] started;
    logic [15:0] dropped;
    reg_read(TARGET_TOP, TOP_STARTED, started);
    reg_read(TARGET_TOP, TOP_DROPPED_SOF, dropped);
    $display("[%s] %0d frames sent, %0d got an entry, %0d were dropped at in_sof", phase, sent, started, dropped);
    if (started + dropped != sent)
      fail($sformatf("%0d frames started and %0d dropped at in_sof, %0d sent", started, dropped, sent));
    reg_expect(TARGET_EGRESS, EGRESS_COMMITTED, counter_after(0, scoreboard.committed), "frames committed");
    reg_expect(TARGET_EGRESS, EGRESS_ABORTED, counter_after(0, scoreboard.merge_aborts), "frames aborted");
  endtask

  //--------------------------------------------------------------------------
  // Phase: power-on at the minimum reset lengths

  task automatic power_on();
    phase = "power_on";
    $display("[power_on] resets released after %0.1f ns (main), %0.2f ns (sink), %0.1f ns (ring)",
             MAIN_RESET_MIN, sink_reset_min, RING_RESET_MIN);
    fork
      begin
        #(MAIN_RESET_MIN);
        rst_main_n = 1'b1;
      end
      begin
        #(sink_reset_min);
        rst_sink_n = 1'b1;
      end
      begin
        #(RING_RESET_MIN);
        rst_ring_n = 1'b1;
      end
    join
    wait_ingress_ready();
    while (ring_edges < 3 || sink_edges < 3)
      @(posedge clk_ring);
    reg_expect(TARGET_TOP, TOP_ID, BLOCK_ID, "block ID");
    reg_expect(TARGET_EGRESS, EGRESS_CREDIT_INIT, 16'd32, "credit init");
    read_desc_depth();
    check_idle_credits();
  endtask

  //--------------------------------------------------------------------------
  // Phase: sustained full-rate workload with sink backpressure

  int unsigned workload_sent = 0;

  task automatic run_workload();
    int unsigned shapes[8][3] = '{'{8, 2, 1}, '{4, 3, 3}, '{2, 6, 2}, '{1, 8, 4},
                                  '{6, 2, 2}, '{3, 4, 4}, '{5, 2, 1}, '{7, 1, 1}};
    longint unsigned link_start;
    longint unsigned cycles_start;
    longint unsigned run_end;
    logic [15:0] value;
    real link_use;
    vsa_frame frame;

    phase = "workload";
    sink_rate = 60;
    $display("[workload] 480-byte chunks at one word per cycle for 40 us, credits returned in 60%% of sink cycles,");
    $display("[workload] register accesses on the ring throughout");
    ring_traffic_start(1'b1);
    link_start = link_words;
    cycles_start = sink_cycle;
    run_end = main_cycle + $rtoi(40000.0 / main_period);
    while (main_cycle < run_end) begin
      frame = make_frame(shapes[workload_sent % 8][0], 480, shapes[workload_sent % 8][1]);
      frame.slice_height = shapes[workload_sent % 8][2];
      frame.build_pps();
      send_frame(frame);
      workload_sent++;
      if (workload_sent % 20 == 0)
        $display("[workload] %0.1f us: %0d frames sent, %0d committed, %0d aborted, %0d ring accesses",
                 $realtime / 1000.0, workload_sent, scoreboard.committed, scoreboard.aborted, ring_traffic_count);
    end
    link_use = 100.0 * (link_words - link_start) / (sink_cycle - cycles_start);
    idle_main(1);
    ring_traffic_stop();
    $display("[workload] egress link use %0.1f%% of sink cycles, acceptance so far %0.2f%%", link_use,
             acceptance_pct());

    // Drain, then one frame of every slice while the sink holds its credits
    sink_rate = 100;
    wait_quiet();
    sink_rate = 0;
    frame = make_frame(8, 480, 2, EXPECT_COMMIT);
    frame.label = "sent while the sink holds its credits";
    send_frame(frame);
    workload_sent++;
    idle_main(1000);
    if (credit_balance != 0)
      fail($sformatf("the link holds %0d unused credits while words wait", credit_balance));
    sink_rate = 100;
    wait_outcome(frame);
    wait_quiet();
    $display("[workload] %0d frames: %0d committed, %0d aborted, %0d sent nothing", workload_sent,
             scoreboard.count(OUTCOME_COMMITTED), scoreboard.count(OUTCOME_ABORTED), scoreboard.count(OUTCOME_NONE));
    if (scoreboard.committed < 6)
      fail($sformatf("only %0d frames committed in the workload", scoreboard.committed));

    // Counters, occupancy and idle credits
    check_frame_counters(workload_sent);
    for (int s = 0; s < 8; s++) begin
      reg_read(s, SLICE_DESC_HIGH, value);
      if (value == 0 || value > frame.descriptors_held(desc_depth))
        fail($sformatf("slice %0d held %0d descriptors at most, expected 1 to %0d with 480-byte chunks", s, value,
                       frame.descriptors_held(desc_depth)));
    end
    reg_read(TARGET_EGRESS, EGRESS_FIFO_HIGH, value);
    $display("[workload] highest egress FIFO occupancy %0d words", value);
    if (value == 0 || value > 64)
      fail($sformatf("egress FIFO high mark %0d outside 1 to 64", value));
    check_admitted();
    check_idle_credits();
  endtask

  //--------------------------------------------------------------------------
  // Phase: whole frames at the throughput statement, and frames that must abort

  task automatic run_paced();
    int unsigned shapes[8][2] = '{'{8, 2}, '{4, 3}, '{2, 6}, '{1, 8}, '{6, 2}, '{3, 4}, '{5, 2}, '{7, 1}};
    int unsigned aborts_before;
    int unsigned sent;
    vsa_frame frame;
    vsa_frame good[$];

    phase = "paced";
    sink_rate = 100;
    sent = workload_sent;
    $display("[paced] whole 480-byte frames at the gap of the throughput statement for %0.3f ns, ring reads",
             main_period);
    ring_traffic_start(1'b0);
    for (int k = 0; k < 8; k++) begin
      frame = make_frame(shapes[k][0], 480, shapes[k][1], EXPECT_COMMIT);
      good.push_back(frame);
      send_whole(frame);
      sent++;
    end
    foreach (good[k])
      wait_outcome(good[k]);
    wait_quiet();
    ring_traffic_stop();
    $display("[paced] %0d frames committed in all, %0d ring accesses", scoreboard.committed, ring_traffic_count);

    // A frame ended early by in_eof, after its header has gone out
    aborts_before = scoreboard.merge_aborts;
    frame = make_frame(2, 480, 8, EXPECT_ABORT);
    frame.word_count = frame.expected_words() * 3 / 4;
    frame.label = "ended early by in_eof";
    $display("[paced] %s", frame.describe());
    send_whole(frame);
    wait_outcome(frame);
    sent++;
    send_whole(make_frame(2, 480, 8, EXPECT_COMMIT));
    sent++;

    // A frame whose last line breaks the decoder model in every slice
    frame = make_frame(3, 480, 4, EXPECT_ABORT);
    frame.set_rate(128, 400, 5120);
    frame.label = "last line nonconforming";
    $display("[paced] %s", frame.describe());
    send_whole(frame);
    wait_outcome(frame);
    sent++;
    send_whole(make_frame(3, 480, 4, EXPECT_COMMIT));
    sent++;
    wait_quiet();
    if (scoreboard.merge_aborts != aborts_before + 2)
      fail($sformatf("%0d abort markers for the two bad frames, expected 2", scoreboard.merge_aborts - aborts_before));
    check_frame_counters(sent);
    check_admitted();
    check_idle_credits();
  endtask

  //--------------------------------------------------------------------------
  // Phase: each reset alone and together, at the minimum lengths, in traffic

  task automatic run_resets();
    vsa_frame frame;
    logic [31:0] answer;
    bit answered;
    int unsigned latency;
    int unsigned fifo_delay;
    int unsigned ring_latency;
    longint unsigned eof_cycle;

    // Sink reset while words leave on the link
    phase = "resets";
    sink_rate = 100;
    for (int trial = 0; trial < 3; trial++) begin
      traffic_start();
      repeat ($urandom_range(300, 900)) @(posedge clk_sink);
      while (eg_valid !== 1'b1)
        @(posedge clk_sink);
      $display("[resets] sink reset of %0.2f ns at %0.3f ns, link busy", sink_reset_min, $realtime);
      pulse_sink_reset(sink_reset_min);
      repeat (40) @(posedge clk_main);
      scoreboard.forgive_in_flight();
      traffic_stop();
      frame = make_frame(2, 200, 4, EXPECT_COMMIT);
      send_whole(frame);
      wait_outcome(frame);
      wait_quiet();
    end

    // Main reset in the middle of a frame, with registers that it must clear
    for (int trial = 0; trial < 2; trial++) begin
      traffic_start();
      repeat ($urandom_range(800, 2500)) @(posedge clk_main);
      set_credit_init(20);
      reg_write(TARGET_TOP, TOP_DROPPED_ADMIT, 16'h0123);
      wait_ingress_busy();
      $display("[resets] main reset of %0.1f ns at %0.3f ns, mid-frame", MAIN_RESET_MIN, $realtime);
      pulse_main_reset(MAIN_RESET_MIN);
      repeat (3000) @(posedge clk_main);
      traffic_stop();
      frame = make_frame(4, 96, 4, EXPECT_COMMIT);
      send_whole(frame);
      wait_outcome(frame);
      wait_quiet();
      reg_expect(TARGET_EGRESS, EGRESS_CREDIT_INIT, 16'd32, "credit init after the main reset");
      reg_expect(TARGET_TOP, TOP_DROPPED_ADMIT, 16'd0, "frames dropped by admission after the main reset");
      reg_expect(TARGET_TOP, TOP_STARTED, counter_after(0, frames_since_main_reset),
                 "frames started since the main reset");
    end

    // Ring reset during a register read, then a packet at the third edge after it
    set_credit_init(28);
    traffic_start();
    for (int trial = 0; trial < 2; trial++) begin
      $display("[resets] ring reset of %0.1f ns during a register read", RING_RESET_MIN);
      ring_acquire();
      fork
        ring_access(ring_header(0, 0, 0, 0, trial, SLICE_CONTROL), 16'h0, answer, answered, latency);
        begin
          wait (ring_in_valid === 1'b1);
          repeat ($urandom_range(0, 5)) @(posedge clk_ring);
          pulse_ring_reset(RING_RESET_MIN);
        end
      join
      repeat (2) @(posedge clk_ring);
      @(negedge clk_ring);
      ring_access(ring_header(0, 0, 0, 0, TARGET_TOP, TOP_ID), 16'h5555, answer, answered, latency, 30, 1'b1);
      if (!answered || answer !== {ring_header(0, 0, 1, 0, TARGET_TOP, TOP_ID), BLOCK_ID})
        fail($sformatf("packet starting at ring edge 3 after the reset answered %0d with %h", answered, answer));
      ring_release();
      reg_expect(TARGET_EGRESS, EGRESS_CREDIT_INIT, 16'd28, "credit init after the ring reset");
    end
    traffic_stop();
    wait_quiet();
    set_credit_init(32);

    // Measure a frame's way into the egress FIFO and out to the sink
    frame = make_frame(1, 16, 1, EXPECT_COMMIT);
    send_frame(frame);
    eof_cycle = last_accept_cycle;
    while (eg_valid !== 1'b1)
      @(posedge clk_main);
    fifo_delay = main_cycle - eof_cycle;
    wait_outcome(frame);
    wait_quiet(10);
    $display("[resets] first egress word %0d clk_main cycles after the last ingress word", fifo_delay);

    // Main, sink and all resets stepped across the FIFO pointer crossing
    for (int domain = 0; domain < 4; domain++) begin
      int unsigned step;
      if (domain == 2)
        continue;
      step = domain == 0 ? 1 : 3;
      $display("[resets] %s at every %0d clk_main cycles of a FIFO crossing",
               domain == 3 ? "all three resets" : {domain_name(domain), " reset"}, step);
      for (int offset = fifo_delay > 16 ? fifo_delay - 16 : 0; offset <= fifo_delay + 6; offset += step) begin
        send_frame(make_frame(1, 16, 1));
        repeat (offset) @(posedge clk_main);
        random_phase(main_period);
        min_reset(domain);
        recover(domain, $sformatf("FIFO cycle %0d", offset));
      end
    end

    // Main reset stepped across the register access handshake
    ring_acquire();
    ring_access(ring_header(0, 0, 0, 0, 7, SLICE_DESC_DEPTH), 16'h0, answer, answered, ring_latency);
    ring_release();
    $display("[resets] a read of slice 7 answers %0d ring cycles after the packet", ring_latency);
    $display("[resets] main reset at every ring cycle of a register access handshake");
    for (int ring_offset = 0; ring_offset <= ring_latency + 1; ring_offset++) begin
      ring_acquire();
      fork
        begin
          ring_access(ring_header(0, 0, 0, 0, 7, SLICE_DESC_DEPTH), 16'hA5A5, answer, answered, latency);
          if (!answered || (answer[31:16] & 16'hFDFF) !== ring_header(0, 0, 1, 0, 7, SLICE_DESC_DEPTH)
              || answer[15:0] !== (answer[25] ? 16'hA5A5 : desc_depth[15:0]))
            fail($sformatf("read cut by the main reset at ring cycle %0d answered %0d with %h", ring_offset,
                           answered, answer));
        end
        begin
          wait (ring_in_valid === 1'b1);
          repeat (2 + ring_offset) @(posedge clk_ring);
          random_phase(ring_period);
          min_reset(0);
        end
      join
      ring_release();
      recover(0, $sformatf("ring cycle %0d", ring_offset));
    end
  endtask

  //--------------------------------------------------------------------------
  // Run control

  initial begin
    int unsigned seed;
    wait (periods_set);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("[speed_grade] random seed %0d", seed);
    end
    $display("[speed_grade] start, clk_main %0.3f ns, clk_sink %0.1f ns, clk_ring %0.1f ns, watchdog %0.0f ns",
             main_period, sink_period, ring_period, watchdog_ns);
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL speed_grade: watchdog at %0.0f ns in phase %s", watchdog_ns, phase);
        $finish;
      end
      begin
        wait (total_errors() != 0);
        #20000;
        $display("FIGURE ingress_accept_pct %0.2f", acceptance_pct());
        $display("BENCH FAIL speed_grade: stopped 20 us after the first error, %0d errors", total_errors());
        $finish;
      end
    join_none

    // Assert every reset before the first clock edge
    #0.001;
    rst_main_n = 1'b0;
    rst_sink_n = 1'b0;
    rst_ring_n = 1'b0;

    power_on();
    run_workload();
    run_paced();
    run_resets();

    // Final verdict
    phase = "end";
    idle_main(1);
    wait_quiet(100);
    void'(scoreboard.final_check());
    $display("FIGURE ingress_accept_pct %0.2f", acceptance_pct());
    if (valid_cycles == 0 || accepted_cycles != valid_cycles)
      fail($sformatf("in_ready was low in %0d of %0d cycles with in_valid after reset", valid_cycles - accepted_cycles,
                     valid_cycles));
    $display("[speed_grade] %0d frames: %0d committed, %0d aborted, %0d sent nothing; %0d merge aborts, %0d reset aborts",
             scoreboard.frames.size(), scoreboard.count(OUTCOME_COMMITTED), scoreboard.count(OUTCOME_ABORTED),
             scoreboard.count(OUTCOME_NONE), scoreboard.merge_aborts, scoreboard.reset_aborts);
    $display("[speed_grade] finished at %0.3f ns, %0d clk_main cycles, %0d egress words", $realtime, main_cycle,
             scoreboard.words);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL speed_grade: %0d errors", total_errors());
    $finish;
  end

endmodule
