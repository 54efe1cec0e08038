# Forwarding engine
# The supply feed points come from flow/feed_points.py.
include = ["signoff/engine.limits.toml", "signoff/engine_feed.toml", "signoff/engine_common.toml"]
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

