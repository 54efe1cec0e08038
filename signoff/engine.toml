# Forwarding engine, 1.0 GHz grade
# The supply feed points come from flow/feed_points.py.
include = ["signoff/engine.limits.toml", "signoff/engine_feed.toml", "signoff/engine_common.toml", "signoff/engine_base.toml"]

[vars]
core_period_ps = "1000"

# hardened slice, placed SLICES times
[[macro]]
name = "lookup_slice"
lef = "build/slice/final/lookup_slice.lef"
gds = "build/slice/final/lookup_slice.gds"
lib = { slow = "build/slice/final/lookup_slice_SS.lib", typical = "build/slice/final/lookup_slice_TT.lib", fast = "build/slice/final/lookup_slice_FF.lib" }
report = "build/signoff/slice/report.json"
