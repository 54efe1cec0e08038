# Engine slice budgets on the routed wires

# The route stage fails where the top's path through a slice pin needs more than the slice's
# budget. This session times the routed engine as that stage's last step does and judges it
# alone, for the check and its bad input, which reads a ports table from FLOW_SLICE_PORTS.
set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 5_2_route
set clock_tree_built 1

# Both modes' scenes take the extracted wires, so they are defined first.
set_mode func
set_mode shift
define_scene shift_FF -mode shift -liberty [lmap library [get_libs *_FF*] {get_name $library}]
read_spef $results/5_2_route.spef
foreach sdc $::env(FLOW_SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_mode func
read_constraints
set_propagated_clock [all_clocks]
hold_slice_budgets
report_slice_budgets "slice budgets check" 1
puts "slice budgets check: PASS"
