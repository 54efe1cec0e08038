# Lookup slice, base revision's layout
design = "designs/slice.json"

[files]
synth = "build/slice/synth/lookup_slice.v"
def = "build/slice/final/lookup_slice.def"
gds = "build/slice/final/lookup_slice.gds"
