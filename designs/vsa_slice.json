{
  "top": "vsa_slice",
  "files": [
    "rtl/common/vsa_pkg.sv",
    "rtl/common/vsa_clock_gate.sv",
    "rtl/common/vsa_sram_128x64.sv",
    "rtl/slice/vsa_chunk_aligner.sv",
    "rtl/slice/vsa_chunk_buffer.sv",
    "rtl/slice/vsa_desc_queue.sv",
    "rtl/slice/vsa_decoder_model.sv",
    "rtl/slice/vsa_chunk_reader.sv",
    "rtl/slice/vsa_slice_regs.sv",
    "rtl/slice/vsa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 0.943,
      "target_ns": 0.855
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lautoka_vsa_tb",
    "files": [
      "rtl/common/vsa_sync.sv",
      "rtl/common/vsa_reset_sync.sv",
      "rtl/common/vsa_reset_pipe.sv",
      "rtl/top/vsa_ingress_skid.sv",
      "rtl/top/vsa_pps_parser.sv",
      "rtl/top/vsa_chunk_splitter.sv",
      "rtl/top/vsa_frame_bookkeeping.sv",
      "rtl/top/vsa_ring_node.sv",
      "rtl/top/vsa_ring_access.sv",
      "rtl/top/vsa_top_regs.sv",
      "rtl/top/vsa_pps_store.sv",
      "rtl/top/vsa_egress_format.sv",
      "rtl/top/vsa_egress_registers.sv",
      "rtl/top/vsa_egress_merge.sv",
      "rtl/top/vsa_egress_fifo.sv",
      "rtl/top/vsa_credit_offer.sv",
      "rtl/top/vsa_credit_link.sv",
      "rtl/top/lautoka_vsa.sv",
      "tb/vsa_tb_pkg.sv",
      "tb/lautoka_vsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chunk_sizes",
      "+test=late_result",
      "+test=buffer_edge",
      "+test=ring_traffic"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/vsa_tb_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsa_slice/config.mk",
    "sdc": [
      "flow/vsa_slice/vsa_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}