{
  "top": "lookup_slice",
  "files": [
    "rtl/fwd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x28.sv",
    "rtl/header_aligner.sv",
    "rtl/key_hash.sv",
    "rtl/fabric_map.sv",
    "rtl/forwarding_table.sv",
    "rtl/zoning_table.sv",
    "rtl/trunk_select.sv",
    "rtl/table_port.sv",
    "rtl/result_builder.sv",
    "rtl/lookup_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slice_tb",
    "files": [
      "tb/slice_tb_pkg.sv",
      "tb/slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=parse",
      "+test=stash",
      "+test=update",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=trunk",
      "+test=load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/slice_func.sdc",
      "constraints/port_drivers.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
