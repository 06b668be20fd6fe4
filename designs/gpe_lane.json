{
  "top": "gpe_lane",
  "files": [
    "rtl/gpe_pkg.sv",
    "rtl/gpe_sync.sv",
    "rtl/gpe_reset_sync.sv",
    "rtl/gpe_clock_gate.sv",
    "rtl/lane_phase.sv",
    "rtl/lane_amp.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_ctrl.sv",
    "rtl/gpe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_core_free",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_wg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_wg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vinca_gpe_tb",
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
      "rtl/vinca_gpe.sv",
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
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gpe_lane.mk",
    "sdc": [
      "constraints/gpe_lane.func.sdc"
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
