# Slice routing

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 4_clock
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# route globally
# A quarter of every layer stays free for the detailed router's vias and pin access.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $results/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing

# repair setup and hold on the global routes
# Only the nets that the repair and legalization touch are routed again.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route

# route in detail
detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas

# report setup and hold on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_2_route
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $results/5_2_route.timing.rpt
puts [format "5_2_route: worst hold slack %.1f ps" [sta::worst_slack -min]]

save_stage 5_2_route
