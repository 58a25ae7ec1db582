// CREDIT_INIT crossing testbench
`timescale 1ns/1ps

// Name the clk_main register that drives the link's credit_init port
`ifndef CREDIT_DRIVER
`define CREDIT_DRIVER dut.u_credit_offer.init_offer
`endif

module vsa_credit_cdc_tb;
  import vsa_tb_pkg::*;

  // Register map
  localparam int TARGET_EGRESS      = 8;
  localparam int EGRESS_CREDIT_INIT = 0;

  // Credit values whose bitwise mixes differ from both
  localparam logic [15:0] CREDIT_LOW  = 16'd31;
  localparam logic [15:0] CREDIT_HIGH = 16'd32;

  // Sweep window in clk_main cycles around the release, and phase steps per cycle
  localparam int CYCLES_BEFORE = 28;
  localparam int CYCLES_AFTER  = 6;
  localparam int PHASES        = 4;

  // Land a write this many clk_main cycles and a phase before the release, so
  // that the sink side takes its offer on the edge before the release
  localparam int HANDSHAKE_LEAD = 15;

  // Reset length, crossing margin and waits
  localparam real MAIN_RESET_MIN  = 80.0;
  localparam int  BOUND_MARGIN_PS = 100;
  localparam int  SINK_PS         = 4000;
  localparam int  RING_PS         = 20000;
  localparam int  QUIET_CYCLES    = 60;

  // Clocks and resets
  longint main_ps          = 855;
  longint bound_ps         = 755;
  longint main_origin_ps   = 0;
  longint sink_stretch_ps  = 0;
  bit     clocks_set       = 1'b0;
  logic   clk_main         = 1'b0;
  logic   clk_sink         = 1'b0;
  logic   clk_ring         = 1'b0;
  logic   rst_main_n       = 1'b1;
  logic   rst_sink_n       = 1'b1;
  logic   rst_ring_n       = 1'b1;

  // Ports
  logic         in_valid      = 1'b0;
  logic         in_ready;
  logic [127:0] in_data       = '0;
  logic         in_sof        = 1'b0;
  logic         in_eof        = 1'b0;
  logic         eg_valid;
  logic [63:0]  eg_data;
  logic [1:0]   eg_kind;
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
    .eg_credit      (1'b0),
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
  int unsigned errors      = 0;
  int unsigned model_errors = 0;
  int unsigned cases       = 0;
  int unsigned failed      = 0;
  string       first_failure = "";
  int unsigned next_serial = 1;

  // Take the time into a real first, since Verilator gives $realtime the
  // integer type of a cast around it
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until_ps(longint target);
    if (target > now_ps())
      #(real'(target - now_ps()) / 1000.0);
  endtask

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Flag a broken bench rather than a design fault
  function automatic void model_fail(string text);
    model_errors++;
    fail({"bench: ", text});
  endfunction

  //--------------------------------------------------------------------------
  // Clock generators

  // Keep clk_main on a whole picosecond grid, so that its edges can be predicted
  initial begin
    real period;
    if (!$value$plusargs("main_period_ns=%f", period))
      period = 0.855;
    main_ps = longint'(period * 1000.0);
    bound_ps = main_ps - BOUND_MARGIN_PS;
    main_origin_ps = main_ps - main_ps / 2;
    clocks_set = 1'b1;
    forever begin
      #(real'(main_ps - main_ps / 2) / 1000.0);
      clk_main = 1'b1;
      #(real'(main_ps / 2) / 1000.0);
      clk_main = 1'b0;
    end
  end

  // Stretch one low phase of clk_sink on request. The clocks are
  // asynchronous, so a longer sink cycle is a legal way to set the phase of
  // the release against clk_main.
  initial begin
    #0.317;
    forever begin
      clk_sink = 1'b1;
      #(real'(SINK_PS / 2) / 1000.0);
      clk_sink = 1'b0;
      #(real'(SINK_PS / 2 + sink_stretch_ps) / 1000.0);
      sink_stretch_ps = 0;
    end
  end

  initial begin
    #1.131;
    forever begin
      clk_ring = 1'b1;
      #(real'(RING_PS / 2) / 1000.0);
      clk_ring = 1'b0;
      #(real'(RING_PS / 2) / 1000.0);
    end
  end

  // First clk_main rising edge strictly after a time
  function automatic longint main_rise_after(longint t);
    if (t < main_origin_ps)
      return main_origin_ps;
    return main_origin_ps + ((t - main_origin_ps) / main_ps + 1) * main_ps;
  endfunction

  //--------------------------------------------------------------------------
  // Crossing model
  // Every bit of the clk_main driver reaches the link's port after its own
  // random delay, up to the crossing bound. The driver changes only on
  // clk_main edges, further apart than the bound, so one wait per bit is
  // enough.
  logic [15:0] link_view;
  logic [15:0] driver_now;
  logic [15:0] driver_before;
  longint      driver_change_ps = 0;
  longint      view_change_ps   = -1;
  int unsigned mixed_edges      = 0;
  int unsigned mixed_releases   = 0;

  for (genvar b = 0; b < 16; b++) begin : g_bit
    initial forever begin
      logic        value;
      int unsigned delay_ps;
      @(`CREDIT_DRIVER[b]);
      value = `CREDIT_DRIVER[b];
      delay_ps = $urandom_range(int'(bound_ps), 0);
      #(real'(delay_ps) / 1000.0);
      link_view[b] = value;
      view_change_ps = now_ps();
    end
  end

  always @(`CREDIT_DRIVER) begin
    driver_before = driver_now;
    driver_now = `CREDIT_DRIVER;
    driver_change_ps = now_ps();
  end

  // Force the port of the link alone. Verilator keeps the port apart from
  // the net that drives it, which the checks below confirm in every case.
  // Icarus joins the two, so the force would also hold the driver.
  initial begin
    link_view = `CREDIT_DRIVER;
    driver_now = link_view;
    driver_before = link_view;
    force dut.u_credit_link.credit_init = link_view;
  end

  //--------------------------------------------------------------------------
  // Sink monitor
  // eg_credit stays low, so the link sends exactly its initial count once
  // enough words wait in the egress FIFO.
  longint unsigned sink_cycle      = 0;
  longint unsigned last_word_cycle = 0;
  int unsigned     words           = 0;
  logic [1:0]      first_kind      = '0;
  logic [63:0]     first_data      = '0;
  logic [15:0]     port_at_edge    = '0;
  logic [15:0]     port_at_release = '0;
  longint          release_ps      = 0;

  always @(posedge clk_sink) begin
    sink_cycle++;
    port_at_edge = dut.u_credit_link.credit_init;

    // Skip an edge on which a bit lands, because the forced port follows a step later
    if (port_at_edge !== link_view && view_change_ps != now_ps())
      model_fail($sformatf("the link's port reads %h, the model drives %h", port_at_edge, link_view));
    if (now_ps() - driver_change_ps > bound_ps && link_view !== driver_now)
      model_fail($sformatf("the port reads %h, %0d ps after its driver settled at %h", link_view,
                           now_ps() - driver_change_ps, driver_now));
    if (port_at_edge !== driver_now && port_at_edge !== driver_before)
      mixed_edges++;
    if (eg_valid === 1'b1) begin
      if (words == 0) begin
        first_kind = eg_kind;
        first_data = eg_data;
      end
      words++;
      last_word_cycle = sink_cycle;
    end
  end

  // Record the edge at which the sink reset synchronizer releases
  always @(posedge dut.rst_sink_sync_n) begin
    release_ps = now_ps();
    port_at_release = port_at_edge;
    if (port_at_release !== driver_now && port_at_release !== driver_before)
      mixed_releases++;
  end

  //--------------------------------------------------------------------------
  // Register ring master

  bit              ring_half       = 1'b0;
  logic [15:0]     ring_first      = '0;
  logic [31:0]     ring_packets[$];
  longint unsigned ring_cycle      = 0;
  longint unsigned ring_next_start = 0;
  bit              ring_input_busy = 1'b0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_in_valid === 1'b1 && !ring_input_busy)
      ring_next_start = ring_cycle + 16;
    ring_input_busy = ring_in_valid === 1'b1;
    if (ring_out_valid === 1'b1) begin
      if (ring_half)
        ring_packets.push_back({ring_first, ring_out_data});
      else
        ring_first = ring_out_data;
      ring_half = !ring_half;
    end else begin
      ring_half = 1'b0;
    end
  end

  function automatic logic [15:0] ring_header(bit write, bit done, int unsigned target, int unsigned addr);
    return {4'd0, write, done, 1'b0, 1'b0, target[3:0], addr[3:0]};
  endfunction

  // Wait for a falling ring edge at which a packet may start
  task automatic ring_slot();
    @(negedge clk_ring);
    while (ring_cycle < ring_next_start)
      @(negedge clk_ring);
  endtask

  // Send a packet from the current falling edge and check its answer
  task automatic ring_packet(bit write, logic [15:0] second, output logic [15:0] rdata, input bit check = 1'b1);
    logic [15:0] expected;
    ring_packets.delete();
    ring_in_valid = 1'b1;
    ring_in_data  = ring_header(write, 1'b0, TARGET_EGRESS, EGRESS_CREDIT_INIT);
    @(negedge clk_ring);
    ring_in_data  = second;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
    rdata = 16'hxxxx;
    for (int i = 0; i < 100 && ring_packets.size() == 0; i++)
      @(negedge clk_ring);
    expected = ring_header(write, 1'b1, TARGET_EGRESS, EGRESS_CREDIT_INIT);
    if (!check)
      return;
    if (ring_packets.size() == 0)
      fail($sformatf("no ring answer to a %s of CREDIT_INIT", write ? "write" : "read"));
    else if (ring_packets[0][31:16] !== expected)
      fail($sformatf("ring answer header %h, expected %h", ring_packets[0][31:16], expected));
    else
      rdata = ring_packets[0][15:0];
  endtask

  task automatic write_credit_init(logic [15:0] value);
    logic [15:0] rdata;
    ring_slot();
    ring_packet(1'b1, value, rdata);
  endtask

  task automatic read_credit_init(output logic [15:0] value);
    ring_slot();
    ring_packet(1'b0, 16'h0, value);
  endtask

  //--------------------------------------------------------------------------
  // Ingress driver

  task automatic send_frame();
    vsa_frame frame;
    frame = new(next_serial, 1, 480, 1);
    next_serial++;
    for (int unsigned i = 0; i < frame.word_count; i++) begin
      @(negedge clk_main);
      in_valid = 1'b1;
      in_data  = frame.word(i);
      in_sof   = i == 0;
      in_eof   = i == frame.word_count - 1;
      do
        @(posedge clk_main);
      while (in_ready !== 1'b1);
    end
    @(negedge clk_main);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_eof   = 1'b0;
  endtask

  task automatic wait_ingress_ready();
    for (int i = 0; i < 1000; i++) begin
      @(posedge clk_main);
      if (in_ready === 1'b1)
        return;
    end
    fail("in_ready still low 1000 cycles after rst_main_n rose");
  endtask

  //--------------------------------------------------------------------------
  // Sink reset placement

  // Release rst_sink_n so that its synchronizer releases on a clk_sink edge at
  // the target time. The low phase of the first whole sink cycle is stretched
  // to land that edge, and the port rises one nanosecond after the edge two
  // before it.
  task automatic place_release(longint target);
    longint start;
    longint edges;
    @(posedge clk_sink);
    start = now_ps();
    edges = (target - start) / SINK_PS;
    if (edges < 3) begin
      model_fail($sformatf("release at %0d ps is too close to place", target));
      return;
    end
    sink_stretch_ps = (target - start) % SINK_PS;
    repeat (edges - 2)
      @(posedge clk_sink);
    #1.0;
    rst_sink_n = 1'b1;
  endtask

  // Assert the sink reset between edges and hold it well past its minimum
  task automatic sink_reset_on();
    @(posedge clk_sink);
    #1.3;
    rst_sink_n = 1'b0;
    repeat (25)
      @(posedge clk_sink);
  endtask

  //--------------------------------------------------------------------------
  // Case check

  function automatic bit is_mix(logic [15:0] value, logic [15:0] old_value, logic [15:0] new_value);
    return ((value ^ old_value) & ~(old_value ^ new_value)) == 16'd0;
  endfunction

  // Send a frame and count what the link sends before it stops for credits
  task automatic count_words(string name, logic [15:0] old_value, logic [15:0] new_value, output int unsigned sent);
    longint unsigned frame_end;
    send_frame();
    frame_end = sink_cycle;
    while (sink_cycle - frame_end < QUIET_CYCLES || sink_cycle - last_word_cycle < QUIET_CYCLES)
      @(posedge clk_sink);
    sent = words;
    cases++;
    if (sent == old_value || sent == new_value) begin
      if (dut.fifo_valid !== 1'b1)
        model_fail($sformatf("%s: the link ran out of words after %0d", name, sent));
      if (first_kind !== KIND_ABORT || first_data[63:56] !== CODE_RESET)
        fail($sformatf("%s: first word after the release is kind %0d code %h, not the reset abort", name,
                       first_kind, first_data[63:56]));
      return;
    end
    failed++;
    if (first_failure == "")
      first_failure = name;
    if (sent == 0)
      fail($sformatf("%s: the link sent no word in %0d sink cycles after the frame, expected %0d or %0d%s", name,
                     QUIET_CYCLES, old_value, new_value,
                     is_mix(16'd0, old_value, new_value) ? ", a bitwise mix of the two" : ""));
    else
      fail($sformatf("%s: the link sent %0d words, expected %0d or %0d%s", name, sent, old_value, new_value,
                     is_mix(16'(sent), old_value, new_value) ? ", a bitwise mix of the two" : ""));
    $display("ERROR %0.3f ns: %s: the link's port read %h at the release", $realtime, name, port_at_release);
  endtask

  function automatic string arrival(int lead, longint phase);
    longint offset;
    offset = lead * main_ps + phase;
    if (offset >= 0)
      return $sformatf("landing %0d ps before the release", offset);
    return $sformatf("landing %0d ps after the release", -offset);
  endfunction

  function automatic longint phase_ps(int step);
    return (2 * step + 1) * main_ps / (2 * PHASES);
  endfunction

  //--------------------------------------------------------------------------
  // Calibration of the ring write's arrival
  // A write reaches the register a fixed number of clk_main edges after the
  // ring node raises its request, and the request follows the packet by a
  // fixed number of ring cycles.
  longint ring_lead_ps = 0;
  longint main_lag     = 0;

  task automatic calibrate(logic [15:0] value);
    longint start;
    longint request;
    longint arrival_ps;
    logic [15:0] rdata;
    ring_slot();
    start = now_ps();
    fork
      ring_packet(1'b1, value, rdata);
      begin
        @(posedge dut.access_req);
        request = now_ps();
      end
      begin
        @(dut.u_egress_merge.u_registers.credit_init);
        arrival_ps = now_ps();
      end
    join
    ring_lead_ps = request - start;
    main_lag = (arrival_ps - main_rise_after(request)) / main_ps;
    if ((arrival_ps - main_rise_after(request)) % main_ps != 0)
      model_fail("the register does not change on a clk_main edge");
    $display("[credit_cdc] a write reaches CREDIT_INIT %0d clk_main edges after the ring request, %0.1f ns after the packet",
             main_lag + 1, real'(arrival_ps - start) / 1000.0);
  endtask

  // Check that the write and the release landed where they were aimed
  task automatic check_placement(string name, longint aimed_arrival, longint arrival_ps, longint aimed_release,
                                 logic [15:0] value);
    if (arrival_ps != aimed_arrival)
      model_fail($sformatf("%s: CREDIT_INIT changed at %0d ps, aimed at %0d ps", name, arrival_ps, aimed_arrival));
    if (release_ps != aimed_release)
      model_fail($sformatf("%s: sink reset released at %0d ps, aimed at %0d ps", name, release_ps, aimed_release));
    repeat (4)
      @(posedge clk_main);
    if (dut.u_egress_merge.u_registers.credit_init !== value)
      model_fail($sformatf("%s: CREDIT_INIT holds %h, not %h", name, dut.u_egress_merge.u_registers.credit_init, value));
  endtask

  //--------------------------------------------------------------------------
  // Sweep: a ring write of CREDIT_INIT around the sink reset release

  logic [15:0] register_value = CREDIT_HIGH;

  task automatic write_case(int lead, int step, output int unsigned sent);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] rdata;
    longint      start;
    longint      aimed_arrival;
    longint      aimed_release;
    longint      arrival_ps;
    string       name;
    old_value = register_value;
    new_value = old_value == CREDIT_LOW ? CREDIT_HIGH : CREDIT_LOW;
    name = $sformatf("write %h to %h %s", old_value, new_value, arrival(lead, phase_ps(step)));
    words = 0;

    // Aim the release from the write's predicted arrival
    ring_slot();
    start = now_ps();
    aimed_arrival = main_rise_after(start + ring_lead_ps) + main_lag * main_ps;
    aimed_release = aimed_arrival + lead * main_ps + phase_ps(step);
    fork
      ring_packet(1'b1, new_value, rdata);
      place_release(aimed_release);
      begin
        @(dut.u_egress_merge.u_registers.credit_init);
        arrival_ps = now_ps();
      end
    join
    register_value = new_value;
    check_placement(name, aimed_arrival, arrival_ps, aimed_release, new_value);

    // Let the driver settle, then count
    repeat (40)
      @(posedge clk_main);
    if (`CREDIT_DRIVER !== new_value)
      model_fail($sformatf("%s: the driver of the link's port holds %h", name, `CREDIT_DRIVER));
    count_words(name, old_value, new_value, sent);
    sink_reset_on();
  endtask

  //--------------------------------------------------------------------------
  // Sweep: a main reset around the sink reset release, with CREDIT_INIT written

  task automatic main_case(int lead, int step, output int unsigned sent);
    longint      aimed_arrival;
    longint      aimed_release;
    longint      arrival_ps;
    logic [15:0] value;
    string       name;
    name = $sformatf("main reset of CREDIT_INIT %h %s", CREDIT_LOW, arrival(lead, phase_ps(step)));
    words = 0;

    // Write the value, every other case twice, so the handshake is seen in both states
    if (step % 2 == 1)
      write_credit_init(CREDIT_LOW - 16'd1);
    write_credit_init(CREDIT_LOW);
    repeat (20)
      @(posedge clk_sink);
    read_credit_init(value);
    if (value !== CREDIT_LOW || `CREDIT_DRIVER !== CREDIT_LOW)
      model_fail($sformatf("%s: CREDIT_INIT reads %h and drives %h before the reset", name, value, `CREDIT_DRIVER));

    // Assert the main reset 200 ps before the clk_main edge that clears the register
    aimed_arrival = main_rise_after(now_ps() + 30000);
    aimed_release = aimed_arrival + lead * main_ps + phase_ps(step);
    fork
      place_release(aimed_release);
      begin
        wait_until_ps(aimed_arrival - 200);
        rst_main_n = 1'b0;
        #(MAIN_RESET_MIN);
        rst_main_n = 1'b1;
      end
      begin
        @(dut.u_egress_merge.u_registers.credit_init);
        arrival_ps = now_ps();
      end
    join
    check_placement(name, aimed_arrival, arrival_ps, aimed_release, CREDIT_HIGH);
    wait_ingress_ready();
    repeat (20)
      @(posedge clk_sink);
    count_words(name, CREDIT_LOW, CREDIT_HIGH, sent);
    sink_reset_on();
  endtask

  //--------------------------------------------------------------------------
  // Sweep: a main reset during the handshake of a write, around the release

  task automatic handshake_case(int lead, int step, output int unsigned sent);
    logic [15:0] rdata;
    longint      start;
    longint      aimed_arrival;
    longint      aimed_release;
    longint      arrival_ps;
    longint      reset_edge;
    string       name;
    name = $sformatf("main reset %0d clk_main cycles after a write of %h, %s", HANDSHAKE_LEAD - lead, CREDIT_LOW,
                     arrival(lead, phase_ps(step)));
    words = 0;
    ring_slot();
    start = now_ps();
    aimed_arrival = main_rise_after(start + ring_lead_ps) + main_lag * main_ps;
    aimed_release = aimed_arrival + HANDSHAKE_LEAD * main_ps + phase_ps(step);
    reset_edge = aimed_arrival + (HANDSHAKE_LEAD - lead) * main_ps;
    fork
      ring_packet(1'b1, CREDIT_LOW, rdata, 1'b0);
      place_release(aimed_release);
      begin
        wait_until_ps(reset_edge - 200);
        rst_main_n = 1'b0;
        #(MAIN_RESET_MIN);
        rst_main_n = 1'b1;
      end
      begin
        @(dut.u_egress_merge.u_registers.credit_init);
        arrival_ps = now_ps();
      end
    join
    check_placement(name, aimed_arrival, arrival_ps, aimed_release, CREDIT_HIGH);
    wait_ingress_ready();
    repeat (20)
      @(posedge clk_sink);
    count_words(name, CREDIT_HIGH, CREDIT_LOW, sent);
    sink_reset_on();
  endtask

  //--------------------------------------------------------------------------
  // Run control

  function automatic string cycles(int lead);
    if (lead >= 0)
      return $sformatf("%0d to %0d clk_main cycles before", lead, lead + 1);
    return $sformatf("%0d to %0d clk_main cycles after", -lead, -lead - 1);
  endfunction

  task automatic sweep(string label, int first_lead);
    int unsigned sent[PHASES];
    string       counts;
    $display("[%s] arrival from %0d clk_main cycles before to %0d after the release, %0d phases per cycle",
             label, first_lead + 1, CYCLES_AFTER, PHASES);
    for (int lead = first_lead; lead >= -CYCLES_AFTER; lead--) begin
      counts = "";
      for (int step = 0; step < PHASES; step++) begin
        if (label == "write")
          write_case(lead, step, sent[step]);
        else if (label == "main_reset")
          main_case(lead, step, sent[step]);
        else
          handshake_case(lead, step, sent[step]);
        counts = {counts, $sformatf(" %0d", sent[step])};
      end
      $display("[%s] %0.1f us: arrival %s the release, words sent%s", label, $realtime / 1000.0, cycles(lead),
               counts);
    end
  endtask

  initial begin
    int unsigned seed;
    wait (clocks_set);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("[credit_cdc] random seed %0d", seed);
    end
    $display("[credit_cdc] clk_main %0d ps, crossing bound %0d ps, clk_sink %0d ps, clk_ring %0d ps", main_ps,
             bound_ps, SINK_PS, RING_PS);
    fork
      begin
        #1000000;
        $display("BENCH FAIL credit_cdc: watchdog at 1 ms");
        $finish;
      end
    join_none

    // Power on with the sink held in reset
    #0.001;
    rst_main_n = 1'b0;
    rst_sink_n = 1'b0;
    rst_ring_n = 1'b0;
    #(MAIN_RESET_MIN);
    rst_main_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_ingress_ready();
    repeat (4)
      @(posedge clk_ring);

    // Measure the write's way from the ring to the register
    calibrate(CREDIT_LOW);
    register_value = CREDIT_LOW;

    // Sweep the write, the main reset, and a main reset inside a write's handshake
    sweep("write", CYCLES_BEFORE - 1);
    sweep("main_reset", CYCLES_BEFORE - 1);
    sweep("handshake_reset", HANDSHAKE_LEAD - 2);

    // Final verdict
    $display("[credit_cdc] %0d cases, %0d with a count other than the old or new value", cases, failed);
    $display("[credit_cdc] the link's port held a bitwise mix at %0d sink edges, %0d of them releases",
             mixed_edges, mixed_releases);
    if (mixed_edges == 0)
      model_fail("the crossing model never mixed the bits of a change");
    $display("[credit_cdc] finished at %0.3f us", $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else if (failed != 0)
      $display("BENCH FAIL credit_cdc: %0d of %0d cases, first: %s", failed, cases, first_failure);
    else
      $display("BENCH FAIL credit_cdc: %0d errors, %0d of them in the bench", errors, model_errors);
    $finish;
  end

endmodule
