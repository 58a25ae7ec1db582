// Lautoka-VSA shared types
package vsa_pkg;

  // Block sizes
  localparam int SLICES           = 8;
  localparam int FRAMES           = 4;
  localparam int SLICE_DESC_DEPTH = 64;
  localparam int BUF_WORDS        = 256;
  localparam int BUF_BYTES        = 4096;
  localparam int GRANT_BEATS      = 8;
  localparam int PPS_WORDS        = 8;

  // Supported chunk range in bytes
  localparam int CHUNK_MIN = 16;
  localparam int CHUNK_MAX = 4096;

  // Register targets on the ingress chain
  localparam logic [3:0] TARGET_EGRESS = 4'd8;
  localparam logic [3:0] TARGET_TOP    = 4'd15;

  // One chunk piece inside an ingress word
  typedef struct packed {
    logic        valid;
    logic [2:0]  slice;
    logic [3:0]  first;
    logic [4:0]  count;
    logic        start;
    logic        stop;
    logic        cut;
    logic        keep;
    logic        admit;
    logic [1:0]  frame;
    logic        frame_first;
    logic        frame_last;
    logic        row_first;
  } ing_segment_t;

  // Frame parameters, one beat per frame
  typedef struct packed {
    logic        valid;
    logic [1:0]  frame;
    logic        supported;
    logic [3:0]  slices;
    logic [12:0] chunk_size;
    logic [15:0] slice_height;
    logic [15:0] rc_model_size;
    logic [21:0] drain_bits;
  } ing_param_t;

  // End-of-frame verdict
  typedef struct packed {
    logic       valid;
    logic [1:0] frame;
    logic       good;
  } ing_verdict_t;

  // Register access request
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  target;
    logic [3:0]  addr;
    logic [15:0] wdata;
  } reg_request_t;

  // Ingress chain beat, west to east
  typedef struct packed {
    logic          valid;
    logic [127:0]  data;
    logic          pps;
    logic [2:0]    pps_index;
    logic [1:0]    pps_frame;
    ing_segment_t  seg0;
    ing_segment_t  seg1;
    ing_param_t    param;
    ing_verdict_t  verdict;
    reg_request_t  request;
  } ing_beat_t;

  // Read chain beat, west to east
  typedef struct packed {
    logic          valid;
    logic [127:0]  data;
    logic [4:0]    count;
    logic          last;
    logic          stop;
    logic          bad;
    logic [2:0]    slice;
    logic [1:0]    frame;
  } rd_beat_t;

  // Request chain beat, east to west
  typedef struct packed {
    logic        valid;
    logic        purge;
    logic [2:0]  slice;
    logic [1:0]  frame;
    logic [3:0]  beats;
  } rq_beat_t;

  // Event chain beat, east to west; every field is ORed along the chain
  typedef struct packed {
    logic [SLICES-1:0] release_word;
    logic [SLICES-1:0] release_desc;
    logic [SLICES-1:0] nonconforming;
    logic              done_valid;
    logic [1:0]        done_frame;
    logic              reg_valid;
    logic [15:0]       reg_rdata;
  } ev_beat_t;

  localparam int ING_W = $bits(ing_beat_t);
  localparam int RD_W  = $bits(rd_beat_t);
  localparam int RQ_W  = $bits(rq_beat_t);
  localparam int EV_W  = $bits(ev_beat_t);

  // Egress word kinds
  localparam logic [1:0] KIND_DATA   = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_COMMIT = 2'b10;
  localparam logic [1:0] KIND_ABORT  = 2'b11;

  // Header type codes in bits 63:56
  localparam logic [7:0] HEADER_FRAME = 8'h46;
  localparam logic [7:0] HEADER_CHUNK = 8'h43;
  localparam logic [7:0] ABORT_RESET  = 8'h52;

endpackage
