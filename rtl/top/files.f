rtl/common/vsa_pkg.sv
rtl/common/vsa_sync.sv
rtl/common/vsa_reset_sync.sv
rtl/common/vsa_reset_pipe.sv
rtl/common/vsa_clock_gate.sv
rtl/top/vsa_ingress_skid.sv
rtl/top/vsa_pps_parser.sv
rtl/top/vsa_chunk_splitter.sv
rtl/top/vsa_frame_bookkeeping.sv
rtl/top/vsa_ring_node.sv
rtl/top/vsa_ring_access.sv
rtl/top/vsa_top_regs.sv
rtl/top/vsa_pps_store.sv
rtl/top/vsa_egress_format.sv
rtl/top/vsa_egress_registers.sv
rtl/top/vsa_egress_merge.sv
rtl/top/vsa_egress_fifo.sv
rtl/top/vsa_credit_offer.sv
rtl/top/vsa_credit_link.sv
rtl/top/lautoka_vsa.sv
