{
  "top": "acq_bank",
  "files": [
    "rtl/acq_ahb_regs.sv",
    "rtl/acq_cfar.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_code_store.sv",
    "rtl/acq_config_cdc.sv",
    "rtl/acq_derotator.sv",
    "rtl/acq_det_queue.sv",
    "rtl/acq_divider.sv",
    "rtl/acq_estimator.sv",
    "rtl/acq_filter_slice.sv",
    "rtl/acq_frame_ctrl.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sample_in.sv",
    "rtl/acq_sram_64x64.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "hclk",
      "period_ns": 15.15,
      "target_ns": 15.15
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "acq_bank_tb",
    "files": [
      "tb/acq_model.sv",
      "tb/acq_bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=apply",
      "+test=overflow",
      "+test=ahb",
      "+test=ties",
      "+test=threshold",
      "+test=factor_queue",
      "+test=gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/acq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/acq_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detect_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
