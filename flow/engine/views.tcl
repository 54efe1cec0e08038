# Engine hand-off views

source [file dirname [info script]]/setup.tcl
set views $::env(FLOW_VIEWS)
file mkdir $views
read_db $results/6_1_fill.odb
source $platform/setRC.tcl

# abstract for the chip
# A session with no corner writes the LEF alone. Every layer that the engine uses is blocked
# over the die, so the chip routes no signal across it.
if {[llength $corners] == 0} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Wrote $views/$design.lef"
  exit
}
set corner [lindex $corners 0]

# constraints without port drivers
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# extract the routed wires
# The ECO revision keeps the base routing, so it reads the base SPEF of this corner instead.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  set spef $::env(FLOW_SPEF)
} else {
  set spef $views/${design}_$corner.spef
  extract_layout $results/6_1_fill.def $spef
}
read_spef $spef

# write the timing model
puts [format "%s: slices timed by %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  $slice_views/lookup_slice_$corner.lib [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "Wrote $views/${design}_$corner.lib"
