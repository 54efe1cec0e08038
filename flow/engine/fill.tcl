# Engine fill

set corners FF
source [file dirname [info script]]/setup.tcl
read_stage 5_2_route

# fill every row
# Decap cells are left out, because their M1 shapes can break spacing to the routed pin access.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 6_1_fill
write_verilog $results/6_1_fill.v

# Report hold at FF on the extracted wires, in one mode
proc report_hold {mode} {
  set file $::results/6_1_fill.hold_$mode.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $file
  report_checks -path_delay min -group_path_count 200 -format end -digits 1 >> $file
  set worst [sta::worst_slack -min]
  set headers [find_timing_paths -path_delay min -from [get_ports hdr_*] -group_path_count 1]
  puts [format "6_1_fill %s: worst hold slack at FF %.1f ps, on the header inputs %.1f ps" $mode $worst \
    [expr {[[lindex $headers 0] slack] * 1e12}]]
}

# report hold at FF in both modes
# This session loads the fast corner alone, because with several the generated control clock
# mixes their latencies. The fill leaves the wires of the route stage as they were extracted.
set clock_tree_built 1
read_spef $results/5_2_route.spef
read_constraints
set_propagated_clock [all_clocks]
report_hold func
set_mode shift
foreach sdc $::env(FLOW_SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_hold shift
