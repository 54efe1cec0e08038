{
  "top": "forwarding_engine",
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
    "build/eco/rtl/lookup_slice.sv",
    "build/eco/rtl/reset_pipeline.sv",
    "build/eco/rtl/control_clock.sv",
    "build/eco/rtl/command_crossing.sv",
    "build/eco/rtl/axi_lite_slave.sv",
    "build/eco/rtl/revision_ties.sv",
    "build/eco/rtl/engine_registers.sv",
    "build/eco/rtl/broadcaster.sv",
    "build/eco/rtl/update_pipeline.sv",
    "build/eco/rtl/readback_chain.sv",
    "build/eco/rtl/event_pipeline.sv",
    "build/eco/rtl/slice_counters.sv",
    "build/eco/rtl/forwarding_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "engine_tb",
    "files": ["build/eco/tb/engine_tb.sv"],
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
      "+test=eco",
      "+test=eco +seed=2",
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
