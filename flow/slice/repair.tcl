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
# The global routes foretell hold up to 5 ps better than the extracted wires give it, and the
# sign-off extraction reads it about 2 ps under this one. The ends are held to 7 ps here, so
# that the 5 ps kept for flat timing at the engine stand at sign-off.
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_hold 7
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_repair.spef
read_spef $results/5_3_repair.spef
report_stage 5_3_repair
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $results/5_3_repair.timing.rpt
puts [format "5_3_repair: worst hold slack %.1f ps" [sta::worst_slack -min]]
