# Engine slice budgets on the routed wires

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 5_2_route
set clock_tree_built 1

# define both modes' scenes before the extracted wires, so that each scene takes them
set_mode func
set_mode shift
define_scene shift_FF -mode shift -liberty [lmap library [get_libs *_FF*] {get_name $library}]
read_spef $results/5_2_route.spef

# read both modes as the route stage does
foreach sdc $::env(FLOW_SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_mode func
read_constraints
set_propagated_clock [all_clocks]

# hold and judge the pins as the route stage's last step does
hold_slice_budgets
report_slice_budgets "slice budgets check" 1
puts "slice budgets check: PASS"
