# Lookup slice, settings of both revisions

# SRAMs with our own models, since the kit's 256x128 model ORs writes and the 64x28 has none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Header bits that no field uses
# These bits carry bytes 22 (low half), 23, 26 and 27 of beat 0 and bytes 54, 55, 58 and 59 of
# beat 1. For every tag and VFT case they hold reserved FCoE header bits, the SOF or FC header
# fields that no lookup uses (F_CTL, SEQ_CNT, RX_ID, parameter), so the slice reads none of them.
[[allow]]
what = "unread_input"
names = ["hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]", "hdr_data[40]", "hdr_data[41]", "hdr_data[42]", "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]", "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]", "hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]"]
reason = "bytes of the header that hold no field used by a lookup, in every tag and VFT case"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc", "constraints/port_drivers.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc", "constraints/port_drivers.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched by place after global placement"

# port drivers and loads
# The port budgets stand in constraints/slice_budgets.toml, which each configuration includes
# ahead of this file.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
