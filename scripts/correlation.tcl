# Timing correlation session

# take each input from the environment
# The flow side reads the flow's stage and its extraction through the level's own setup, as the
# final stage times it. The sign-off side reads sign-off's database, Liberty and extraction.
foreach name {side corner spef sdc_files endpoints annotation} {
  set variable CORRELATION_[string toupper $name]
  if {![info exists ::env($variable)]} {
    error "correlation: $variable is not set"
  }
  set $name $::env($variable)
}
puts "correlation: $side $corner: timing on $spef"

# read the flow's stage as its final stage does
# read_stage reads the constraints before the tree is known, so they are read again once the
# wires are in.
if {$side eq "flow"} {
  set corners $corner
  source $::env(FLOW_SETUP)
  read_stage $::env(CORRELATION_STAGE)
  set ::clock_tree_built 1
  read_spef $spef
  read_constraints
  set_propagated_clock [all_clocks]
}

# read sign-off's layout with its own settings
# Sign-off reads the parasitics before and after the constraints, because a net's reduced model
# is kept once the constraints have asked for an arrival, and a later set_load would miss it.
if {$side eq "signoff"} {
  suppress_message STA 1212
  foreach file $::env(CORRELATION_LIBERTY) {
    read_liberty $file
  }
  read_db $::env(CORRELATION_DATABASE)
  read_spef $spef
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(CORRELATION_ROOT)
  foreach file $sdc_files {
    source $file
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}

# report the clocks
foreach clock [all_clocks] {
  puts "correlation: $side $corner: clock [get_name $clock] [format %.3f [expr {[$clock period] * 1e12}]] ps"
}

# list the drivers that lack parasitics
# A driver whose pin has no net or whose net has no load is left alone, since no timed path
# crosses its wire. Any other one fails the run in the script that reads this list.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set stream [open $annotation w]
puts $stream "pin\tkind\tnet\tloads\tcell"
set kind ""
set found 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr found
    set kind [string map {" " _} $kind]
  } elseif {$kind ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      puts $stream [join [list $name $kind - - port] \t]
      continue
    }
    set net [$pin net]
    set loads 0
    set net_name -
    if {$net ne "NULL"} {
      set net_name [get_full_name $net]
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        incr loads [[$connected next] is_load]
      }
      $connected finish
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $stream [join [list $name $kind $net_name $loads $cell] \t]
  } elseif {$kind eq "partially_unannotated" && [regexp {^  \S} $line]} {
  } elseif {[string trim $line] ne ""} {
    error "correlation: report_parasitic_annotation line not understood: $line"
  }
}
close $stream
if {$found != 2} {
  error "correlation: report_parasitic_annotation gave $found of its two counts"
}

# Return the clock gate above a register clock pin through buffers alone, or -
# The flow's routed hold repair picks the registers behind a gate by the same walk.
proc gate_above {clock_pin} {
  if {[info exists ::gate_of($clock_pin)]} {
    return $::gate_of($clock_pin)
  }
  set gate -
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
  while {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
  }
  set ::gate_of($clock_pin) $gate
  return $gate
}

# Return a time of the timer in ps, or - where there is none
proc ps {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1} {
    return -
  }
  return [format %.3f [expr {$seconds * 1e12}]]
}

# note the early and late clock arrival at every register
# They are read before the paths, because reading a pin's arrival can free the path ends found.
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach {check property} {setup arrival_max_rise hold arrival_min_rise} {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set launch($check,$cell) [ps [sta::time_ui_sta $arrival]]
    }
  }
}

# Return the launch clock's arrival in ps at the clock pin of a path's start register, or -
# Setup launches on the late arrival and hold on the early one.
proc launch_arrival {start check} {
  if {[$start is_top_level_port]} {
    return -
  }
  set key $check,[get_full_name [get_cells -of_objects $start]]
  return [expr {[info exists ::launch($key)] ? $::launch($key) : "-"}]
}

# write the worst path into every endpoint
# The capture latency is the capture clock's arrival at the register clock pin less its edge, as
# the check counts it: early for setup, late for hold. The clocks of this design rise at 0, so the
# launch arrival is the launch latency.
set stream [open $endpoints w]
puts $stream [join {check endpoint slack_ps capture_latency_ps launch_latency_ps arrival_ps required_ps
  capture_clock capture_pin gate startpoint} \t]
foreach {check delay} {setup max hold min} {
  set count 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
    set capture_pin -
    set gate -
    set clock_path [$end target_clk_path]
    if {$clock_path ne "NULL" && $clock_path ne ""} {
      set pin [$clock_path pin]
      if {![$pin is_top_level_port]} {
        set capture_pin [get_full_name $pin]
        set gate [gate_above $pin]
      }
    }
    set start [get_property $end startpoint]
    puts $stream [join [list $check [get_full_name [$end pin]] [ps [$end slack]] [ps [$end target_clk_delay]] \
      [launch_arrival $start $check] [ps [$end data_arrival_time]] [ps [$end data_required_time]] $clock_name \
      $capture_pin $gate [get_full_name $start]] \t]
    incr count
  }
  puts "correlation: $side $corner: $count $check endpoints"
}
close $stream
puts "correlation: $side $corner: done"
