# Lookup slice, ECO revision
# The ECO starts from the routed base slice and keeps its clock tree, pins and outline.
include = ["signoff/slice.limits.toml", "signoff/slice_feed.toml", "signoff/slice_common.toml"]
design = "designs/slice_eco.json"

# The reference netlist is the base revision's synthesized netlist with the ECO patch applied.
[files]
synth = "build/slice_eco/reference/lookup_slice.v"
def = "build/slice_eco/final/lookup_slice.def"
gds = "build/slice_eco/final/lookup_slice.gds"

# frozen start
# The four flag registers are new sinks on existing clock leaves, which the clock tree count
# takes as changes.
[frozen]
start = "build/slice/final/lookup_slice.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports"]
except = ["u_result_builder.stage*_well_known*"]
reason = "the ECO's flag registers join the leaves of the priority registers beside them"

# ECO cell budget
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150
