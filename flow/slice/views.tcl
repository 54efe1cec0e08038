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
extract_layout $final/$design.def $final/${design}_$corner.spef

# note the registers' mean clock arrival behind a sharp edge at the clock pin
set mean [mean_clock_arrival core_clk]
set file [open $final/${design}_$corner.mean w]
puts $file [format %.3f $mean]
close $file
puts [format "%s: mean clock arrival of the registers %.1f ps" $corner $mean]

# write the timing model
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib
puts "Wrote $final/${design}_$corner.lib"
