# Lookup slice
include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth/lookup_slice.v"
def = "build/slice/final/lookup_slice.def"
gds = "build/slice/final/lookup_slice.gds"

# SRAMs with our own models, since the kit's 256x128 model ORs writes and the 64x28 has none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc", "constraints/port_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc", "constraints/port_drivers.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched by place after global placement"

# Port budgets
# Headers and results pass between the engine's pins and the slice's through buffers only,
# so the slice keeps the engine's budgets at its own pins.
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

# updates, read-back, events, reset and scan pins on the core clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan access at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Supply feed
# The engine's M7 straps, 19.2 um apart per net, cross the slice's M6 straps at these points, so the
# drop along M6 between them is counted here once.
[power]
sources.VDD = [
    ["M6", 9.6, 1.977], ["M6", 28.8, 1.977], ["M6", 48.0, 1.977], ["M6", 67.2, 1.977], ["M6", 86.4, 1.977],
    ["M6", 9.6, 7.377], ["M6", 28.8, 7.377], ["M6", 48.0, 7.377], ["M6", 67.2, 7.377], ["M6", 86.4, 7.377],
    ["M6", 9.6, 12.777], ["M6", 28.8, 12.777], ["M6", 48.0, 12.777], ["M6", 67.2, 12.777], ["M6", 86.4, 12.777],
    ["M6", 9.6, 18.177], ["M6", 28.8, 18.177], ["M6", 48.0, 18.177], ["M6", 67.2, 18.177], ["M6", 86.4, 18.177],
    ["M6", 9.6, 23.577], ["M6", 28.8, 23.577], ["M6", 48.0, 23.577], ["M6", 67.2, 23.577], ["M6", 86.4, 23.577],
    ["M6", 9.6, 28.977], ["M6", 28.8, 28.977], ["M6", 48.0, 28.977], ["M6", 67.2, 28.977], ["M6", 86.4, 28.977],
    ["M6", 9.6, 34.377], ["M6", 28.8, 34.377], ["M6", 48.0, 34.377], ["M6", 67.2, 34.377], ["M6", 86.4, 34.377],
    ["M6", 9.6, 39.777], ["M6", 28.8, 39.777], ["M6", 48.0, 39.777], ["M6", 67.2, 39.777], ["M6", 86.4, 39.777],
    ["M6", 9.6, 45.177], ["M6", 28.8, 45.177], ["M6", 48.0, 45.177], ["M6", 67.2, 45.177], ["M6", 86.4, 45.177],
    ["M6", 9.6, 50.577], ["M6", 28.8, 50.577], ["M6", 48.0, 50.577], ["M6", 67.2, 50.577], ["M6", 86.4, 50.577],
    ["M6", 9.6, 55.977], ["M6", 28.8, 55.977], ["M6", 48.0, 55.977], ["M6", 67.2, 55.977], ["M6", 86.4, 55.977],
    ["M6", 9.6, 61.377], ["M6", 28.8, 61.377], ["M6", 48.0, 61.377], ["M6", 67.2, 61.377], ["M6", 86.4, 61.377],
    ["M6", 9.6, 66.777], ["M6", 28.8, 66.777], ["M6", 48.0, 66.777], ["M6", 67.2, 66.777], ["M6", 86.4, 66.777],
    ["M6", 9.6, 72.177], ["M6", 28.8, 72.177], ["M6", 48.0, 72.177], ["M6", 67.2, 72.177], ["M6", 86.4, 72.177],
    ["M6", 9.6, 77.577], ["M6", 28.8, 77.577], ["M6", 48.0, 77.577], ["M6", 67.2, 77.577], ["M6", 86.4, 77.577],
    ["M6", 9.6, 82.977], ["M6", 28.8, 82.977], ["M6", 48.0, 82.977], ["M6", 67.2, 82.977], ["M6", 86.4, 82.977],
    ["M6", 9.6, 88.377], ["M6", 28.8, 88.377], ["M6", 48.0, 88.377], ["M6", 67.2, 88.377], ["M6", 86.4, 88.377],
    ["M6", 9.6, 93.777], ["M6", 28.8, 93.777], ["M6", 48.0, 93.777], ["M6", 67.2, 93.777], ["M6", 86.4, 93.777],
    ["M6", 9.6, 99.177], ["M6", 28.8, 99.177], ["M6", 48.0, 99.177], ["M6", 67.2, 99.177], ["M6", 86.4, 99.177],
]
sources.VSS = [
    ["M6", 19.2, 1.593], ["M6", 38.4, 1.593], ["M6", 57.6, 1.593], ["M6", 76.8, 1.593], ["M6", 96.0, 1.593],
    ["M6", 19.2, 6.993], ["M6", 38.4, 6.993], ["M6", 57.6, 6.993], ["M6", 76.8, 6.993], ["M6", 96.0, 6.993],
    ["M6", 19.2, 12.393], ["M6", 38.4, 12.393], ["M6", 57.6, 12.393], ["M6", 76.8, 12.393], ["M6", 96.0, 12.393],
    ["M6", 19.2, 17.793], ["M6", 38.4, 17.793], ["M6", 57.6, 17.793], ["M6", 76.8, 17.793], ["M6", 96.0, 17.793],
    ["M6", 19.2, 23.193], ["M6", 38.4, 23.193], ["M6", 57.6, 23.193], ["M6", 76.8, 23.193], ["M6", 96.0, 23.193],
    ["M6", 19.2, 28.593], ["M6", 38.4, 28.593], ["M6", 57.6, 28.593], ["M6", 76.8, 28.593], ["M6", 96.0, 28.593],
    ["M6", 19.2, 33.993], ["M6", 38.4, 33.993], ["M6", 57.6, 33.993], ["M6", 76.8, 33.993], ["M6", 96.0, 33.993],
    ["M6", 19.2, 39.393], ["M6", 38.4, 39.393], ["M6", 57.6, 39.393], ["M6", 76.8, 39.393], ["M6", 96.0, 39.393],
    ["M6", 19.2, 44.793], ["M6", 38.4, 44.793], ["M6", 57.6, 44.793], ["M6", 76.8, 44.793], ["M6", 96.0, 44.793],
    ["M6", 19.2, 50.193], ["M6", 38.4, 50.193], ["M6", 57.6, 50.193], ["M6", 76.8, 50.193], ["M6", 96.0, 50.193],
    ["M6", 19.2, 55.593], ["M6", 38.4, 55.593], ["M6", 57.6, 55.593], ["M6", 76.8, 55.593], ["M6", 96.0, 55.593],
    ["M6", 19.2, 60.993], ["M6", 38.4, 60.993], ["M6", 57.6, 60.993], ["M6", 76.8, 60.993], ["M6", 96.0, 60.993],
    ["M6", 19.2, 66.393], ["M6", 38.4, 66.393], ["M6", 57.6, 66.393], ["M6", 76.8, 66.393], ["M6", 96.0, 66.393],
    ["M6", 19.2, 71.793], ["M6", 38.4, 71.793], ["M6", 57.6, 71.793], ["M6", 76.8, 71.793], ["M6", 96.0, 71.793],
    ["M6", 19.2, 77.193], ["M6", 38.4, 77.193], ["M6", 57.6, 77.193], ["M6", 76.8, 77.193], ["M6", 96.0, 77.193],
    ["M6", 19.2, 82.593], ["M6", 38.4, 82.593], ["M6", 57.6, 82.593], ["M6", 76.8, 82.593], ["M6", 96.0, 82.593],
    ["M6", 19.2, 87.993], ["M6", 38.4, 87.993], ["M6", 57.6, 87.993], ["M6", 76.8, 87.993], ["M6", 96.0, 87.993],
    ["M6", 19.2, 93.393], ["M6", 38.4, 93.393], ["M6", 57.6, 93.393], ["M6", 76.8, 93.393], ["M6", 96.0, 93.393],
    ["M6", 19.2, 98.793], ["M6", 38.4, 98.793], ["M6", 57.6, 98.793], ["M6", 76.8, 98.793], ["M6", 96.0, 98.793],
]
