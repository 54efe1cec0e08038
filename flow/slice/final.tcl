# Slice final views

source [file dirname [info script]]/setup.tcl
set final $::env(FLOW_FINAL)
read_db $results/6_1_fill.odb
source $platform/setRC.tcl

# database, DEF and netlist
puts "Writing the final layout"
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

# abstract for the engine
# Every layer that the slice uses is blocked over the die, so the engine routes over it on M7 alone.
write_abstract_lef -bloat_occupied_layers $final/$design.lef

# constraints of the views, against the built tree
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc $final/$design.sdc
puts "Wrote $final/$design.{odb,def,v,lef,sdc}"
