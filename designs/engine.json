{
  "top": "forwarding_engine",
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
    "rtl/lookup_slice.sv",
    "rtl/reset_pipeline.sv",
    "rtl/control_clock.sv",
    "rtl/command_crossing.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/revision_ties.sv",
    "rtl/engine_registers.sv",
    "rtl/broadcaster.sv",
    "rtl/update_pipeline.sv",
    "rtl/readback_chain.sv",
    "rtl/event_pipeline.sv",
    "rtl/slice_counters.sv",
    "rtl/forwarding_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "engine_tb",
    "files": ["tb/engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=broadcast",
      "+test=counters",
      "+test=irq",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=counter_carry"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine_model.py",
  "macros": ["lookup_slice", "fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/engine_func.sdc", "constraints/port_drivers.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
