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

# Repair slew with the scan enable free
# The router's timer gives a net that case analysis holds constant no slew of its own, so the
# scan enable's buffers went unrepaired while sign-off read 325 ps on them against the cells'
# 320 ps. The functional mode holds the enable again afterwards.
proc repair_slew {margin} {
  set_mode func
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports scan_en]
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
hold_slice_budgets

# repair slew, setup and hold on the global routes
# Only the nets that the repair and legalization touch are routed again. Slew keeps 10% in
# hand: with less the repair keeps a wider allowance of its own for routing on every net near
# its limit, and on the same global routes it took 634 buffers at 0% against 222 at 10%.
global_route -start_incremental
repair_slew 10
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route
report_slice_budgets 5_1_global_route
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
hold_slice_budgets
puts [format "5_2_route extracted: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_slice_budgets "5_2_route extracted"

# Return the arrivals at the slice clock pins at SS and FF, as a dict by corner of lists in the
# slices' order, in ps
proc pin_arrivals {} {
  set arrivals {}
  foreach corner {SS FF} {
    dict set arrivals $corner [lmap inst $::slices {clock_pin_arrival [get_pins [$inst getName]/clk] $corner}]
  }
  return $arrivals
}

# Return the spread of pin arrivals, the worse of SS and FF, in ps
proc arrival_spread {arrivals} {
  set worst 0.0
  dict for {corner values} $arrivals {
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}

# Give a trunk buffer the cell of its footprint at a threshold voltage, L or SL
proc trunk_vt {name vt} {
  set base [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property [get_cells $name] ref_name]]
  replace_cell [get_cells $name] [lindex [get_lib_cells */[string map [list _ASAP7_75t_L _ASAP7_75t_$vt] $base]] 0]
}

# balance the trunk's pins by threshold voltage
# Every slice pin has a buffer of its own, and each half, pair and slice buffer may take the SLVT
# cell of the same footprint, 2 ps faster at FF and 4 to 10 ps at SS, with the same pins, so that
# no net is routed again. The pins, the top's mean and each copy's offset at FF are timed with
# every buffer at LVT and with each alone at SLVT, and the 16,384 choices are judged from the sum
# of their moves. A slice buffer moves its copy's registers alone, and a half or pair buffer the
# taps' registers below it too, so a choice moves the offsets both ways. Of the choices that keep
# every offset within trunk_offset, the one with the smallest spread of the pins at the worse of
# SS and FF stands, and where none does, the one with the smallest offset. A choice must beat
# the last by 0.05 ps to stand, so that fewer SLVT cells win a tie. It is then timed as built.
set block [ord::get_db_block]
set slices [find_slices $block]
set buffers {clock_half_0 clock_half_1 clock_pair_0 clock_pair_1 clock_pair_2 clock_pair_3}
for {set index 0} {$index < [llength $slices]} {incr index} {
  lappend buffers clock_slice_$index
}
set index 0
foreach inst $slices {
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "clock_slice_$index"} {
    error "the clock pin of [$inst getName] is not driven by clock_slice_$index"
  }
  incr index
}

# Return the pins at SS, the pins at FF and the copies' offsets at FF, as one list in ps
proc trunk_state {} {
  set arrivals [pin_arrivals]
  set top_mean [mean_clock_arrival core_clk FF]
  set offsets [lmap inst $::slices {expr {$top_mean - [slice_mean_arrival $inst]}}]
  return [concat [dict get $arrivals SS] [dict get $arrivals FF] $offsets]
}

foreach name $buffers {
  unset_dont_touch [get_cells $name]
  trunk_vt $name L
}
set base [trunk_state]
set count [llength $slices]
set start [expr {max([tcl::mathfunc::max {*}[lrange $base 0 [expr {$count - 1}]]] - \
  [tcl::mathfunc::min {*}[lrange $base 0 [expr {$count - 1}]]], \
  [tcl::mathfunc::max {*}[lrange $base $count [expr {2 * $count - 1}]]] - \
  [tcl::mathfunc::min {*}[lrange $base $count [expr {2 * $count - 1}]]])}]
