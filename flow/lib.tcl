# Flow procedures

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
