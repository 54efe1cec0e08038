# Lookup slice
# The supply feed points come from flow/feed_points.py.
include = ["signoff/slice.limits.toml", "signoff/slice_feed.toml"]
design = "designs/slice.json"

[files]
synth = "build/slice/synth/lookup_slice.v"
def = "build/slice/final/lookup_slice.def"
gds = "build/slice/final/lookup_slice.gds"

# SRAMs with our own models, since the kit's 256x128 model ORs writes and the 64x28 has none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc", "constraints/port_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc", "constraints/port_drivers.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched by place after global placement"

# Port budgets
# Headers and results pass between the engine's pins and the slice's through buffers only, so
# the slice takes the engine's budgets, 50 ps tighter for the clock offset between the levels.
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 10.0

# updates, read-back, events, reset and scan pins on the core clock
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
