# Forwarding engine, ECO revision
# The routed base engine, written again with the ECO slice's views, with no top cell added or moved.
include = ["signoff/engine.limits.toml", "signoff/engine_feed.toml", "signoff/engine_common.toml"]
design = "designs/engine_eco.json"

[files]
synth = "build/engine/synth/forwarding_engine.v"
def = "build/engine_eco/6_1_fill.def"
gds = "build/engine_eco/forwarding_engine.gds"

# ECO slice, placed SLICES times
[[macro]]
name = "lookup_slice"
lef = "build/slice_eco/final/lookup_slice.lef"
gds = "build/slice_eco/final/lookup_slice.gds"
lib = { slow = "build/slice_eco/final/lookup_slice_SS.lib", typical = "build/slice_eco/final/lookup_slice_TT.lib", fast = "build/slice_eco/final/lookup_slice_FF.lib" }
report = "build/signoff/slice_eco/report.json"

# frozen start
# The routed base engine before fill, since sign-off refuses a start equal to the final layout.
[frozen]
start = "build/engine/pnr/5_2_route.def"
keep = ["netlist", "placement", "clock_tree", "pins", "outline"]

# ECO cell budget at the top
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 0
