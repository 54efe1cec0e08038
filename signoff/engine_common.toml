# Forwarding engine, settings of both revisions

# SRAMs inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# AXI4-Lite details that the port widths carry but the slave never uses
# The slave answers only OKAY (00) and SLVERR (10), so bit 0 of every response is 0.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose codes both have bit 0 low"

# Registers are whole words, so the byte offset within a word is ignored.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words and the slave decodes word addresses only"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc", "constraints/port_drivers.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc", "constraints/port_drivers.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched by place after global placement"
