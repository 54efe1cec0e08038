# Flat timing session

# read cells and netlists
foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design $top

# read parasitics of the top and of every copy of each hardened block
read_spef $top_spef
puts "FLAT spef top $top_spef"
foreach {block spef} $block_spefs {
  set copies [get_cells -hierarchical -filter "ref_name == $block"]
  if {[llength $copies] == 0} {
    error "no copy of $block in $top"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
    puts "FLAT spef [get_full_name $copy] $spef"
  }
}
report_parasitic_annotation

# read the mode's constraints after the tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The SRAMs have only a typical view, so they take twice the cells' derate, as in the slice's own
# constraints. The top's constraints do not name them, since the top alone does not see them.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
if {[llength $srams] > 0} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# report worst slack and paths
foreach {check delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  puts [format "FLAT slack %s %.2f" $check [sta::time_sta_ui $slack]]
  report_checks -path_delay $delay -group_path_count 5 -digits 1 -format full_clock_expanded >> $report
  report_checks -path_delay $delay -group_path_count 100 -digits 1 -format end >> $report
}

# write the clock arrival at every register
set arrivals_file [open $arrivals w]
puts $arrivals_file "pin\tcell\tclocks\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $arrivals_file [format "%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $pin] [get_property $cell ref_name] [join $clocks ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrivals_file
puts "FLAT arrivals $arrivals"
puts "FLAT done"
