{
  "top": "bagan_rcm",
  "files": [
    "rtl/rcm_sync.v",
    "rtl/rcm_reset_sync.v",
    "rtl/rcm_clock_gate.v",
    "rtl/rcm_sram_512x32.v",
    "rtl/rcm_strip_capture.v",
    "rtl/rcm_cluster_builder.v",
    "rtl/rcm_segment_capture.v",
    "rtl/rcm_geometry_lookup.v",
    "rtl/rcm_distance.v",
    "rtl/rcm_claim.v",
    "rtl/rcm_output_formatter.v",
    "rtl/rcm_config.v",
    "rtl/rcm_ring_node.v",
    "rtl/bagan_rcm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "bagan_rcm_tb",
    "files": [
      "tb/bagan_rcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +ring_ns=50",
      "+test=framing +ring_ns=13.3",
      "+test=edges +ring_ns=17.9",
      "+test=mask +ring_ns=19.1",
      "+test=random +ring_ns=11.7",
      "+test=reset_core +ring_ns=12.9",
      "+test=reset_ring +ring_ns=11.3",
      "+test=reset_table +ring_ns=10.7",
      "+test=ring +ring_ns=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
