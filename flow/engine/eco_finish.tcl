# Engine metal-only ECO, routed

set corners FF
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

# report hold at FF in both modes on the extracted wires
# This session loads the fast corner alone, because with several the generated control clock
# mixes their latencies.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_layout $::env(FLOW_ECO_DEF) $results/6_1_fill.spef
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
    foreach sdc $::env(FLOW_SHIFT_SDC) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
  }
  puts [format "ECO %s: worst hold slack at FF %.1f ps" $mode [sta::worst_slack -min]]
}

save_stage 6_1_fill
write_verilog $results/6_1_fill.v