puts [format "Trunk balance: at LVT, pins %s ps at SS, %s ps at FF, offsets %s ps" \
  [join [lmap value [lrange $base 0 [expr {$count - 1}]] {format %.1f $value}] " "] \
  [join [lmap value [lrange $base $count [expr {2 * $count - 1}]] {format %.1f $value}] " "] \
  [join [lmap value [lrange $base [expr {2 * $count}] end] {format %+.1f $value}] " "]]
set moves {}
foreach name $buffers {
  trunk_vt $name SL
  set moved [trunk_state]
  trunk_vt $name L
  set move [lmap before $base after $moved {expr {$after - $before}}]
  lappend moves $move
  puts [format "Trunk balance: %s at SLVT moves the pins by %s ps at SS, %s ps at FF and the offsets by %s ps" \
    $name [join [lmap value [lrange $move 0 [expr {$count - 1}]] {format %+.1f $value}] " "] \
    [join [lmap value [lrange $move $count [expr {2 * $count - 1}]] {format %+.1f $value}] " "] \
    [join [lmap value [lrange $move [expr {2 * $count}] end] {format %+.1f $value}] " "]]
}
set best_miss 1e9
set best_spread 1e9
for {set choice 0} {$choice < (1 << [llength $buffers])} {incr choice} {
  set values $base
  set bit 0
  foreach move $moves {
    if {($choice >> $bit) & 1} {
      set values [lmap value $values step $move {expr {$value + $step}}]
    }
    incr bit
  }
  set slow [lrange $values 0 [expr {$count - 1}]]
  set fast [lrange $values $count [expr {2 * $count - 1}]]
  set offsets [lrange $values [expr {2 * $count}] end]
  set spread [expr {max([tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow], \
    [tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast])}]
  set miss [expr {max(0.0, max([tcl::mathfunc::max {*}$offsets], -[tcl::mathfunc::min {*}$offsets]) - $trunk_offset)}]
  if {$miss < $best_miss - 0.05 || ($miss < $best_miss + 0.05 && $spread < $best_spread - 0.05)} {
    set best $choice
    set best_miss $miss
    set best_spread $spread
    set best_offsets $offsets
  }
}
set bit 0
foreach name $buffers {
  trunk_vt $name [expr {($best >> $bit) & 1 ? "SL" : "L"}]
  set_dont_touch [get_cells $name]
  incr bit
}
puts [format "Trunk balance: offsets foreseen %s ps" [join [lmap value $best_offsets {format %+.1f $value}] " "]]
set built [pin_arrivals]
puts [format "Trunk pins within %.1f ps as built (%.1f ps foreseen), %.1f ps before, with SLVT at %s" \
  [arrival_spread $built] $best_spread $start [lmap name $buffers {
    if {[string match *_SL [get_property [get_cells $name] ref_name]]} {set name} else continue
  }]]

# note the places and cells of the instances
foreach inst [$block getInsts] {
  set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair slew, the slice budgets' setup and the ends that miss hold on the extracted wires
# The global routes foretell the clocks of a few gated branches up to 20 ps early, which
# leaves scan shift paths into them short. Read-back outputs of a slice cross it on M7 alone,
# and sign-off has read their slew 10% above the flow's extraction, so the repair keeps 15%.
# Setup is met everywhere else here, so its repair takes only the paths through slice pins that
# have come within the guard of the slice's own slack on the routed wires. It neither swaps pins
# nor removes buffers, which would leave routed wires on pins that changed nets.
global_route -start_incremental
repair_slew 15
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_hold $routed_hold_margin
detailed_placement
check_placement -verbose

# unroute the nets of new and moved cells
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place($name)] && $place($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
hold_slice_budgets
report_stage 5_2_route
report_slice_budgets 5_2_route 1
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

# check the spread of the slice clock pins
# The clock pin check allows 5 ps on sign-off's extraction, which has read the pins up to 0.3 ps
# apart from this one, so the route stage fails above trunk_window.
set arrivals [pin_arrivals]
foreach corner {SS FF} {
  puts [format "5_2_route: slice clock pins at %s: %s ps" $corner [join [lmap value [dict get $arrivals $corner] {format %.1f $value}] " "]]
}
set spread [arrival_spread $arrivals]
puts [format "5_2_route: slice clock pins within %.1f ps" $spread]
if {$spread > $trunk_window} {
  error [format "the slice clock pins lie %.1f ps apart on the routed wires, over %.1f ps" $spread $trunk_window]
}
