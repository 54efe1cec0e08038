# Engine routing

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

# repair slew, setup and hold on the global routes
# Only the nets that the repair and legalization touch are routed again. The long read-back
# and update wires read up to 10% more slew once extracted, so slew keeps that in hand. Hold
# pads only the ends that miss, as at the clock tree.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin -0.01
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route

# route in detail
detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

# save before extraction, which drops the router's patches
save_stage 5_2_route

# report setup and hold on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
report_stage 5_2_route
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $results/5_2_route.timing.rpt
puts [format "5_2_route: worst hold slack %.1f ps" [sta::worst_slack -min]]
