{
  "top": "lautoka_vsa",
  "files": [
    "rtl/common/vsa_pkg.sv",
    "rtl/common/vsa_sync.sv",
    "rtl/common/vsa_reset_sync.sv",
    "rtl/common/vsa_reset_pipe.sv",
    "rtl/common/vsa_clock_gate.sv",
    "rtl/common/vsa_sram_128x64.sv",
    "rtl/slice/vsa_chunk_aligner.sv",
    "rtl/slice/vsa_chunk_buffer.sv",
    "rtl/slice/vsa_desc_queue.sv",
    "rtl/slice/vsa_decoder_model.sv",
    "rtl/slice/vsa_chunk_reader.sv",
    "rtl/slice/vsa_slice_regs.sv",
    "rtl/slice/vsa_slice.sv",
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
    "rtl/top/lautoka_vsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 0.943,
      "target_ns": 0.855
    },
    {
      "port": "clk_sink",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sink_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lautoka_vsa_tb",
    "files": [
      "tb/vsa_tb_pkg.sv",
      "tb/lautoka_vsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=chunk_sizes",
      "+test=late_result",
      "+test=oversize",
      "+test=buffer_edge",
      "+test=reset_main",
      "+test=reset_sink",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=ring_traffic",
      "+test=reset_min +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vsa_tb_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "vsa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lautoka_vsa/config.mk",
    "sdc": [
      "flow/lautoka_vsa/lautoka_vsa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}