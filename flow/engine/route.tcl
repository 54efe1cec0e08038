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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
read_modes
puts [format "5_2_route extracted: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# note the places of the cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set place([$inst getName]) [$inst getLocation]
}

# repair slew and pad the ends that miss hold on the extracted wires
# The global routes foretell the clocks of a few gated branches up to 20 ps early, which
# leaves scan shift paths into them short. Read-back outputs of a slice cross it on M7 alone,
# and sign-off has read their slew 10% above the flow's extraction, so the repair keeps 15%.
global_route -start_incremental
repair_design -slew_margin 15

# widen the hold margin behind the clock gates
# Sign-off's extraction has read the clock behind a top clock gate up to 6 ps later than this
# one (the read-back chain's link 3), which left scan links into it 2 ps short at FF. For this
# repair the registers behind a gate take that much more hold uncertainty in both modes.
set gated_clock_pins {}
foreach clock_pin [all_registers -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  while {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend gated_clock_pins $clock_pin
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
}
puts "Holding [llength $gated_clock_pins] registers behind clock gates to $gated_hold_extra ps more"
foreach mode {shift func} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $gated_hold_extra}] $gated_clock_pins
}
repair_hold $routed_hold_margin
foreach mode {shift func} {
  set_mode $mode
  unset_clock_uncertainty -hold $gated_clock_pins
}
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
read_modes
report_stage 5_2_route
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/5_2_route.timing.rpt
puts [format "5_2_route: worst hold slack %.1f ps" [sta::worst_slack -min]]
