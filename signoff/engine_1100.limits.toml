# Forwarding engine, 1.1 GHz speed grade: the specification's limits with the core clock at 909 ps
kind = "block"
kit = "asap7"
# twice the planned 12,000 cells of top logic
cells = 24000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# 2.5% of the 3% static drop is the engine's, from the chip grid to the slices' pins
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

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

# ingress parser beside the engine
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# queue manager across the pipeline
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# other functional ports, on the core clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan access at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 0.5 header per cycle from every slice at once
[[goal]]
figure = "headers_per_kcycle_per_slice"
value = "bench_headers_per_kcycle / bench_slices"
min = 500

# 4.4 G headers/s over the engine at 1.1 GHz
[[goal]]
figure = "bench_headers_per_kcycle"
min = 4000

# outline fixed at RTL freeze: eight slices in a row with 10 um channels, die 940.626 x 131.220 um
[[goal]]
figure = "die_area_um2"
max = 123429
