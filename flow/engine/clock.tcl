# Engine clock tree

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 3_3_place
keep_repairs_to_limits

# estimate clock wires on M5
# The router takes its estimates from the extraction rules instead, where the hook asks for it.
set_wire_rc -clock -layer M5
estimate_as_extracted
estimate_parasitics -placement

# build the tree
# The root at the north pin feeds a trunk along the north strip. Every slice's clock pin is a
# sink at the north centre of its slice, and its view gives the tree inside the slice, which
# the top's registers are balanced against.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# time the built tree
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Return the clock arrival at a slice's clock pin
proc slice_clock {inst} {
  return [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
}

# balance the slices' clock pins
# The tree can leave a far slice's pin some 40 ps before the others, which its header inputs,
# timed against the top's registers, cannot spare. An early pin gets buffers in front of it,
# one at a time, until it is within 10 ps of the latest.
set slices [find_slices [ord::get_db_block]]
set latest [tcl::mathfunc::max {*}[lmap inst $slices {slice_clock $inst}]]
foreach inst $slices {
  set box [[$inst findITerm clk] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yMax]]]
  for {set step 0} {$step < 4 && [slice_clock $inst] < $latest - 10} {incr step} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay -location $location
    estimate_parasitics -placement
  }
  puts [format "Clock at %s/clk: %.1f ps" [$inst getName] [slice_clock $inst]]
}

# time both modes against the balanced tree
# The constraints take the register at the mean clock arrival from the timing loaded when they
# are read, so they are read once the tree and its wires are estimated. Shift mode, in which
# every register runs on the scan clock and every input has a minimum delay of 0 from its mean
# arrival, is timed at the fast corner beside the functional mode.
set_mode func
set_mode shift
define_scene shift_FF -mode shift -liberty [lmap library [get_libs *_FF*] {get_name $library}]
estimate_parasitics -placement
foreach sdc $::env(FLOW_SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_mode func
read_constraints
set_propagated_clock [all_clocks]

# repair setup, then hold in both modes
# Hold is padded only where it misses here, and to its margin on the global routes.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_hold 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_clock
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/4_clock.timing.rpt
puts [format "4_clock: worst hold slack %.1f ps" [sta::worst_slack -min]]

save_stage 4_clock
