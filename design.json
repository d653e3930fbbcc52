{
  "top": "fau_top",
  "files": [
    "rtl/fau_pkg.sv",
    "rtl/fau_advance.sv",
    "rtl/fau_ahb_regs.sv",
    "rtl/fau_clock_gate.sv",
    "rtl/fau_clock_mux.sv",
    "rtl/fau_clock_reset.sv",
    "rtl/fau_control.sv",
    "rtl/fau_crossbar.sv",
    "rtl/fau_desc_check.sv",
    "rtl/fau_elastic_fifo.sv",
    "rtl/fau_handshake.sv",
    "rtl/fau_lane.sv",
    "rtl/fau_marker_search.sv",
    "rtl/fau_pilot_corr.sv",
    "rtl/fau_reset_sync.sv",
    "rtl/fau_shifter.sv",
    "rtl/fau_stats.sv",
    "rtl/fau_sync.sv",
    "rtl/fau_top.sv",
    "rtl/fau_tracker.sv",
    "rtl/fau_tracker_lane.sv",
    "rtl/fau_tracker_order.sv",
    "rtl/fau_tracker_target.sv",
    "rtl/fau_window.sv",
    "rtl/fau_window_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "port": "rst_n",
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
    "top": "fau_tb",
    "files": [
      "model/fau_model_pkg.sv",
      "tb/fau_tb_ahb.sv",
      "tb/fau_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=order +seed=2",
      "+test=latency +seed=3",
      "+test=stall +seed=4",
      "+test=offsets +seed=5",
      "+test=skew +seed=6",
      "+test=tokens +seed=7",
      "+test=latest +seed=8",
      "+test=pilots +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2",
      "+test=registers +seed=11",
      "+test=lanes +seed=18"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fau_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fau_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fau_top/config.mk",
    "sdc": [
      "constraints/fau_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
