// Top registers

module vsa_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic [15:0] access_rdata,

  input  logic        frame_started,
  input  logic        frame_dropped_sof,
  input  logic        frame_dropped_admission,
  input  logic        unsupported_seen,
  input  logic        slices_valid,
  input  logic [3:0]  slices
);

  localparam logic [15:0] BLOCK_ID = 16'h5A07;

  localparam logic [3:0] ADDR_ID                = 4'd0;
  localparam logic [3:0] ADDR_STATUS            = 4'd1;
  localparam logic [3:0] ADDR_FRAMES_STARTED    = 4'd2;
  localparam logic [3:0] ADDR_DROPPED_AT_SOF    = 4'd3;
  localparam logic [3:0] ADDR_DROPPED_ADMISSION = 4'd4;
  localparam logic [3:0] ADDR_LAST_SLICES       = 4'd5;

  logic        unsupported_flag;
  logic [15:0] frames_started;
  logic [15:0] dropped_at_sof;
  logic [15:0] dropped_admission;
  logic [3:0]  last_slices;

  logic write_status;
  logic write_started;
  logic write_at_sof;
  logic write_admission;

  assign write_status    = access_valid & access_write & (access_addr == ADDR_STATUS);
  assign write_started   = access_valid & access_write & (access_addr == ADDR_FRAMES_STARTED);
  assign write_at_sof    = access_valid & access_write & (access_addr == ADDR_DROPPED_AT_SOF);
  assign write_admission = access_valid & access_write & (access_addr == ADDR_DROPPED_ADMISSION);

  // Keep a new event over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsupported_flag <= 1'b0;
    end else if (unsupported_seen) begin
      unsupported_flag <= 1'b1;
    end else if (write_status && access_wdata[0]) begin
      unsupported_flag <= 1'b0;
    end
  end

  // Counters, loaded by a write and held at the top of their range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_started    <= 16'd0;
      dropped_at_sof    <= 16'd0;
      dropped_admission <= 16'd0;
    end else begin
      if (write_started) begin
        frames_started <= access_wdata;
      end else if (frame_started && (frames_started != 16'hFFFF)) begin
        frames_started <= frames_started + 16'd1;
      end
      if (write_at_sof) begin
        dropped_at_sof <= access_wdata;
      end else if (frame_dropped_sof && (dropped_at_sof != 16'hFFFF)) begin
        dropped_at_sof <= dropped_at_sof + 16'd1;
      end
      if (write_admission) begin
        dropped_admission <= access_wdata;
      end else if (frame_dropped_admission && (dropped_admission != 16'hFFFF)) begin
        dropped_admission <= dropped_admission + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slices <= 4'd0;
    end else if (slices_valid) begin
      last_slices <= slices;
    end
  end

  // Read
  always_comb begin
    case (access_addr)
      ADDR_ID:                access_rdata = BLOCK_ID;
      ADDR_STATUS:            access_rdata = {15'd0, unsupported_flag};
      ADDR_FRAMES_STARTED:    access_rdata = frames_started;
      ADDR_DROPPED_AT_SOF:    access_rdata = dropped_at_sof;
      ADDR_DROPPED_ADMISSION: access_rdata = dropped_admission;
      ADDR_LAST_SLICES:       access_rdata = {12'd0, last_slices};
      default:                access_rdata = 16'd0;
    endcase
  end

endmodule
