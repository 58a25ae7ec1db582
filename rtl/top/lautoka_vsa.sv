// Lautoka-VSA top level

module lautoka_vsa
  import vsa_pkg::*;
(
  input  logic         clk_main,
  input  logic         rst_main_n,
  input  logic         clk_sink,
  input  logic         rst_sink_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,

  output logic         eg_valid,
  output logic [63:0]  eg_data,
  output logic [1:0]   eg_kind,
  input  logic         eg_credit,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 8 to 11 are connected when the flow stitches the top's own registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // Reset synchronizers
  logic rst_main_sync_n;
  logic rst_sink_sync_n;
  logic rst_ring_sync_n;

  vsa_reset_sync u_rst_main_sync (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_main_sync_n)
  );

  vsa_reset_sync u_rst_sink_sync (
    .clk        (clk_sink),
    .rst_n      (rst_sink_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sink_sync_n)
  );

  vsa_reset_sync u_rst_ring_sync (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_sync_n)
  );

  // Distribute the main reset to each partition
  // Each partition gets a two-stage copy that follows the main reset two
  // edges late but is cleared by the port itself, so that the partitions are
  // reset from the port's edge even when the main synchronizer powers up
  // asserted.  A copy of its own lets each pipe stand beside its partition,
  // whose reset input fans out to every control register inside.
  logic [7:0] rst_slice_n;

  vsa_reset_pipe u_rst_slice0_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[0])
  );

  vsa_reset_pipe u_rst_slice1_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[1])
  );

  vsa_reset_pipe u_rst_slice2_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[2])
  );

  vsa_reset_pipe u_rst_slice3_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[3])
  );

  vsa_reset_pipe u_rst_slice4_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[4])
  );

  vsa_reset_pipe u_rst_slice5_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[5])
  );

  vsa_reset_pipe u_rst_slice6_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[6])
  );

  vsa_reset_pipe u_rst_slice7_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_slice_n[7])
  );

  // Distribute the main reset to the egress side
  // The egress merge and FIFO stand at the far end of the die from the main
  // synchronizer and trade data only with the partitions, so they take a
  // pipe copy released on the same edge as the partition rows.
  logic rst_egress_n;

  vsa_reset_pipe u_rst_egress_pipe (
    .clk        (clk_main),
    .rst_n      (rst_main_n),
    .release_n  (rst_main_sync_n),
    .test_mode  (test_mode),
    .rst_pipe_n (rst_egress_n)
  );

  // Ingress skid buffer
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_sof;
  logic         skid_eof;

  vsa_ingress_skid u_ingress_skid (
    .clk       (clk_main),
    .rst_n     (rst_main_sync_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .in_eof    (in_eof),
    .out_valid (skid_valid),
    .out_ready (1'b1),
    .out_data  (skid_data),
    .out_sof   (skid_sof),
    .out_eof   (skid_eof)
  );

  // Parameter set parser
  logic         parser_valid;
  logic [127:0] parser_data;
  logic         parser_sof;
  logic         parser_eof;
  logic         parser_pps;
  logic [2:0]   parser_pps_index;
  ing_param_t   parser_param;
  logic [15:0]  parser_pic_height;

  vsa_pps_parser u_pps_parser (
    .clk            (clk_main),
    .rst_n          (rst_main_sync_n),
    .scan_en        (scan_en),
    .in_valid       (skid_valid),
    .in_data        (skid_data),
    .in_sof         (skid_sof),
    .in_eof         (skid_eof),
    .out_valid      (parser_valid),
    .out_data       (parser_data),
    .out_sof        (parser_sof),
    .out_eof        (parser_eof),
    .out_pps        (parser_pps),
    .out_pps_index  (parser_pps_index),
    .out_param      (parser_param),
    .out_pic_height (parser_pic_height)
  );

  // Chunk splitter
  ing_beat_t split_beat;
  logic      split_sof;
  logic      split_eof;

  vsa_chunk_splitter u_chunk_splitter (
    .clk           (clk_main),
    .rst_n         (rst_main_sync_n),
    .scan_en       (scan_en),
    .in_valid      (parser_valid),
    .in_data       (parser_data),
    .in_sof        (parser_sof),
    .in_eof        (parser_eof),
    .in_pps        (parser_pps),
    .in_pps_index  (parser_pps_index),
    .in_param      (parser_param),
    .in_pic_height (parser_pic_height),
    .out_beat      (split_beat),
    .out_sof       (split_sof),
    .out_eof       (split_eof)
  );

  // Partition chains, indexed by slice
  logic [ING_W-1:0] ing_o [SLICES];
  logic [RD_W-1:0]  rd_o  [SLICES];
  logic [RQ_W-1:0]  rq_o  [SLICES];
  logic [EV_W-1:0]  ev_o  [SLICES];
  logic [3:0]       slice_scan_out [SLICES];

  // OR the event chain ends of both rows, since each slice sits in one row.
  // The nonconforming pulses are counted inside the partitions and end here.
  /* verilator lint_off UNUSEDSIGNAL */
  ev_beat_t ev_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ev_end = ev_beat_t'(ev_o[0] | ev_o[4]);

  // Register access
  reg_request_t reg_request;
  logic         access_req;
  logic         access_write;
  logic [3:0]   access_target;
  logic [3:0]   access_addr;
  logic [15:0]  access_wdata;
  logic         access_ack;
  logic [15:0]  access_rdata;
  logic         access_error;
  logic         top_valid;
  logic         top_write;
  logic [3:0]   top_addr;
  logic [15:0]  top_wdata;
  logic [15:0]  top_rdata;

  vsa_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_target  (access_target),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .main_rst_n     (rst_main_sync_n)
  );

  vsa_ring_access u_ring_access (
    .clk         (clk_main),
    .rst_n       (rst_main_sync_n),
    .ring_req    (access_req),
    .ring_write  (access_write),
    .ring_target (access_target),
    .ring_addr   (access_addr),
    .ring_wdata  (access_wdata),
    .ring_ack    (access_ack),
    .ring_rdata  (access_rdata),
    .ring_error  (access_error),
    .request     (reg_request),
    .reply_valid (ev_end.reg_valid),
    .reply_rdata (ev_end.reg_rdata),
    .top_valid   (top_valid),
    .top_write   (top_write),
    .top_addr    (top_addr),
    .top_wdata   (top_wdata),
    .top_rdata   (top_rdata)
  );

  // Frame bookkeeping and chain heads
  logic [ING_W-1:0] ing_head_row0;
  logic [ING_W-1:0] ing_head_row1;
  logic             frame_started;
  logic             frame_dropped_sof;
  logic             frame_dropped_admission;
  logic             unsupported_seen;
  logic             slices_valid;
  logic [3:0]       slices;

  vsa_frame_bookkeeping u_frame_bookkeeping (
    .clk                     (clk_main),
    .rst_n                   (rst_main_sync_n),
    .in_beat                 (split_beat),
    .in_sof                  (split_sof),
    .in_eof                  (split_eof),
    .request                 (reg_request),
    .release_word            (ev_end.release_word),
    .release_desc            (ev_end.release_desc),
    .done_valid              (ev_end.done_valid),
    .done_frame              (ev_end.done_frame),
    .ing_row0                (ing_head_row0),
    .ing_row1                (ing_head_row1),
    .frame_started           (frame_started),
    .frame_dropped_sof       (frame_dropped_sof),
    .frame_dropped_admission (frame_dropped_admission),
    .unsupported_seen        (unsupported_seen),
    .slices_valid            (slices_valid),
    .slices                  (slices)
  );

  // Top registers
  vsa_top_regs u_top_regs (
    .clk                     (clk_main),
    .rst_n                   (rst_main_sync_n),
    .access_valid            (top_valid),
    .access_write            (top_write),
    .access_addr             (top_addr),
    .access_wdata            (top_wdata),
    .access_rdata            (top_rdata),
    .frame_started           (frame_started),
    .frame_dropped_sof       (frame_dropped_sof),
    .frame_dropped_admission (frame_dropped_admission),
    .unsupported_seen        (unsupported_seen),
    .slices_valid            (slices_valid),
    .slices                  (slices)
  );

  // Egress merge, FIFO and credit link
  logic [RQ_W-1:0] merge_rq;
  logic [EV_W-1:0] merge_ev;
  logic            sink_reset_seen;
  logic            main_reset_seen;
  logic [6:0]      fifo_free;
  logic [1:0]      fifo_write;
  logic [65:0]     fifo_data0;
  logic [65:0]     fifo_data1;
  logic [15:0]     credit_init;
  logic [15:0]     init_offer;
  logic            init_req;
  logic            init_ack;
  logic            fifo_valid;
  logic [65:0]     fifo_data;
  logic            fifo_take;

  vsa_egress_merge u_egress_merge (
    .clk_main        (clk_main),
    .rst_n           (rst_egress_n),
    .scan_en         (scan_en),
    .ing_end         (ing_o[3]),
    .rd_row0         (rd_o[3]),
    .rd_row1         (rd_o[7]),
    .rq_out          (merge_rq),
    .ev_out          (merge_ev),
    .sink_reset_seen (sink_reset_seen),
    .fifo_free       (fifo_free),
    .fifo_write      (fifo_write),
    .fifo_data0      (fifo_data0),
    .fifo_data1      (fifo_data1),
    .credit_init     (credit_init)
  );

  vsa_egress_fifo u_egress_fifo (
    .clk_main        (clk_main),
    .rst_main_n      (rst_main_n),
    .rst_main_sync_n (rst_egress_n),
    .clk_sink        (clk_sink),
    .rst_sink_sync_n (rst_sink_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .free            (fifo_free),
    .write           (fifo_write),
    .data0           (fifo_data0),
    .data1           (fifo_data1),
    .sink_reset_seen (sink_reset_seen),
    .rd_valid        (fifo_valid),
    .rd_data         (fifo_data),
    .rd_take         (fifo_take),
    .main_reset_seen (main_reset_seen)
  );

  vsa_credit_offer u_credit_offer (
    .clk_main    (clk_main),
    .rst_n       (rst_egress_n),
    .credit_init (credit_init),
    .init_ack    (init_ack),
    .init_offer  (init_offer),
    .init_req    (init_req)
  );

  vsa_credit_link u_credit_link (
    .clk_sink        (clk_sink),
    .rst_n           (rst_sink_sync_n),
    .scan_en         (scan_en),
    .credit_init     (init_offer),
    .init_req        (init_req),
    .init_ack        (init_ack),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_take       (fifo_take),
    .main_reset_seen (main_reset_seen),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data),
    .eg_kind         (eg_kind),
    .eg_credit       (eg_credit)
  );

  // Row 0, south, west to east
  vsa_slice u_slice0 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[0]),
    .slice_id   (3'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (slice_scan_out[0]),
    .ing_i      (ing_head_row0),
    .ing_o      (ing_o[0]),
    .rd_i       ('0),
    .rd_o       (rd_o[0]),
    .rq_i       (rq_o[1]),
    .rq_o       (rq_o[0]),
    .ev_i       (ev_o[1]),
    .ev_o       (ev_o[0])
  );

  vsa_slice u_slice1 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[1]),
    .slice_id   (3'd1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[0]),
    .scan_out   (slice_scan_out[1]),
    .ing_i      (ing_o[0]),
    .ing_o      (ing_o[1]),
    .rd_i       (rd_o[0]),
    .rd_o       (rd_o[1]),
    .rq_i       (rq_o[2]),
    .rq_o       (rq_o[1]),
    .ev_i       (ev_o[2]),
    .ev_o       (ev_o[1])
  );

  vsa_slice u_slice2 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[2]),
    .slice_id   (3'd2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[1]),
    .scan_out   (slice_scan_out[2]),
    .ing_i      (ing_o[1]),
    .ing_o      (ing_o[2]),
    .rd_i       (rd_o[1]),
    .rd_o       (rd_o[2]),
    .rq_i       (rq_o[3]),
    .rq_o       (rq_o[2]),
    .ev_i       (ev_o[3]),
    .ev_o       (ev_o[2])
  );

  vsa_slice u_slice3 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[3]),
    .slice_id   (3'd3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[2]),
    .scan_out   (slice_scan_out[3]),
    .ing_i      (ing_o[2]),
    .ing_o      (ing_o[3]),
    .rd_i       (rd_o[2]),
    .rd_o       (rd_o[3]),
    .rq_i       (merge_rq),
    .rq_o       (rq_o[3]),
    .ev_i       (merge_ev),
    .ev_o       (ev_o[3])
  );

  // Row 1, north, west to east
  vsa_slice u_slice4 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[4]),
    .slice_id   (3'd4),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (slice_scan_out[4]),
    .ing_i      (ing_head_row1),
    .ing_o      (ing_o[4]),
    .rd_i       ('0),
    .rd_o       (rd_o[4]),
    .rq_i       (rq_o[5]),
    .rq_o       (rq_o[4]),
    .ev_i       (ev_o[5]),
    .ev_o       (ev_o[4])
  );

  vsa_slice u_slice5 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[5]),
    .slice_id   (3'd5),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[4]),
    .scan_out   (slice_scan_out[5]),
    .ing_i      (ing_o[4]),
    .ing_o      (ing_o[5]),
    .rd_i       (rd_o[4]),
    .rd_o       (rd_o[5]),
    .rq_i       (rq_o[6]),
    .rq_o       (rq_o[5]),
    .ev_i       (ev_o[6]),
    .ev_o       (ev_o[5])
  );

  vsa_slice u_slice6 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[6]),
    .slice_id   (3'd6),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[5]),
    .scan_out   (slice_scan_out[6]),
    .ing_i      (ing_o[5]),
    .ing_o      (ing_o[6]),
    .rd_i       (rd_o[5]),
    .rd_o       (rd_o[6]),
    .rq_i       (rq_o[7]),
    .rq_o       (rq_o[6]),
    .ev_i       (ev_o[7]),
    .ev_o       (ev_o[6])
  );

  vsa_slice u_slice7 (
    .clk_main   (clk_main),
    .rst_main_n (rst_slice_n[7]),
    .slice_id   (3'd7),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[6]),
    .scan_out   (slice_scan_out[7]),
    .ing_i      (ing_o[6]),
    .ing_o      (ing_o[7]),
    .rd_i       (rd_o[6]),
    .rd_o       (rd_o[7]),
    .rq_i       (merge_rq),
    .rq_o       (rq_o[7]),
    .ev_i       ('0),
    .ev_o       (ev_o[7])
  );

  // Run scan chains 0 to 7 through the partitions of their row. The flow stitches the top's own chains.
  assign scan_out = {4'd0, slice_scan_out[7], slice_scan_out[3]};

endmodule
