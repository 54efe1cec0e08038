# Slice metal-only ECO, routed

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_def $::env(FLOW_ECO_DEF)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# check the wires
lassign [count_route_faults $results/eco_check.drc.rpt] faults markers
puts "ECO: $faults wiring faults, $markers routing violations"
if {$faults != 0 || $markers != 0} {
  error "ECO: the routed change is not clean, or was not checked"
}

# time the changed paths on the extracted wires
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_layout $::env(FLOW_ECO_DEF) $results/6_1_fill.spef
report_stage eco_routed

# Report the worst setup at SS, hold at FF and slew through the used spares
set spares {}
set table [open $::env(FLOW_ECO_SPARES)]
gets $table
while {[gets $table line] >= 0} {
  lappend spares [lindex $line 0]
}
close $table
set file [open $results/eco_paths.rpt w]
set worst_setup 1e9
set worst_hold 1e9
set worst_slew 0
foreach name $spares {
  set output [get_pins -quiet $name/Y]
  if {[llength $output] == 0} {
    set output [get_pins $name/QN]
  }
  set setup [find_timing_paths -through $output -path_delay max -corner SS]
  set hold [find_timing_paths -through $output -path_delay min -corner FF]
  set slew [get_property $output slew_max]
  set setup_slack [expr {[llength $setup] ? [[lindex $setup 0] slack] * 1e12 : 1e9}]
  set hold_slack [expr {[llength $hold] ? [[lindex $hold 0] slack] * 1e12 : 1e9}]
  puts $file [format "%-28s setup SS %8.1f ps  hold FF %8.1f ps  slew %6.1f ps" $name $setup_slack $hold_slack $slew]
  set worst_setup [expr {min($worst_setup, $setup_slack)}]
  set worst_hold [expr {min($worst_hold, $hold_slack)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
}
close $file
puts [format "ECO: through the used spares, worst setup %.1f ps at SS, worst hold %.1f ps at FF, worst slew %.1f ps" \
  $worst_setup $worst_hold $worst_slew]
puts [format "ECO: whole slice, worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# check the limits that no later step can repair
# A metal change can neither resize nor buffer, so a miss on the changed paths, or a slew or
# load over Liberty's limit anywhere, stops the ECO.
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "ECO: $slew_misses slew and $load_misses load violations"
if {$worst_setup < 0 || $worst_hold < 0 || $slew_misses > 0 || $load_misses > 0} {
  error "ECO: the changed paths miss setup, hold, slew or load"
}

save_stage 6_1_fill
