{
  "top": "pinyon_sched",
  "files": [
    "rtl/pinyon_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_switch.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/rate_ctrl.sv",
    "rtl/down_timer.sv",
    "rtl/lowest_one.sv",
    "rtl/oldest_select.sv",
    "rtl/queue_ram.sv",
    "rtl/line_ram.sv",
    "rtl/req_ingress.sv",
    "rtl/line_ingress.sv",
    "rtl/window.sv",
    "rtl/bank_state.sv",
    "rtl/refresh_ctrl.sv",
    "rtl/selector.sv",
    "rtl/cmd_encoder.sv",
    "rtl/channel.sv",
    "rtl/pinyon_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_hi",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "ck_lo",
      "period_ns": 2.133333,
      "target_ns": 2.133333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pinyon_sched_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/channel_checker.sv",
      "tb/traffic_source.sv",
      "tb/ahb_master.sv",
      "tb/pinyon_sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=backpressure +seed=1",
      "+test=binding +seed=1",
      "+test=collisions,close_hits,refresh_force,older_hit,lineless_hit +seed=1",
      "+test=ahb +seed=1",
      "+test=resets,startup_reset,reset_wdata,reset_spacing,short_timing +seed=1",
      "+test=loads +seed=1",
      "+test=rate +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pinyon_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/full_rate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}