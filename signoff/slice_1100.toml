# Lookup slice, 1.1 GHz grade
# The same layout as the 1.0 GHz grade's, timed with the faster core clock.
include = ["signoff/slice_1100.limits.toml", "signoff/slice_feed.toml", "signoff/slice_common.toml", "signoff/slice_base.toml"]

[vars]
core_period_ps = "909"
