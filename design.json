{
  "top": "ocarina_frc",
  "files": [
    "rtl/frc_lane_pkg.sv",
    "rtl/frc_ahb_regs.sv",
    "rtl/frc_back_end.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_divider.sv",
    "rtl/frc_edge_builder.sv",
    "rtl/frc_front_end.sv",
    "rtl/frc_front_multiplier.sv",
    "rtl/frc_front_piece_queue.sv",
    "rtl/frc_front_vertex_reader.sv",
    "rtl/frc_insert_select.sv",
    "rtl/frc_key_compare.sv",
    "rtl/frc_lane.sv",
    "rtl/frc_lane_bucket_queue.sv",
    "rtl/frc_lane_emitter.sv",
    "rtl/frc_lane_sort.sv",
    "rtl/frc_lane_sort_compare.sv",
    "rtl/frc_order_window.sv",
    "rtl/frc_ref_expander.sv",
    "rtl/frc_reset_sync.sv",
    "rtl/frc_shape_rx.sv",
    "rtl/frc_sort_merge.sv",
    "rtl/frc_sram_128x64.sv",
    "rtl/frc_sram_256x128.sv",
    "rtl/frc_sram_256x64.sv",
    "rtl/frc_status_cdc.sv",
    "rtl/frc_swath_ctrl.sv",
    "rtl/frc_sync.sv",
    "rtl/frc_trap_merge.sv",
    "rtl/frc_vertex_xform.sv",
    "rtl/ocarina_frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ocarina_frc_tb",
    "files": [
      "tb/frc_tb_if.sv",
      "tb/frc_tb_pkg.sv",
      "tb/ocarina_frc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=moves",
      "+test=errors",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=order",
      "+test=basic +case=corners",
      "+test=workload +case=inserts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_scanline_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}