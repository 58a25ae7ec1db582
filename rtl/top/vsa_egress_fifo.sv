// Egress FIFO

module vsa_egress_fifo (
  input  logic        clk_main,
  // The raw reset and test_mode are unused, because both sides work from synchronizer outputs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_main_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rst_main_sync_n,
  input  logic        clk_sink,
  input  logic        rst_sink_sync_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]  free,
  input  logic [1:0]  write,
  input  logic [65:0] data0,
  input  logic [65:0] data1,
  output logic        sink_reset_seen,
  output logic        rd_valid,
  output logic [65:0] rd_data,
  input  logic        rd_take,
  output logic        main_reset_seen
);

  localparam int DEPTH = 64;
  localparam int ROW_W = $clog2(DEPTH);
  localparam int PTR_W = ROW_W + 1;

  logic [PTR_W-1:0] publish_gray;
  logic [PTR_W-1:0] read_gray;
  logic [65:0]      rows [DEPTH];

  // Sink reset level in the main domain
  logic sink_running;

  vsa_sync #(.WIDTH(1)) u_sink_reset_sync (
    .clk (clk_main),
    .d   (rst_sink_sync_n),
    .q   (sink_running)
  );

  assign sink_reset_seen = !sink_running;

  // Hold the main side while either reset is asserted. Writes stop at once, but the pointers
  // are cleared only after three cycles of hold. Their jump to zero is not a Gray step, and
  // the delay lets the reset level reach the other side no later than the jump.
  logic       main_hold;
  logic [1:0] main_hold_q;
  logic       main_clear;

  assign main_hold = !rst_main_sync_n || sink_reset_seen;

  always_ff @(posedge clk_main) begin
    main_hold_q <= {main_hold_q[0], main_hold};
  end

  assign main_clear = main_hold && main_hold_q[0] && main_hold_q[1];

  // Write pointer
  logic [1:0]       write_count;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_ptr_next;

  assign write_count    = main_hold ? 2'd0 : write;
  assign write_ptr_next = write_ptr + PTR_W'(write_count);

  always_ff @(posedge clk_main) begin
    if (main_clear) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr_next;
    end
  end

  // Publish the write pointer one entry per cycle. Two writes in one cycle would change two
  // Gray bits at once, and the sink side could then sample a pointer that was never valid.
  logic [PTR_W-1:0] publish_ptr;
  logic [PTR_W-1:0] publish_ptr_next;

  assign publish_ptr_next = publish_ptr + PTR_W'(1);

  always_ff @(posedge clk_main) begin
    if (main_clear) begin
      publish_ptr  <= '0;
      publish_gray <= '0;
    end else if (publish_ptr != write_ptr) begin
      publish_ptr  <= publish_ptr_next;
      publish_gray <= binary_to_gray(publish_ptr_next);
    end
  end

  // Free entries from the synchronized read pointer
  logic [PTR_W-1:0] read_gray_main;
  logic [PTR_W-1:0] read_ptr_main;
  logic [PTR_W-1:0] free_q;

  vsa_sync #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (clk_main),
    .d   (read_gray),
    .q   (read_gray_main)
  );

  // Adding the depth flips the top bit, so free = depth - (write - read) needs one subtraction
  always_ff @(posedge clk_main) begin
    read_ptr_main <= gray_to_binary(read_gray_main);
    free_q        <= (read_ptr_main - write_ptr_next) ^ PTR_W'(DEPTH);
  end

  assign free = main_hold ? 7'd0 : free_q;

  // Write rows. Consecutive words alternate between even and odd rows, so each side needs one
  // data mux.
  logic [DEPTH-1:0] row_enable;
  logic [65:0]      even_data;
  logic [65:0]      odd_data;
  logic [ROW_W-1:0] first_row;

  assign first_row = write_ptr[ROW_W-1:0];
  assign even_data = write_ptr[0] ? data1 : data0;
  assign odd_data  = write_ptr[0] ? data0 : data1;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    localparam logic [ROW_W-1:0] ROW      = ROW_W'(row);
    localparam logic [ROW_W-1:0] ROW_PREV = ROW_W'(row + DEPTH - 1);

    logic        row_clk;
    logic [65:0] row_q;

    assign row_enable[row] = (write_count != 2'd0 && first_row == ROW)
                          || (write_count == 2'd2 && first_row == ROW_PREV);

    vsa_clock_gate u_gate (
      .clk     (clk_main),
      .en      (row_enable[row]),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= (row % 2 == 0) ? even_data : odd_data;
    end

    assign rows[row] = row_q;
  end

  // Main reset level in the sink domain
  logic main_running;

  vsa_sync #(.WIDTH(1)) u_main_reset_sync (
    .clk (clk_sink),
    .d   (rst_main_sync_n),
    .q   (main_running)
  );

  assign main_reset_seen = !main_running;

  // Hold the sink side the same way
  logic       sink_hold;
  logic [1:0] sink_hold_q;
  logic       sink_clear;

  assign sink_hold = !rst_sink_sync_n || main_reset_seen;

  always_ff @(posedge clk_sink) begin
    sink_hold_q <= {sink_hold_q[0], sink_hold};
  end

  assign sink_clear = sink_hold && sink_hold_q[0] && sink_hold_q[1];

  // Read pointer
  logic [PTR_W-1:0] write_gray_sink;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_ptr_next;

  vsa_sync #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk (clk_sink),
    .d   (publish_gray),
    .q   (write_gray_sink)
  );

  assign rd_valid      = !sink_hold && read_gray != write_gray_sink;
  assign read_ptr_next = read_ptr + PTR_W'(1);

  always_ff @(posedge clk_sink) begin
    if (sink_clear) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (rd_take && rd_valid) begin
      read_ptr  <= read_ptr_next;
      read_gray <= binary_to_gray(read_ptr_next);
    end
  end

  // Select the read row one-hot, which maps to a smaller AND-OR tree than a binary mux
  logic [DEPTH-1:0] read_row;

  always_ff @(posedge clk_sink) begin
    if (sink_clear) begin
      read_row <= DEPTH'(1);
    end else if (rd_take && rd_valid) begin
      read_row <= {read_row[DEPTH-2:0], read_row[DEPTH-1]};
    end
  end

  always_comb begin
    rd_data = '0;
    for (int row = 0; row < DEPTH; row++) begin
      rd_data = rd_data | (rows[row] & {66{read_row[row]}});
    end
  end

  function automatic logic [PTR_W-1:0] binary_to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] gray_to_binary(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int bit_index = PTR_W - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

endmodule
