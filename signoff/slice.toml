# Lookup slice, 1.0 GHz grade
# The supply feed points come from flow/feed_points.py.
include = ["signoff/slice.limits.toml", "signoff/slice_feed.toml", "constraints/slice_budgets.toml", "signoff/slice_common.toml", "signoff/slice_base.toml"]

[vars]
core_period_ps = "1000"
