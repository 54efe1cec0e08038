{
  "top": "lookup_slice",
  "files": [
    "build/eco/rtl/fwd_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_64x28.sv",
    "build/eco/rtl/header_aligner.sv",
    "build/eco/rtl/key_hash.sv",
    "build/eco/rtl/fabric_map.sv",
    "build/eco/rtl/forwarding_table.sv",
    "build/eco/rtl/zoning_table.sv",
    "build/eco/rtl/trunk_select.sv",
    "build/eco/rtl/table_port.sv",
    "build/eco/rtl/result_builder.sv",
    "build/eco/rtl/lookup_slice.sv"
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
      "build/eco/tb/slice_tb_pkg.sv",
      "build/eco/tb/slice_tb.sv"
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
      "+test=load",
      "+test=eco",
      "+test=eco +seed=2"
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
