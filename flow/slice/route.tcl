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

# open the global routes for repair
# Only the nets that the repairs and legalization touch are routed again.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
global_route -start_incremental

# repair slew and load on the global routes
# The scan enable nets reach 65 flops over 150 um of thin wire, whose slew the placement's
# estimate put at a fifth of the routed one. The case on scan_en is lifted as before placement.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints

# repair setup, give area back, and repair hold
# At 909 ps the repairs size up cells on paths that end with slack to spare, and the slice rose
# to 58.4% of the area outside the SRAMs against a floorplan bound of 58%. A third of the paths
# with the most slack give theirs back to area before hold is padded.
repair_timing -setup
repair_timing -recover_power 30
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route

# route in detail
detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas

# save before extraction, which drops the router's patches
save_stage 5_2_route

# report setup and hold on extracted wires
extract_layout $results/5_2_route.def $results/5_2_route.spef
report_stage 5_2_route
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $results/5_2_route.timing.rpt
puts [format "5_2_route: worst hold slack %.1f ps" [sta::worst_slack -min]]
