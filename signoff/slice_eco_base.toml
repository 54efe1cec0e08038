# Lookup slice, ECO revision's layout
design = "designs/slice_eco.json"

# The reference netlist is the base revision's synthesized netlist with the ECO patch applied.
[files]
synth = "build/slice_eco/reference/lookup_slice.v"
def = "build/slice_eco/final/lookup_slice.def"
gds = "build/slice_eco/final/lookup_slice.gds"

# frozen start
# The ECO is a metal change on the base's spare cells. It starts from the filled base slice and
# keeps every cell, fill included, where it was. Its new wires keep to M2 to M4, but it joins
# nets that run on M5 and M6 and routes the tie nets of the used clusters anew, so no routing
# layer of the slice stays unchanged.
[frozen]
start = "build/slice/final/lookup_slice.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]

# ECO cell budget
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_removed"
max = 0
