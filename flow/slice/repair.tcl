# Slice repair on extracted wires

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 5_2_route
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/5_2_route.spef
puts [format "5_2_route extracted: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# note the places of the cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set place([$inst getName]) [$inst getLocation]
}

# pad the ends that miss hold
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_hold $routed_hold_margin
detailed_placement
check_placement -verbose

# unroute the nets of new and moved cells
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place($name)] && $place($name) eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Routing [dict size $nets] nets again"

# route the changed nets
global_route -end_incremental -congestion_report_file $results/5_3_repair.congestion.rpt
detailed_route -output_drc $results/5_3_repair.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas

# save before extraction, which drops the router's patches
save_stage 5_3_repair

# report setup and hold on extracted wires
extract_layout $results/5_3_repair.def $results/5_3_repair.spef
report_stage 5_3_repair
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $results/5_3_repair.timing.rpt
puts [format "5_3_repair: worst hold slack %.1f ps" [sta::worst_slack -min]]

# check the tree's insertion
set insertion [mean_clock_arrival core_clk FF]
puts [format "5_3_repair: clock insertion %.1f ps at FF, %.1f ps stated" $insertion $clock_insertion]
if {abs($insertion - $clock_insertion) > $clock_insertion_window} {
  error [format "the routed clock insertion of %.1f ps at FF lies outside %.1f +- %.1f ps" \
    $insertion $clock_insertion $clock_insertion_window]
}
