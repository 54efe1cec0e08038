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

# list every driver without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Write what the classes are judged by: the pin's net, its loads across the levels and the
# function of the cell's output. A partially annotated driver is followed by its loads that
# lack parasitics, two spaces in.
set drivers_file [open $unannotated w]
puts $drivers_file "kind\tpin\tcell\tnet\tloads\tfunction\tmissing_loads"
set kind ""
set drivers {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    puts $line
    set kind [string map {" " _} $kind]
    set name ""
  } elseif {$kind ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend drivers [list $kind $name]
    set missing($name) 0
  } elseif {$kind eq "partially_unannotated" && $name ne "" && [regexp {^  \S} $line]} {
    incr missing($name)
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation line not understood: $line"
  }
}
foreach driver $drivers {
  lassign $driver kind name
  set pin [get_pins -quiet $name]

  # An input port of the top drives its net as a pin does, and its cell is written as port.
  set cell {}
  if {[llength $pin] == 0} {
    foreach port [get_ports -quiet *] {
      if {[get_full_name $port] eq $name} {
        set pin [sta::find_pin $name]
        set cell port
      }
    }
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    error "driver $name names [llength $pin] pins"
  }
  if {$cell eq ""} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  set net [$pin net]
  set net_name -
  set loads 0
  if {$net ne "NULL"} {
    set net_name [get_full_name $net]
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
  }
  set function -
  if {$cell ne "port"} {
    set port [$pin liberty_port]
    set function [expr {$port eq "NULL" ? "-" : [$port function]}]
    if {$function eq ""} {
      set function -
    }
  }
  puts $drivers_file [join [list $kind [get_full_name $pin] $cell $net_name $loads $function $missing($name)] "\t"]
}
close $drivers_file
puts "FLAT unannotated [llength $drivers] $unannotated"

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

# list every endpoint that lacks a setup or a hold check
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
puts "FLAT unconstrained $untimed of [llength $endpoints] endpoints"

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
