{
  "top": "rqb_top",
  "files": [
    "rtl/rqb_clock_gate.sv",
    "rtl/rqb_sync.sv",
    "rtl/rqb_reset_sync.sv",
    "rtl/rqb_sram_64x256.sv",
    "rtl/rqb_regfile_128x64.sv",
    "rtl/rqb_csr_node.sv",
    "rtl/rqb_bank_write.sv",
    "rtl/rqb_ring.sv",
    "rtl/rqb_bank_read.sv",
    "rtl/rqb_bank_regs.sv",
    "rtl/rqb_bank.sv",
    "rtl/rqb_quadrant_port.sv",
    "rtl/rqb_crossbar.sv",
    "rtl/rqb_batch_former.sv",
    "rtl/rqb_reorder.sv",
    "rtl/rqb_top_regs.sv",
    "rtl/rqb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqb_tb",
    "files": [
      "tb/rqb_ref_pkg.sv",
      "tb/rqb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tail",
      "+test=one_quadrant+one_kind+own_quadrant",
      "+test=core_reset",
      "+test=sync_warps+one_bank",
      "+test=odd_warps+alternating",
      "+test=ring_reset",
      "+test=lane_stall",
      "+test=wrap",
      "+test=short_batches +seed=1",
      "+test=full_rate+sustained_rate",
      "+test=lone_warps+reserved_slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rqb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "rqb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqb_top/config.mk",
    "sdc": [
      "constraints/rqb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rays_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
