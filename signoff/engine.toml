# Forwarding engine
# The supply feed points come from flow/feed_points.py.
include = ["signoff/engine.limits.toml", "signoff/engine_feed.toml"]
design = "designs/engine.json"

[files]
synth = "build/engine/synth/forwarding_engine.v"
def = "build/engine/pnr/6_1_fill.def"
gds = "build/engine/pnr/forwarding_engine.gds"

# hardened slice, placed SLICES times
[[macro]]
name = "lookup_slice"
lef = "build/slice/final/lookup_slice.lef"
gds = "build/slice/final/lookup_slice.gds"
lib = { slow = "build/slice/final/lookup_slice_SS.lib", typical = "build/slice/final/lookup_slice_TT.lib", fast = "build/slice/final/lookup_slice_FF.lib" }

# SRAMs inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc", "constraints/port_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc", "constraints/port_drivers.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched by place after global placement"
