{
  "top": "iopmp",
  "files": [
    "rtl/iopmp_pkg.sv",
    "rtl/iopmp_clock_gate.sv",
    "rtl/iopmp_sram.sv",
    "rtl/iopmp_lane.sv",
    "rtl/iopmp_slot.sv",
    "rtl/iopmp_stage.sv",
    "rtl/iopmp_slice.sv",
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
    "rtl/iopmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iopmp_tb",
    "files": [
      "tb/iopmp_upset_pkg.sv",
      "model/iopmp_model.sv",
      "tb/iopmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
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
    "fakeram7_64x256",
    "iopmp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iopmp/config.mk",
    "sdc": [
      "constraints/iopmp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
