{
  "top": "iopmp",
  "files": [
    "build/eco/src/rtl/iopmp_pkg.sv",
    "build/eco/src/rtl/iopmp_clock_gate.sv",
    "build/eco/src/rtl/iopmp_sram.sv",
    "build/eco/src/rtl/iopmp_lane.sv",
    "build/eco/src/rtl/iopmp_slot.sv",
    "build/eco/src/rtl/iopmp_stage.sv",
    "build/eco/src/rtl/iopmp_slice.sv",
    "build/eco/src/rtl/iopmp_sync.sv",
    "build/eco/src/rtl/iopmp_reset_sync.sv",
    "build/eco/src/rtl/iopmp_ring_node.sv",
    "build/eco/src/rtl/iopmp_ring_main.sv",
    "build/eco/src/rtl/iopmp_sequencer.sv",
    "build/eco/src/rtl/iopmp_port_buffer.sv",
    "build/eco/src/rtl/iopmp_arbiter.sv",
    "build/eco/src/rtl/iopmp_range.sv",
    "build/eco/src/rtl/iopmp_source_table.sv",
    "build/eco/src/rtl/iopmp_broadcast.sv",
    "build/eco/src/rtl/iopmp_delay_line.sv",
    "build/eco/src/rtl/iopmp_merge.sv",
    "build/eco/src/rtl/iopmp.sv"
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
      "build/eco/src/tb/iopmp_upset_pkg.sv",
      "build/eco/src/model/iopmp_model.sv",
      "build/eco/src/tb/iopmp_tb.sv"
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
  "model": "build/eco/src/model/iopmp_model.sv",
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
