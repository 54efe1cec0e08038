# Lookup slice, ECO revision, 1.0 GHz grade
# A metal-only change on the filled base slice, with its cells, clock tree, pins and outline kept.
include = ["signoff/slice.limits.toml", "signoff/slice_feed.toml", "constraints/slice_budgets.toml", "signoff/slice_common.toml", "signoff/slice_eco_base.toml"]

[vars]
core_period_ps = "1000"
