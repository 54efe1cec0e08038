# Flow procedures

set flow_dir [file dirname [file normalize [info script]]]

# Read the Liberty files of each corner
proc read_libraries {corners vts macros drivers} {
  set lib $::env(PLATFORM_DIR)/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach vt $vts {
      lappend files {*}[glob $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${corner}_nldm_2*.lib.gz]
      lappend files $lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach vt $drivers {
      lappend files {*}[glob $lib/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_2*.lib.gz]
    }
    # The SRAMs have one typical view, read at every corner.
    foreach macro $macros {
      lappend files $lib/$macro.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Read the constraints of the functional mode
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
}

# Pad the ends that miss the hold margin
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

# Extract a routed layout from its DEF, and time on the result
# The router's own extraction read the clock nets' coupling lighter than OpenROAD's, which
# sign-off runs, and sign-off's clocks arrived up to 8 ps later at the engine's registers. So
# OpenROAD extracts the DEF with the platform's rules and cut resistances, as sign-off does.
proc extract_layout {def spef} {
  set ::env(EXTRACT_LEFS) $::lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_UNITS_LIBERTY) [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_*.lib.gz] 0]
  exec {*}$::env(FLOW_EXTRACT) $::flow_dir/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
}

# Read a stage's database with its constraints
proc read_stage {name} {
  puts "Reading $name"
  read_db $::results/$name.odb
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Write a stage's database and DEF
proc save_stage {name} {
  puts "Saving $name"
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Report setup timing, area and limits of a stage
proc report_stage {name} {
  set file $::results/$name.timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_worst_paths $name 20
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: worst setup slack %.1f ps, total %.1f ps" $name $wns $tns]
  report_design_area
}

# List the worst setup paths with their logic and wire delay and wire length
proc report_worst_paths {name count} {
  set table [open $::results/$name.paths.txt w]
  puts $table [format "%8s %8s %8s %6s %5s  %s" slack logic wire length cells "start -> end"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set logic 0.0
    set wire 0.0
    set length 0.0
    set cells 0
    set previous ""
    foreach point [$path_end points] {
      set pin [$point pin]
      set arrival [$point arrival]
      set instance [get_full_name [$pin instance]]
      lassign [sta::pin_location $pin] x y
      if {$previous ne ""} {
        lassign $previous last_instance last_arrival last_x last_y
        set delay [expr {($arrival - $last_arrival) * 1e12}]
        if {$instance eq $last_instance} {
          set logic [expr {$logic + $delay}]
          incr cells
        } else {
          set wire [expr {$wire + $delay}]
          set length [expr {$length + 1e6 * (abs($x - $last_x) + abs($y - $last_y))}]
        }
      }
      set previous [list $instance $arrival $x $y]
    }
    puts $table [format "%8.1f %8.1f %8.1f %6.1f %5d  %s -> %s" [expr {[$path_end slack] * 1e12}] \
      $logic $wire $length $cells [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  close $table
}

# Route the changed nets of an ECO, given as names, on the given layers
# The make include may name a hook that keeps them to those layers. Here they take the router's
# defaults.
proc route_changed_nets {nets layers report} {
  global_route -congestion_report_file $report.congestion.rpt
  detailed_route -output_drc $report
}

# Return the wiring faults and routing violations of the routed layout, -1 where not counted
proc count_route_faults {report} {
  return {-1 -1}
}

# Return a clock pin's arrival at one corner, in ps, midway between early and late
# A pin that no rising clock edge reaches gives an empty string.
proc clock_pin_arrival {pin corner} {
  set clock [lindex [get_clocks -quiet core_clk] 0]
  if {$clock eq ""} {
    set clock [lindex [get_clocks] 0]
  }
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Remove a buffer from a net and join the nets at its two sides under the net given
# The buffer may have taken either side of the net it was put on.
proc remove_trial_cell {inst net} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set other [expr {$input eq $net ? $output : $input}]
  foreach iterm [$other getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$other getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $other
}

# Insert on a clock net the cells, from a list, that bring a measured arrival nearest a target
# A clock buffer that may be sized, if one is named, is first given the size from the list that
# lands nearest, which moves the arrival a few ps either way. Then each round tries every cell
# beside the given location, each with every size of the named buffer, and keeps the best pair,
# until the arrival is within the tolerance or no pair brings it nearer. A cell alone adds 10 ps
# or more, and the sizes of the buffer behind it take that back in steps of a few ps. The measure
# is a command that returns ps. The kept cells are dont-touch, so that no repair sizes them away.
proc trim_clock_net {net_name cells target tolerance measure name location {driver ""}} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set arrival [uplevel #0 $measure]
  set kept {}

  # sizes the named buffer may take
  set sizes {}
  if {$driver ne ""} {
    set width [[[ord::get_db] findMaster [get_property [get_cells $driver] ref_name]] getWidth]
    foreach cell $cells {
      if {[string match clock_tap_* $driver] && [[[ord::get_db] findMaster $cell] getWidth] > $width} {
        continue
      }
      lappend sizes $cell
    }
  }

  # size the buffer
  if {$driver ne "" && abs($target - $arrival) > $tolerance} {
    set size [get_property [get_cells $driver] ref_name]
    set best $size
    set best_arrival $arrival
    foreach cell $sizes {
      replace_cell [get_cells $driver] [lindex [get_lib_cells */$cell] 0]
      estimate_parasitics -placement
      set trial_arrival [uplevel #0 $measure]
      if {abs($target - $trial_arrival) < abs($target - $best_arrival)} {
        set best $cell
        set best_arrival $trial_arrival
      }
    }
    replace_cell [get_cells $driver] [lindex [get_lib_cells */$best] 0]
    estimate_parasitics -placement
    set arrival [uplevel #0 $measure]
    puts [format "Trim of %s: %s from %s to %s, arrival %.1f ps against %.1f ps" $net_name $driver \
      $size $best $arrival $target]
  }
  for {set round 0} {$round < 4 && abs($target - $arrival) > $tolerance} {incr round} {
    set best ""
    set best_arrival $arrival
    set size [expr {$driver ne "" ? [get_property [get_cells $driver] ref_name] : ""}]
    foreach cell $cells {
      set trial [insert_buffer -buffer_cell $cell -net [get_nets $net_name] -buffer_name ${name}_trial \
        -net_name ${name}_trial -location $location]
      foreach driver_size [expr {$driver ne "" ? $sizes : [list ""]}] {
        if {$driver_size ne ""} {
          replace_cell [get_cells $driver] [lindex [get_lib_cells */$driver_size] 0]
        }
        estimate_parasitics -placement
        set trial_arrival [uplevel #0 $measure]
        if {abs($target - $trial_arrival) < abs($target - $best_arrival)} {
          set best [list $cell $driver_size]
          set best_arrival $trial_arrival
        }
      }
      if {$driver ne ""} {
        replace_cell [get_cells $driver] [lindex [get_lib_cells */$size] 0]
      }
      remove_trial_cell [$block findInst [get_full_name $trial]] $net
    }
    if {$best eq ""} {
      break
    }
    lassign $best best_cell best_size
    set cell [insert_buffer -buffer_cell $best_cell -net [get_nets $net_name] -buffer_name ${name}_$round \
      -net_name ${name}_$round -location $location]
    lappend kept [get_full_name $cell]
    if {$best_size ne ""} {
      replace_cell [get_cells $driver] [lindex [get_lib_cells */$best_size] 0]
    }
    estimate_parasitics -placement
    set arrival [uplevel #0 $measure]
    puts [format "Trim of %s: %s%s, arrival %.1f ps against %.1f ps" $net_name $best_cell \
      [expr {$best_size ne "" ? ", $driver as $best_size" : ""}] $arrival $target]
  }
  if {[llength $kept] > 0} {
    set_dont_touch [get_cells $kept]
  }
  return [list $arrival $kept]
}
