{
  "top": "eam_cluster",
  "files": [
    "rtl/horner_step.v",
    "rtl/clock_gate.v",
    "rtl/tile_front.v",
    "rtl/tile_operand_buffer.v",
    "rtl/tile_spline.v",
    "rtl/tile_accumulate.v",
    "rtl/eam_tile.v",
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
    "rtl/eam_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "eam_cluster_tb",
    "files": [
      "tb/eam_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=gaps +seed=2",
      "+test=interleave",
      "+test=resets +seed=3",
      "+test=transfer",
      "+test=cases",
      "+test=extremes",
      "+test=reload",
      "+test=ring",
      "+test=flags",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeram_256x128",
    "eam_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}