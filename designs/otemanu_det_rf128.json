{
  "top": "otemanu_det",
  "files": [
    "build/rf128/rtl/clock_gate.sv",
    "build/rf128/rtl/rounded_product.sv",
    "build/rf128/rtl/sample_residual.sv",
    "build/rf128/rtl/error_square.sv",
    "build/rf128/rtl/residual_unit.sv",
    "build/rf128/rtl/prediction_products.sv",
    "build/rf128/rtl/branch_metric_unit.sv",
    "build/rf128/rtl/adjacent_slicer.sv",
    "build/rf128/rtl/tile_configuration.sv",
    "build/rf128/rtl/column_alignment.sv",
    "build/rf128/rtl/det_tile.sv",
    "build/rf128/rtl/acs_array.sv",
    "build/rf128/rtl/acs_unit.sv",
    "build/rf128/rtl/best_state_search.sv",
    "build/rf128/rtl/config_ring.sv",
    "build/rf128/rtl/marker_pipeline.sv",
    "build/rf128/rtl/reset_tree.sv",
    "build/rf128/rtl/reversal_buffer.sv",
    "build/rf128/rtl/sample_port.sv",
    "build/rf128/rtl/sector_records.sv",
    "build/rf128/rtl/sram_1r1w_128x64.sv",
    "build/rf128/rtl/traceback.sv",
    "build/rf128/rtl/valid_map.sv",
    "build/rf128/rtl/otemanu_det.sv"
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
      "tb/fakeregfile_128x64.sv",
      "tb/otemanu_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rf128/tests/cases"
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
      "CASE_DIR=\"build/rf128/tests/cases/\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rf128/model/otemanu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otemanu_det_rf128/settings.tcl",
    "sdc": [
      "constraints/otemanu_det_rf128.func.sdc"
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
