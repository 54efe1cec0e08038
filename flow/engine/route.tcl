# Engine routing

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 4_clock
keep_repairs_to_limits
estimate_as_extracted
set clock_tree_built 1

# Read the constraints of both modes on the wires at hand
# The constraints take the register at the mean clock arrival from the timing loaded when they
# are read, so they are read again whenever the wires change.
proc read_modes {} {
  set_mode shift
  foreach sdc $::env(FLOW_SHIFT_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set_mode func
  read_constraints
  set_propagated_clock [all_clocks]
}

# route globally
# A quarter of every layer stays free for the detailed router's vias and pin access.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $results/5_1_global_route.congestion.rpt

# time both modes on the global routes
# Shift mode, in which every register runs on the scan clock and every input has a minimum
# delay of 0 from its mean arrival, is timed at the fast corner beside the functional mode.
set_mode func
set_mode shift
define_scene shift_FF -mode shift -liberty [lmap library [get_libs *_FF*] {get_name $library}]
estimate_parasitics -global_routing
read_modes

# repair slew, setup and hold on the global routes
# Only the nets that the repair and legalization touch are routed again. Slew keeps 10% in
# hand: with less the repair keeps a wider allowance of its own for routing on every net near
# its limit, and on the same global routes it took 634 buffers at 0% against 222 at 10%.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route
puts [format "5_1_global_route: worst hold slack %.1f ps" [sta::worst_slack -min]]
save_stage 5_1_global_route

# route in detail
# The clock trunk goes first, on its own rule, and gives way last.
set trunk_nets [lmap net [concat [get_nets clk] [get_nets clock_trunk_*]] {get_name $net}]
detailed_route {*}[route_first_options $trunk_nets] -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# save before extraction, which drops the router's patches
save_stage 5_2_route

# time both modes on the extracted wires
extract_layout $results/5_2_route.def $results/5_2_route.spef
read_modes
puts [format "5_2_route extracted: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Return the spread of the slice clock pins' arrivals, the worse of SS and FF, in ps
proc pin_spread {} {
  set worst 0.0
  foreach corner {SS FF} {
    set arrivals [lmap inst $::slices {clock_pin_arrival [get_pins [$inst getName]/clk] $corner}]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
  }
  return $worst
}

# balance the trunk's pins by threshold voltage
# The trunk's routes differ from one pair net to another, and left its slice pins 6 to 7 ps
# apart at SS and FF on the extracted wires. Each half and pair buffer may take the SLVT cell of
# the same footprint, which is 2 to 3 ps faster and needs no new route. Of the 64 choices, the
# one with the smallest spread stands.
set block [ord::get_db_block]
set slices [find_slices $block]
set trunk_choice {clock_half_0 clock_half_1 clock_pair_0 clock_pair_1 clock_pair_2 clock_pair_3}
foreach name $trunk_choice {
  unset_dont_touch [get_cells $name]
  set base($name) [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property [get_cells $name] ref_name]]
}
set start [pin_spread]
set best_spread 1e9
for {set choice 0} {$choice < 64} {incr choice} {
  foreach name $trunk_choice bit {0 1 2 3 4 5} {
    set vt [expr {($choice >> $bit) & 1 ? "SL" : "L"}]
    replace_cell [get_cells $name] [lindex [get_lib_cells */[string map [list _ASAP7_75t_L _ASAP7_75t_$vt] $base($name)]] 0]
  }
  set spread [pin_spread]
  if {$spread < $best_spread - 0.05} {
    set best $choice
    set best_spread $spread
  }
}
foreach name $trunk_choice bit {0 1 2 3 4 5} {
  set vt [expr {($best >> $bit) & 1 ? "SL" : "L"}]
  replace_cell [get_cells $name] [lindex [get_lib_cells */[string map [list _ASAP7_75t_L _ASAP7_75t_$vt] $base($name)]] 0]
  set_dont_touch [get_cells $name]
}
puts [format "Trunk pins within %.1f ps, %.1f ps before, with SLVT at %s" $best_spread $start \
  [lmap name $trunk_choice {if {[string match *_SL [get_property [get_cells $name] ref_name]]} {set name} else continue}]]

# note the places of the cells
foreach inst [$block getInsts] {
  set place([$inst getName]) [$inst getLocation]
}

# repair slew and pad the ends that miss hold on the extracted wires
# The global routes foretell the clocks of a few gated branches up to 20 ps early, which
# leaves scan shift paths into them short. Read-back outputs of a slice cross it on M7 alone,
# and sign-off has read their slew 10% above the flow's extraction, so the repair keeps 15%.
global_route -start_incremental
repair_design -slew_margin 15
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
global_route -end_incremental -congestion_report_file $results/5_1_global_route.congestion.rpt
detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas
save_stage 5_2_route

# report setup and hold on extracted wires
extract_layout $results/5_2_route.def $results/5_2_route.spef
read_modes
report_stage 5_2_route
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/5_2_route.timing.rpt
puts [format "5_2_route: worst hold slack %.1f ps" [sta::worst_slack -min]]

# check the offset between the levels
set top_mean [mean_clock_arrival core_clk FF]
foreach inst $slices {
  set offset [expr {$top_mean - [slice_mean_arrival $inst]}]
  puts [format "5_2_route: the top's mean %.1f ps at FF, %+.1f ps from the registers of %s" $top_mean $offset \
    [$inst getName]]
  if {abs($offset) > $offset_window} {
    error [format "the top's mean lies %+.1f ps from the registers of %s at FF, outside +-%.1f ps" \
      $offset [$inst getName] $offset_window]
  }
}
