{
  "top": "bre_slice",
  "files": [
    "build/eco/rtl/bre_pkg.sv",
    "build/eco/rtl/bre_clock_gate.sv",
    "build/eco/rtl/bre_sync.sv",
    "build/eco/rtl/bre_mask_ram.sv",
    "build/eco/rtl/bre_slice_rx.sv",
    "build/eco/rtl/bre_match.sv",
    "build/eco/rtl/bre_neighbor_queue.sv",
    "build/eco/rtl/bre_drain.sv",
    "build/eco/rtl/bre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bre_tb",
    "instance": "dut.u_slice0",
    "files": [
      "build/eco/rtl/bre_reset_sync.sv",
      "build/eco/rtl/bre_intake.sv",
      "build/eco/rtl/bre_bcast.sv",
      "build/eco/rtl/bre_xbar.sv",
      "build/eco/rtl/bre_copy_builder.sv",
      "build/eco/rtl/bre_apb_regs.sv",
      "build/eco/rtl/bre_cmd_sync.sv",
      "build/eco/rtl/bre_spine.sv",
      "build/eco/rtl/bre_top.sv",
      "build/eco/model/bre_model.sv",
      "build/eco/tb/bre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=races +seed=5",
      "+test=order",
      "+test=reserved",
      "+test=fairness",
      "+test=directed",
      "+test=disable +seed=6",
      "+test=disable_reset +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/bre_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bre_slice.func.sdc"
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
