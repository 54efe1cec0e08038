# Forwarding engine, base revision's layout
design = "designs/engine.json"

[files]
synth = "build/engine/synth/forwarding_engine.v"
def = "build/engine/pnr/6_1_fill.def"
gds = "build/engine/pnr/forwarding_engine.gds"
