# Failing endpoint session

sta::set_thread_count $threads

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
foreach {block spef} $block_spefs {
  set copies [get_cells -hierarchical -filter "ref_name == $block"]
  if {[llength $copies] == 0} {
    error "no copy of $block in $top"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
  }
}
report_parasitic_annotation

# read the mode's constraints after the tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The SRAMs have only a typical view, so they take twice the cells' derate. The slice's
# constraints set it too, but the engine's cannot name them.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
if {[llength $srams] > 0} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# count the endpoints, and list those that lack a setup or a hold check
sta::worst_slack_cmd max
puts "CLASSES endpoints [sta::endpoint_count]"
foreach pin [all_registers -data_pins] {
  set register_pin([get_full_name $pin]) 1
}
set endpoints [sta::endpoints]
set untimed 0
set untimed_file [open $unconstrained w]
puts $untimed_file "pin\tcell\tkind\tmissing"
foreach pin $endpoints {
  set lacking {}
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend lacking $check
    }
  }
  if {$lacking eq ""} {
    continue
  }
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set cell -
    set kind port
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[info exists register_pin($name)] ? "register" : "other"}]
  }
  puts $untimed_file [join [list $name $cell $kind [join $lacking +]] "\t"]
  incr untimed
}
close $untimed_file
puts "CLASSES unconstrained $untimed of [llength $endpoints] endpoints"

# Write the worst path of every failing endpoint in each path group. A group name can hold a
# space ("gated clock"), so it is passed as a one-element list.
set rows [open $violations w]
puts $rows [join {check group slack_ps startpoint endpoint launch_clock capture_clock role} "\t"]
foreach {check delay} {setup max hold min} {
  set count 0
  foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      if {$slack >= 0} {
        continue
      }
      set clocks {}
      foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $end $property]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
      }
      puts $rows [join [list $check $group [format %.3f $slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] {*}$clocks [$end check_role]] "\t"]
      incr count
    }
  }
  puts "CLASSES rows $check $count"
  puts "CLASSES violations $check [sta::endpoint_violation_count $delay]"
}
close $rows

# report the worst path of each group
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 1 -digits 1 -format full_clock_expanded >> $report
}
puts "CLASSES done"
