# Lookup slice, ECO revision, 1.1 GHz grade
# A metal-only change on the filled base slice, with its cells, clock tree, pins and outline kept.
include = ["signoff/slice_1100.limits.toml", "signoff/slice_feed.toml", "constraints/slice_budgets.toml", "signoff/slice_common.toml", "signoff/slice_eco_base.toml"]

[vars]
core_period_ps = "909"

# power workload
# The bench takes the clock period from its first +period_ns, so the workload's own comes ahead
# of the 1.0 GHz one that the design file gives.
[power]
workload = "test=workload +period_ns=0.909"
