# Slice clock tree

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 3_3_place

# clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# build the tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# time ports against the built tree
# The constraints count port budgets from the mean clock arrival once the tree is built.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# repair setup, then hold at both corners
# Hold takes the delay cells, which the small-cell bar of the placement keeps out. It keeps 5 ps
# in hand, because flat timing at the engine reads hold inside a block 4 to 6 ps worse.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_clock
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $results/4_clock.timing.rpt
puts [format "4_clock: worst hold slack %.1f ps at FF" [sta::worst_slack -min]]

save_stage 4_clock
