# Engine ECO reference netlist

set corners SS
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco_spares.tcl
source [file dirname [info script]]/revision.tcl

# read the base revision's synthesized netlist
read_verilog $::env(FLOW_BASE_NETLIST)
link_design $design
set block [ord::get_db_block]

# set the ECO revision's field, as the layout does
set_revision $block $::env(FLOW_REVISION)
write_verilog $::env(FLOW_NETLIST)
puts "Wrote $::env(FLOW_NETLIST)"
