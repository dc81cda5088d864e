{
  "top": "bre_top",
  "files": [
    "rtl/bre_pkg.sv",
    "rtl/bre_clock_gate.sv",
    "rtl/bre_sync.sv",
    "rtl/bre_reset_sync.sv",
    "rtl/bre_mask_ram.sv",
    "rtl/bre_slice_rx.sv",
    "rtl/bre_match.sv",
    "rtl/bre_neighbor_queue.sv",
    "rtl/bre_drain.sv",
    "rtl/bre_slice.sv",
    "rtl/bre_intake.sv",
    "rtl/bre_bcast.sv",
    "rtl/bre_xbar.sv",
    "rtl/bre_copy_builder.sv",
    "rtl/bre_apb_regs.sv",
    "rtl/bre_cmd_sync.sv",
    "rtl/bre_spine.sv",
    "rtl/bre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bre_tb",
    "files": [
      "model/bre_model.sv",
      "tb/bre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset,reset_pulse +seed=3",
      "+test=apb_reset +seed=4",
      "+test=races +seed=5",
      "+test=order",
      "+test=reserved",
      "+test=fairness,slice_share",
      "+test=directed",
      "+test=loaded_rate,slice_rotation,step_rotation +seed=21",
      "+test=loaded_rate,slice_rotation,step_rotation +seed=22"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bre_model.sv",
  "macros": [
    "fakeram7_64x256",
    "bre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
