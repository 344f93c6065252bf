{
  "top": "otemanu_det",
  "files": [
    "build/lp/rtl/clock_gate.sv",
    "build/lp/rtl/rounded_product.sv",
    "build/lp/rtl/sample_residual.sv",
    "build/lp/rtl/error_square.sv",
    "build/lp/rtl/residual_unit.sv",
    "build/lp/rtl/prediction_products.sv",
    "build/lp/rtl/branch_metric_unit.sv",
    "build/lp/rtl/adjacent_slicer.sv",
    "build/lp/rtl/tile_configuration.sv",
    "build/lp/rtl/column_alignment.sv",
    "build/lp/rtl/det_tile.sv",
    "build/lp/rtl/acs_array.sv",
    "build/lp/rtl/acs_unit.sv",
    "build/lp/rtl/best_state_search.sv",
    "build/lp/rtl/config_ring.sv",
    "build/lp/rtl/marker_pipeline.sv",
    "build/lp/rtl/reset_tree.sv",
    "build/lp/rtl/reversal_buffer.sv",
    "build/lp/rtl/sample_port.sv",
    "build/lp/rtl/sector_records.sv",
    "build/lp/rtl/sram_1r1w_64x64.sv",
    "build/lp/rtl/traceback.sv",
    "build/lp/rtl/valid_map.sv",
    "build/lp/rtl/otemanu_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "otemanu_det_tb",
    "files": [
      "tb/fakeregfile_64x64.sv",
      "tb/otemanu_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=sectors",
      "+test=refused",
      "+test=gaps",
      "+test=saturation",
      "+test=reset",
      "+test=random",
      "+test=ties",
      "+test=states",
      "+test=extremes",
      "+test=clear"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "CASE_DIR=\"build/lp/tests/cases/\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/model/otemanu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otemanu_det_lp/settings.tcl",
    "sdc": [
      "constraints/otemanu_det_lp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decided_bits_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
