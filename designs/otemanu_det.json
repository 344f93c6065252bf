{
  "top": "otemanu_det",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/rounded_product.sv",
    "rtl/sample_residual.sv",
    "rtl/error_square.sv",
    "rtl/residual_unit.sv",
    "rtl/prediction_products.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/adjacent_slicer.sv",
    "rtl/tile_configuration.sv",
    "rtl/det_tile.sv",
    "rtl/acs_array.sv",
    "rtl/acs_unit.sv",
    "rtl/best_state_search.sv",
    "rtl/config_ring.sv",
    "rtl/marker_pipeline.sv",
    "rtl/reset_tree.sv",
    "rtl/reversal_buffer.sv",
    "rtl/sample_port.sv",
    "rtl/sector_records.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/traceback.sv",
    "rtl/valid_map.sv",
    "rtl/otemanu_det.sv"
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
      "tests/cases"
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/otemanu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otemanu_det/settings.tcl",
    "sdc": [
      "constraints/otemanu_det.func.sdc"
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
