{
  "top": "bromyard_lbt",
  "files": [
    "rtl/lbt_clock_gate.sv",
    "rtl/lbt_sram_1r1w_128x64.sv",
    "rtl/lbt_sram_sp_256x64.sv",
    "rtl/lbt_sram_1r1w_64x64.sv",
    "rtl/lbt_reset_ctrl.sv",
    "rtl/lbt_event_rx.sv",
    "rtl/lbt_axi_regs.sv",
    "rtl/lbt_pfb_coefficients.sv",
    "rtl/lbt_sample_in.sv",
    "rtl/lbt_pfb.sv",
    "rtl/lbt_fft16.sv",
    "rtl/lbt_prefix_adder.sv",
    "rtl/lbt_energy.sv",
    "rtl/lbt_corr.sv",
    "rtl/lbt_classify.sv",
    "rtl/lbt_timebase.sv",
    "rtl/lbt_nav_queue.sv",
    "rtl/lbt_nav.sv",
    "rtl/lbt_backoff.sv",
    "rtl/bromyard_lbt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bromyard_lbt_tb",
    "files": [
      "tb/bromyard_lbt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=nav_burst",
      "+test=nav_order",
      "+test=nav_tick",
      "+test=expiry_wrap",
      "+test=enables",
      "+test=draws",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bromyard_lbt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": 333
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
