# Forwarding engine, 1.1 GHz grade
# The same layout as the 1.0 GHz grade's, timed with the faster core clock.
include = ["signoff/engine_1100.limits.toml", "signoff/engine_feed.toml", "signoff/engine_common.toml", "signoff/engine_base.toml"]

[vars]
core_period_ps = "909"

# hardened slice, placed SLICES times
[[macro]]
name = "lookup_slice"
lef = "build/slice/final/lookup_slice.lef"
gds = "build/slice/final/lookup_slice.gds"
lib = { slow = "build/slice/final/lookup_slice_SS.lib", typical = "build/slice/final/lookup_slice_TT.lib", fast = "build/slice/final/lookup_slice_FF.lib" }
report = "build/signoff/slice_1100/report.json"

# power workload
# The bench takes the clock period from its first +period_ns, so the workload's own comes ahead
# of the 1.0 GHz one that the design file gives.
[power]
workload = "test=workload +period_ns=0.909"
