# Slice ECO reference netlist

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco_edit.tcl
source $::env(FLOW_PATCH)

# read the base revision's synthesized netlist
read_verilog $::env(FLOW_BASE_NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
set cells_before [llength [$block getInsts]]

# apply the patch that the layout takes
set touched [dict create]
apply_eco_patch
set cells_after [llength [$block getInsts]]
puts "ECO reference: $cells_before cells before, $cells_after after,\
  [llength $added] added, [llength $eco_removed] removed, [llength $eco_reconnections] pins reconnected"

write_verilog $::env(FLOW_NETLIST)
puts "Wrote $::env(FLOW_NETLIST)"
