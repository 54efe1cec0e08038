# Lookup slice
# The supply feed points come from flow/feed_points.py.
include = ["signoff/slice.limits.toml", "signoff/slice_feed.toml", "signoff/slice_common.toml"]
design = "designs/slice.json"

[files]
synth = "build/slice/synth/lookup_slice.v"
def = "build/slice/final/lookup_slice.def"
gds = "build/slice/final/lookup_slice.gds"

