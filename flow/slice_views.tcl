# Slice abstract and timing views

source $::env(FLOW_SETUP)
set stage $::env(FLOW_STAGE)
set views $::env(FLOW_VIEWS)
set corner [lindex $corners 0]
file mkdir $views

# read the slice with its clock tree
# The constraints leave out the port drivers, because the model would count the clock port's
# driver into every arc.
set clock_tree_built 1
read_stage $stage
set_propagated_clock [all_clocks]

# extract routed wires, else estimate them from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "Extracting $stage at $corner"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  puts "Estimating the wires of $stage at $corner"
  estimate_parasitics -placement
}
report_clock_skew
puts [format "%s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# write timing view of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "Wrote $views/${design}_$corner.lib"

# write abstract once, with the slow corner
# Every layer that the slice uses is blocked over its whole outline, so the engine routes over
# it only on M7.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Wrote $views/$design.lef"
}
