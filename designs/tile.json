{
  "top": "eam_tile",
  "files": [
    "rtl/horner_step.v",
    "rtl/clock_gate.v",
    "rtl/tile_front.v",
    "rtl/tile_operand_buffer.v",
    "rtl/tile_spline.v",
    "rtl/tile_accumulate.v",
    "rtl/eam_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eam_cluster_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/sram_256x128.v",
      "rtl/spine_bend.v",
      "rtl/spine_crossing.v",
      "rtl/spine_drain.v",
      "rtl/spine_embedding.v",
      "rtl/spine_fabric_in.v",
      "rtl/spine_output.v",
      "rtl/spine_record_bus.v",
      "rtl/spine_ring_node.v",
      "rtl/spine_step.v",
      "rtl/spine_table_port.v",
      "rtl/eam_cluster.v",
      "sim/fakeram_256x128.v",
      "tb/eam_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_row[0].g_col[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=extremes",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile.sdc"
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