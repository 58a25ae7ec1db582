// Chunk buffer

module vsa_chunk_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write port
  input  logic         wr_valid,
  input  logic [7:0]   wr_word,
  input  logic [127:0] wr_data_row0,
  input  logic [127:0] wr_data_row1,

  // Read port
  input  logic         read_valid,
  input  logic [8:0]   read_word,
  output logic         read_ready,
  output logic [8:0]   check_word,
  input  logic         check_hit,
  output logic         data_valid,
  output logic [127:0] data,

  // Read counts per macro
  input  logic [3:0]   reads_clear,
  output logic [15:0]  reads_r0h0,
  output logic [15:0]  reads_r0h1,
  output logic [15:0]  reads_r1h0,
  output logic [15:0]  reads_r1h1
);

  logic         addr_valid_q;
  logic [8:0]   addr_q;
  logic         read_load;
  logic         wait_now;
  logic         access;
  logic         macro_read;

  logic         write_row0;
  logic         write_row1;
  logic         read_row0;
  logic         read_row1;
  logic         access_row0;
  logic         access_row1;
  logic [6:0]   addr_row0;
  logic [6:0]   addr_row1;
  logic [63:0]  rdata_r0h0;
  logic [63:0]  rdata_r0h1;
  logic [63:0]  rdata_r1h0;
  logic [63:0]  rdata_r1h1;

  logic         access_valid_q;
  logic         access_row_q;
  logic         access_bypass_q;
  logic [127:0] bank_data;
  logic [127:0] bypass_data;
  logic         data_valid_q;
  logic         data_clk;
  logic [127:0] data_q;

  logic         count_row0_q;
  logic         count_row1_q;
  logic         count_row0_clk;
  logic         count_row1_clk;
  logic [15:0]  reads_r0h0_q;
  logic [15:0]  reads_r0h1_q;
  logic [15:0]  reads_r1h0_q;
  logic [15:0]  reads_r1h1_q;

  // Wait behind a write on the same row
  assign wait_now   = addr_valid_q && wr_valid && (wr_word[0] == addr_q[0]);
  assign access     = addr_valid_q && !wait_now;
  assign read_ready = !addr_valid_q || access;
  assign read_load  = read_valid && read_ready;
  assign check_word = addr_q;
  assign macro_read = access && !check_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_valid_q <= 1'b0;
    end else if (read_ready) begin
      addr_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      addr_q <= read_word;
    end
  end

  // Drive the bank rows
  assign write_row0 = wr_valid && !wr_word[0];
  assign write_row1 = wr_valid && wr_word[0];
  assign read_row0  = macro_read && !addr_q[0];
  assign read_row1   = macro_read && addr_q[0];
  assign access_row0 = write_row0 || read_row0;
  assign access_row1 = write_row1 || read_row1;
  assign addr_row0   = write_row0 ? wr_word[7:1] : addr_q[7:1];
  assign addr_row1   = write_row1 ? wr_word[7:1] : addr_q[7:1];

  vsa_sram_128x64 u_ram_r0_h0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (access_row0),
    .we    (write_row0),
    .addr  (addr_row0),
    .wdata (wr_data_row0[63:0]),
    .rdata (rdata_r0h0)
  );

  vsa_sram_128x64 u_ram_r0_h1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (access_row0),
    .we    (write_row0),
    .addr  (addr_row0),
    .wdata (wr_data_row0[127:64]),
    .rdata (rdata_r0h1)
  );

  vsa_sram_128x64 u_ram_r1_h0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (access_row1),
    .we    (write_row1),
    .addr  (addr_row1),
    .wdata (wr_data_row1[63:0]),
    .rdata (rdata_r1h0)
  );

  vsa_sram_128x64 u_ram_r1_h1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (access_row1),
    .we    (write_row1),
    .addr  (addr_row1),
    .wdata (wr_data_row1[127:64]),
    .rdata (rdata_r1h1)
  );

  // Register row select and bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      data_valid_q   <= 1'b0;
    end else begin
      access_valid_q <= access;
      data_valid_q   <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    access_row_q    <= addr_q[0];
    access_bypass_q <= check_hit;
  end

  // Select the bank
  assign bank_data   = access_row_q ? {rdata_r1h1, rdata_r1h0} : {rdata_r0h1, rdata_r0h0};
  assign bypass_data = access_row_q ? wr_data_row1 : wr_data_row0;

  // Load read data only in the cycle after an access
  vsa_clock_gate u_data_gate (
    .clk     (clk),
    .en      (access_valid_q),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= access_bypass_q ? bypass_data : bank_data;
  end

  assign data_valid = data_valid_q;
  assign data       = data_q;

  // Count macro reads from their own strobes, away from the bank mux select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_row0_q <= 1'b0;
      count_row1_q <= 1'b0;
    end else begin
      count_row0_q <= read_row0;
      count_row1_q <= read_row1;
    end
  end

  // Clock each row's counters only on a read, a clear or reset
  vsa_clock_gate u_count_row0_gate (
    .clk     (clk),
    .en      (!rst_n || count_row0_q || reads_clear[0] || reads_clear[1]),
    .test_en (scan_en),
    .gclk    (count_row0_clk)
  );

  vsa_clock_gate u_count_row1_gate (
    .clk     (clk),
    .en      (!rst_n || count_row1_q || reads_clear[2] || reads_clear[3]),
    .test_en (scan_en),
    .gclk    (count_row1_clk)
  );

  always_ff @(posedge count_row0_clk) begin
    if (!rst_n) begin
      reads_r0h0_q <= '0;
      reads_r0h1_q <= '0;
    end else begin
      if (reads_clear[0]) begin
        reads_r0h0_q <= '0;
      end else if (count_row0_q && (reads_r0h0_q != '1)) begin
        reads_r0h0_q <= reads_r0h0_q + 16'd1;
      end
      if (reads_clear[1]) begin
        reads_r0h1_q <= '0;
      end else if (count_row0_q && (reads_r0h1_q != '1)) begin
        reads_r0h1_q <= reads_r0h1_q + 16'd1;
      end
    end
  end

  always_ff @(posedge count_row1_clk) begin
    if (!rst_n) begin
      reads_r1h0_q <= '0;
      reads_r1h1_q <= '0;
    end else begin
      if (reads_clear[2]) begin
        reads_r1h0_q <= '0;
      end else if (count_row1_q && (reads_r1h0_q != '1)) begin
        reads_r1h0_q <= reads_r1h0_q + 16'd1;
      end
      if (reads_clear[3]) begin
        reads_r1h1_q <= '0;
      end else if (count_row1_q && (reads_r1h1_q != '1)) begin
        reads_r1h1_q <= reads_r1h1_q + 16'd1;
      end
    end
  end

  assign reads_r0h0 = reads_r0h0_q;
  assign reads_r0h1 = reads_r0h1_q;
  assign reads_r1h0 = reads_r1h0_q;
  assign reads_r1h1 = reads_r1h1_q;

  // Check read wait and latency
  a_read_wait: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(addr_valid_q && wait_now) && addr_valid_q && wait_now));

  a_read_latency: assert property (@(posedge clk) disable iff (!rst_n)
    data_valid_q
    || !(($past(read_load, 3) && !$past(wait_now, 2)) || ($past(read_load, 4) && $past(wait_now, 3))));

endmodule
