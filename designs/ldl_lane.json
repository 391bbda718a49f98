{
  "top": "ldl_lane",
  "files": [
    "rtl/ldl_clock_gate.sv",
    "rtl/ldl_sram.sv",
    "rtl/ldl_lane_adder.sv",
    "rtl/ldl_lane_booth.sv",
    "rtl/ldl_lane_compressor.sv",
    "rtl/ldl_lane_multiplier.sv",
    "rtl/ldl_lane_array.sv",
    "rtl/ldl_lane_reciprocal.sv",
    "rtl/ldl_lane_recurrence.sv",
    "rtl/ldl_lane_scheduler.sv",
    "rtl/ldl_lane_staging.sv",
    "rtl/ldl_lane_store.sv",
    "rtl/ldl_lane_output.sv",
    "rtl/ldl_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.05,
      "target_ns": 1.05
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldl_tb",
    "files": [
      "rtl/ldl_sync.sv",
      "rtl/ldl_reset_sync.sv",
      "rtl/ldl_shift_fifo.sv",
      "rtl/ldl_order_fifo.sv",
      "rtl/ldl_distributor.sv",
      "rtl/ldl_merge.sv",
      "rtl/ldl_regs.sv",
      "rtl/ldl_apb.sv",
      "rtl/ldl_top.sv",
      "tb/ldl_tb_pkg.sv",
      "tb/ldl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=frequency",
      "+test=framing",
      "+test=resets",
      "+test=backpressure",
      "+test=covariance",
      "+test=registers",
      "+test=resets +seed=2",
      "+test=framing +seed=3",
      "+test=backpressure +seed=4",
      "+test=covariance +seed=5",
      "+test=registers +seed=6 +clk_ns=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldl_engine.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/ldl_lane.tcl",
    "sdc": [
      "constraints/ldl_lane.sdc"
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
