{
  "top": "iopmp_slice",
  "files": [
    "rtl/iopmp_pkg.sv",
    "rtl/iopmp_clock_gate.sv",
    "rtl/iopmp_sram.sv",
    "rtl/iopmp_lane.sv",
    "rtl/iopmp_slot.sv",
    "rtl/iopmp_stage.sv",
    "rtl/iopmp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "iopmp_tb",
    "files": [
      "rtl/iopmp_sync.sv",
      "rtl/iopmp_reset_sync.sv",
      "rtl/iopmp_ring_node.sv",
      "rtl/iopmp_ring_main.sv",
      "rtl/iopmp_sequencer.sv",
      "rtl/iopmp_port_buffer.sv",
      "rtl/iopmp_arbiter.sv",
      "rtl/iopmp_range.sv",
      "rtl/iopmp_source_table.sv",
      "rtl/iopmp_broadcast.sv",
      "rtl/iopmp_delay_line.sv",
      "rtl/iopmp_merge.sv",
      "rtl/iopmp.sv",
      "tb/iopmp_upset_pkg.sv",
      "model/iopmp_model.sv",
      "tb/iopmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=directed",
      "+test=registers",
      "+test=latency",
      "+test=ordering +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload +seed=7",
      "+test=reset_main +seed=4",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=6",
      "+test=lanes +seed=8",
      "+test=tables +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iopmp_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iopmp_slice/config.mk",
    "sdc": [
      "constraints/iopmp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
