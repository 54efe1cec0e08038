# Lookup slice, 1.1 GHz speed grade: the specification's limits with the core clock at 909 ps
kind = "block"
kit = "asap7"
# twice the planned 25,000 cells
cells = 50000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# 0.5% of the 3% static drop is the slice's own, fed where the engine's M7 straps cross its pins
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# every SRAM modelled as accessed every cycle, its 1.0 GHz power scaled to 1.1 GHz
[power]
macro_mw = { fakeram_256x128 = 6.6, fakeram7_64x28 = 1.65 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# 0.5 header per cycle
[[goal]]
figure = "bench_headers_per_kcycle"
min = 500

# last header beat in to result out
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline fixed at RTL freeze: 56% utilization of the free core area, die 105.200 x 104.220 um
[[goal]]
figure = "die_area_um2"
max = 10964
