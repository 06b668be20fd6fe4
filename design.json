{
  "top": "vinca_gpe",
  "files": [
    "rtl/gpe_pkg.sv",
    "rtl/gpe_sync.sv",
    "rtl/gpe_reset_sync.sv",
    "rtl/gpe_clock_gate.sv",
    "rtl/gpe_sram_calib.sv",
    "rtl/gpe_sram_frame.sv",
    "rtl/lane_phase.sv",
    "rtl/lane_amp.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_ctrl.sv",
    "rtl/gpe_lane.sv",
    "rtl/gpe_clock.sv",
    "rtl/gpe_cfg.sv",
    "rtl/gpe_ingress.sv",
    "rtl/gpe_calib.sv",
    "rtl/gpe_order.sv",
    "rtl/gpe_dispatch.sv",
    "rtl/gpe_frame.sv",
    "rtl/vinca_gpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_wg0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_wg1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_wg2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_wg3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_wg4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_wg5",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_wg6",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_wg7",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wg7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vinca_gpe_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/models/icg_asap7.v",
      "tb/vinca_gpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ordering",
      "+test=loads",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_wg",
      "+test=reset_random +seed=2",
      "+test=gating",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "gpe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vinca_gpe.mk",
    "sdc": [
      "constraints/vinca_gpe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gate_rate_mgps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
