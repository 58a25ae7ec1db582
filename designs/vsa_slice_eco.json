{
  "top": "vsa_slice",
  "files": [
    "build/eco/src/rtl/common/vsa_pkg.sv",
    "build/eco/src/rtl/common/vsa_clock_gate.sv",
    "build/eco/src/rtl/common/vsa_sram_128x64.sv",
    "build/eco/src/rtl/slice/vsa_chunk_aligner.sv",
    "build/eco/src/rtl/slice/vsa_chunk_buffer.sv",
    "build/eco/src/rtl/slice/vsa_desc_queue.sv",
    "build/eco/src/rtl/slice/vsa_decoder_model.sv",
    "build/eco/src/rtl/slice/vsa_chunk_reader.sv",
    "build/eco/src/rtl/slice/vsa_slice_regs.sv",
    "build/eco/src/rtl/slice/vsa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "build/eco/src/rtl/common/vsa_sync.sv",
      "build/eco/src/rtl/common/vsa_reset_sync.sv",
      "build/eco/src/rtl/common/vsa_reset_pipe.sv",
      "build/eco/src/rtl/top/vsa_ingress_skid.sv",
      "build/eco/src/rtl/top/vsa_pps_parser.sv",
      "build/eco/src/rtl/top/vsa_chunk_splitter.sv",
      "build/eco/src/rtl/top/vsa_frame_bookkeeping.sv",
      "build/eco/src/rtl/top/vsa_ring_node.sv",
      "build/eco/src/rtl/top/vsa_ring_access.sv",
      "build/eco/src/rtl/top/vsa_top_regs.sv",
      "build/eco/src/rtl/top/vsa_pps_store.sv",
      "build/eco/src/rtl/top/vsa_egress_format.sv",
      "build/eco/src/rtl/top/vsa_egress_registers.sv",
      "build/eco/src/rtl/top/vsa_egress_merge.sv",
      "build/eco/src/rtl/top/vsa_egress_fifo.sv",
      "build/eco/src/rtl/top/vsa_credit_link.sv",
      "build/eco/src/rtl/top/lautoka_vsa.sv",
      "build/eco/src/tb/vsa_tb_pkg.sv",
      "build/eco/src/tb/lautoka_vsa_tb.sv"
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
  "model": "build/eco/src/tb/vsa_tb_pkg.sv",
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
