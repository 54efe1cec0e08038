# Engine ECO revision

set corners FF
source [file dirname [info script]]/setup.tcl

# read the routed base engine
# The ECO changes only the inside of the slice, whose abstract is the base one, so the routed
# base database is taken whole with the ECO slice's timing views and filled as the base is.
puts "Reading the base engine $::env(FLOW_BASE)"
read_db $::env(FLOW_BASE)
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "eco: $instances instances taken from the base engine, none added or moved"

# fill every row, as the base fill stage does
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# report hold at FF in both modes on the base wires
set clock_tree_built 1
read_spef $::env(FLOW_BASE_SPEF)
read_constraints
set_propagated_clock [all_clocks]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
    foreach sdc $::env(FLOW_SHIFT_SDC) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
  }
  set worst [sta::worst_slack -min]
  set headers [find_timing_paths -path_delay min -from [get_ports hdr_*] -group_path_count 1]
  puts [format "eco %s: worst hold slack at FF %.1f ps, on the header inputs %.1f ps" $mode \
    $worst [expr {[[lindex $headers 0] slack] * 1e12}]]
}

save_stage 6_1_fill
write_verilog $results/6_1_fill.v
