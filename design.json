{
  "top": "pupuke_dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_bank_ram.sv",
    "rtl/dbf_param_ram.sv",
    "rtl/dbf_input_writer.sv",
    "rtl/dbf_param_writer.sv",
    "rtl/dbf_bank_arbiter.sv",
    "rtl/dbf_stripe_scheduler.sv",
    "rtl/dbf_read_rotate.sv",
    "rtl/dbf_tc_beta_table.sv",
    "rtl/dbf_edge_lane.sv",
    "rtl/dbf_window_merge.sv",
    "rtl/dbf_write_rotate.sv",
    "rtl/dbf_output_unit.sv",
    "rtl/dbf_line_store_if.sv",
    "rtl/dbf_ring_node.sv",
    "rtl/dbf_settings_cdc.sv",
    "rtl/pupuke_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pupuke_dbf_tb",
    "files": [
      "tb/models/macro_access_pkg.sv",
      "tb/pupuke_dbf_tb.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x256.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hevc_slices",
      "+test=vvc_long",
      "+test=chroma_units",
      "+test=settings_order",
      "+test=picture_edges",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=reset_first_cycle",
      "+test=tag_error"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.h",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
