{
  "top": "otemanu_det",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/rounded_product.sv",
    "build/eco/rtl/sample_residual.sv",
    "build/eco/rtl/error_square.sv",
    "build/eco/rtl/residual_unit.sv",
    "build/eco/rtl/prediction_products.sv",
    "build/eco/rtl/branch_metric_unit.sv",
    "build/eco/rtl/adjacent_slicer.sv",
    "build/eco/rtl/tile_configuration.sv",
    "build/eco/rtl/det_tile.sv",
    "build/eco/rtl/acs_array.sv",
    "build/eco/rtl/acs_unit.sv",
    "build/eco/rtl/best_state_search.sv",
    "build/eco/rtl/config_ring.sv",
    "build/eco/rtl/marker_pipeline.sv",
    "build/eco/rtl/reset_tree.sv",
    "build/eco/rtl/reversal_buffer.sv",
    "build/eco/rtl/sample_port.sv",
    "build/eco/rtl/sector_records.sv",
    "build/eco/rtl/sram_1r1w_64x64.sv",
    "build/eco/rtl/traceback.sv",
    "build/eco/rtl/valid_map.sv",
    "build/eco/rtl/otemanu_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/eco/tests/cases"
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
      "CASE_DIR=\"build/eco/tests/cases/\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/otemanu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otemanu_det_900/settings.tcl",
    "sdc": [
      "constraints/otemanu_det_900.func.sdc"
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
