# Slice timing view of one corner

source [file dirname [info script]]/setup.tcl
set final $::env(FLOW_FINAL)
set corner [lindex $corners 0]
read_db $final/$design.odb
source $platform/setRC.tcl

# constraints without port drivers
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/${design}_$corner.spef
read_spef $final/${design}_$corner.spef

# write the timing model
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib
puts "Wrote $final/${design}_$corner.lib"
