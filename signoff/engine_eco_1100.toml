# Forwarding engine, ECO revision, 1.1 GHz grade
# A metal-only change on the filled base engine, with the ECO slice's views and no top cell added, moved
# or removed.
include = ["signoff/engine_1100.limits.toml", "signoff/engine_feed.toml", "signoff/engine_common.toml", "signoff/engine_eco_base.toml"]

[vars]
core_period_ps = "909"

# ECO slice, placed SLICES times
[[macro]]
name = "lookup_slice"
lef = "build/slice_eco/final/lookup_slice.lef"
gds = "build/slice_eco/final/lookup_slice.gds"
lib = { slow = "build/slice_eco/final/lookup_slice_SS.lib", typical = "build/slice_eco/final/lookup_slice_TT.lib", fast = "build/slice_eco/final/lookup_slice_FF.lib" }
report = "build/signoff/slice_eco_1100/report.json"

# power workload
# The bench takes the clock period from its first +period_ns, so the workload's own comes ahead
# of the 1.0 GHz one that the design file gives.
[power]
workload = "test=workload +period_ns=0.909"
