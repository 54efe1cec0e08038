# Forwarding engine, ECO revision's layout
design = "designs/engine_eco.json"

# The reference netlist is the base top's synthesized netlist with the ECO revision's field.
[files]
synth = "build/engine_eco/reference/forwarding_engine.v"
def = "build/engine_eco/6_1_fill.def"
gds = "build/engine_eco/forwarding_engine.gds"

# frozen start
# The revision bits move to their other tie cells on M2 to M4, and nothing else at the top changes.
[frozen]
start = "build/engine/pnr/6_1_fill.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]

# ECO cell budget at the top
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_removed"
max = 0
