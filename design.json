{
  "top": "mbrec",
  "files": [
    "rtl/mbrec_pkg.sv",
    "rtl/mbrec.sv",
    "rtl/mbrec_clock_gate.sv",
    "rtl/mbrec_clocked_reset_sync.sv",
    "rtl/mbrec_dbk.sv",
    "rtl/mbrec_dbk_filter.sv",
    "rtl/mbrec_dbk_job.sv",
    "rtl/mbrec_dbk_threshold.sv",
    "rtl/mbrec_fetch.sv",
    "rtl/mbrec_fetch_request.sv",
    "rtl/mbrec_fetch_skid.sv",
    "rtl/mbrec_fetch_tail.sv",
    "rtl/mbrec_fetch_track.sv",
    "rtl/mbrec_gated_bank.sv",
    "rtl/mbrec_interp.sv",
    "rtl/mbrec_interp_filter.sv",
    "rtl/mbrec_intra.sv",
    "rtl/mbrec_itx.sv",
    "rtl/mbrec_itx_butterfly.sv",
    "rtl/mbrec_itx_store.sv",
    "rtl/mbrec_out.sv",
    "rtl/mbrec_recon.sv",
    "rtl/mbrec_reset_sync.sv",
    "rtl/mbrec_ring.sv",
    "rtl/mbrec_seq.sv",
    "rtl/mbrec_sram_256x64.sv",
    "rtl/mbrec_sram_64x64.sv",
    "rtl/mbrec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mbrec_tb",
    "files": [
      "tb/mbrec_model_pkg.sv",
      "tb/mbrec_tb_stimulus_pkg.sv",
      "tb/mbrec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bipred8",
      "+test=intra",
      "+test=deblock",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=shared_store",
      "+test=ring",
      "+test=edges",
      "+test=wide"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mbrec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mbrec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
