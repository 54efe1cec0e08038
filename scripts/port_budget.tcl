# Slice port budgets on the flat engine

# build and time the flat engine as the flat timing does
source [file join [file dirname [info script]] flat_timing.tcl]
set folder [file dirname $report]
set clock core_clk
if {[llength $block_spefs] != 2} {
  error "port budget: expected one hardened block, got $block_spefs"
}
set block [lindex $block_spefs 0]
set copies [lsort [lmap copy [get_cells -hierarchical -filter "ref_name == $block"] {get_full_name $copy}]]
puts "port budget: [llength $copies] copies of $block"

# Return the level of a leaf pin: a copy of the block or the top
proc level_of {name} {
  foreach copy $::copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return top
}

# Return a pin's arrival in ps, failing where the pin has none
proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "port budget: no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# Return the leaf pins of a net, as {drivers loads}, each split by level
proc leaf_pins {net} {
  set drivers {}
  set loads {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_hierarchical]} {
      continue
    }
    set level [level_of [get_full_name $pin]]
    if {[$pin is_driver]} {
      dict lappend drivers $level $pin
    }
    if {[$pin is_load]} {
      dict lappend loads $level $pin
    }
  }
  $connected finish
  return [list $drivers $loads]
}

# Return the pins of one level, none if it has none
proc at_level {pins level} {
  if {[dict exists $pins $level]} {
    return [dict get $pins $level]
  }
  return {}
}

# Return the single pin of a list, failing on none or several
proc only {pins what} {
  if {[llength $pins] != 1} {
    error "port budget: [llength $pins] $what"
  }
  return [lindex $pins 0]
}

# Return the top pin one buffer away from a pin of a top buffer or inverter, and whether the cell inverts.
# A header is walked back from the buffer's output, a result forward from its input.
proc through_buffer {pin direction} {
  set instance [$pin instance]
  set cell [only [get_lib_cells -of_objects $instance] "cells of [get_full_name $instance]"]
  if {![$cell is_buffer] && ![$cell is_inverter]} {
    error "port budget: [get_full_name $pin] is on a [$cell name], not a buffer or inverter"
  }
  if {$direction eq "header"} {
    set input [only [get_pins -of_objects $instance -filter "direction == input"] "inputs on [get_full_name $instance]"]
    lassign [leaf_pins [get_nets -of_objects $input]] drivers loads
    set next [only [at_level $drivers top] "top drivers of [get_full_name $input]"]
  } else {
    set output [only [get_pins -of_objects $instance -filter "direction == output"] "outputs on [get_full_name $instance]"]
    lassign [leaf_pins [get_nets -of_objects $output]] drivers loads
    if {[dict keys $loads] ne "top"} {
      error "port budget: [get_full_name $output] drives loads outside the top"
    }
    set next [only [at_level $loads top] "top loads of [get_full_name $output]"]
  }
  return [list $next [$cell is_inverter]]
}

# Return the engine port at the end of a buffer chain, the chain's cell count and whether it inverts
proc trace_to_port {pin direction} {
  set cells 0
  set inverting 0
  while {![$pin is_top_level_port]} {
    if {[incr cells] > 50} {
      error "port budget: no port within 50 cells of [get_full_name $pin]"
    }
    lassign [through_buffer $pin $direction] pin inverts
    set inverting [expr {$inverting ^ $inverts}]
  }
  return [list $pin $cells $inverting]
}

# Return the edge at the far end of a chain
proc far_edge {edge inverting} {
  if {!$inverting} {
    return $edge
  }
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# mean clock arrival of each level
# Take the rising-edge flops of the core clock, and leave out the SRAMs and the clock gates.
set early {}
set late {}
set top_clock_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {[lmap found [get_property $pin clocks] {get_name $found}] ne [list $clock]} {
    continue
  }
  set instance [$pin instance]
  if {[string match fakeram* [get_property $instance ref_name]]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  set level [level_of [get_full_name $pin]]
  dict lappend early $level [arrival $pin min rise]
  dict lappend late $level [arrival $pin max rise]
  dict lappend top_clock_pins $level $pin
}

# Return the driver pins of a clock pin's tree, from the pin back to the clock port
proc clock_drivers {pin} {
  set drivers {}
  while {1} {
    set driver {}
    set connected [[$pin net] connected_pin_iterator]
    while {[$connected has_next]} {
      set found [$connected next]
      if {![$found is_hierarchical] && ![$found is_top_level_port] && [$found is_driver]} {
        lappend driver $found
      }
    }
    $connected finish
    if {[llength $driver] != 1} {
      return $drivers
    }
    lappend drivers [lindex $driver 0]
    set inputs {}
    foreach found [get_pins -of_objects [[lindex $driver 0] instance] -filter "direction == input"] {
      if {[sta::is_clock $found]} {
        lappend inputs $found
      }
    }
    set pin [only $inputs "clock inputs on [get_full_name [[lindex $driver 0] instance]]"]
  }
}

# find the engine's reference register, the top register nearest the top's mean
# The engine's port delays count from its reference register, so the part of the top's tree that
# this register shares with a slice's clock pin gives its derate back to both.
set top_pins [dict get $top_clock_pins top]
set top_mean [expr {([tcl::mathop::+ {*}[dict get $early top]] + [tcl::mathop::+ {*}[dict get $late top]]) \
  / (2.0 * [llength [dict get $early top]])}]
set reference [lindex [lsort -real -index 0 [lmap pin $top_pins {
  list [expr {abs(([arrival $pin min rise] + [arrival $pin max rise]) / 2 - $top_mean)}] $pin }]] 0 1]
set reference_drivers [clock_drivers $reference]
puts "port budget: engine reference register [get_full_name $reference], [llength $reference_drivers] clock cells above it"

# The early and late clock arrival at each copy's clock pin are written beside its means, with the
# derate spread at the last clock cell that the pin shares with the engine's reference register,
# because the slice's own sign-off sees none of the spread of the engine's tree below that cell.
set means_file [open [file join $folder clock_means.tsv] w]
puts $means_file "level\tregisters\tearly_ps\tlate_ps\tmean_ps\tclock_pin_early_ps\tclock_pin_late_ps\tshared_spread_ps"
foreach level [concat top $copies] {
  if {![dict exists $early $level]} {
    error "port budget: no register of $clock in $level"
  }
  set count [llength [dict get $early $level]]
  set early_mean [expr {[tcl::mathop::+ {*}[dict get $early $level]] / $count}]
  set late_mean [expr {[tcl::mathop::+ {*}[dict get $late $level]] / $count}]
  set pin_early -
  set pin_late -
  set shared_spread -
  if {$level ne "top"} {
    set clock_pin [only [get_pins -of_objects [get_cells $level] -filter "lib_pin_name == clk"] "clk pins on $level"]
    lassign [leaf_pins [get_nets -of_objects $clock_pin]] drivers loads
    set tree_loads [at_level $loads $level]
    if {![llength $tree_loads]} {
      error "port budget: the clock of $level reaches no cell inside it"
    }
    set pin_early [format %.3f [tcl::mathfunc::min {*}[lmap load $tree_loads {arrival $load min rise}]]]
    set pin_late [format %.3f [tcl::mathfunc::max {*}[lmap load $tree_loads {arrival $load max rise}]]]
    set shared {}
    foreach driver [clock_drivers [lindex $tree_loads 0]] {
      if {$driver in $reference_drivers} {
        set shared $driver
        break
      }
    }
    if {$shared eq ""} {
      error "port budget: the clock of $level shares no cell with the engine's reference register"
    }
    set shared_spread [format %.3f [expr {[arrival $shared max rise] - [arrival $shared min rise]}]]
    puts "port budget: $level shares the clock down to [get_full_name $shared] with the reference, spread $shared_spread ps"
  }
  puts $means_file [join [list $level $count [format %.3f $early_mean] [format %.3f $late_mean] \
    [format %.3f [expr {($early_mean + $late_mean) / 2}]] $pin_early $pin_late $shared_spread] "\t"]
}
close $means_file
puts "port budget: clock means [file join $folder clock_means.tsv]"

# top side of every header and result pin of every copy
# A hierarchical pin has no timing node, so each side takes the end of the crossing wire that is
# pessimistic for it: a late header counts up to the slice's loads and an early one up to the
# top's driver, a late result counts from the slice's driver and an early one from the top's load.
set crossings_file [open [file join $folder crossings.tsv] w]
puts $crossings_file "level\tdirection\tpin\tport\tcells\ttop_max_ps\ttop_min_ps"
set counts {}
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    set name [$pin port_name]
    if {[string match hdr_* $name]} {
      set direction header
    } elseif {[string match res_* $name]} {
      set direction result
    } else {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "port budget: [get_full_name $pin] is not connected"
    }
    lassign [leaf_pins $net] drivers loads

    # A header bit that the slice leaves unused starts no path, so it is listed without figures.
    if {$direction eq "header"} {
      set driver [only [at_level $drivers top] "top drivers of [get_full_name $pin]"]
      lassign [trace_to_port $driver header] port cells inverting
      if {![llength [at_level $loads $copy]]} {
        puts $crossings_file [join [list $copy $direction $name [get_full_name $port] $cells - -] "\t"]
        dict incr counts "$copy unused"
        continue
      }
      set top_max {}
      set top_min {}
      foreach edge {rise fall} {
        set far [far_edge $edge $inverting]
        foreach load [dict get $loads $copy] {
          lappend top_max [expr {[arrival $load max $far] - [arrival $port max $edge]}]
        }
        lappend top_min [expr {[arrival $driver min $far] - [arrival $port min $edge]}]
      }
    } else {
      # Loads in its own slice do not bear on the top's part.
      set driver [only [at_level $drivers $copy] "slice drivers of [get_full_name $pin]"]
      dict unset loads $copy
      if {[dict keys $loads] ne "top"} {
        error "port budget: [get_full_name $pin] drives loads outside its slice and the top"
      }
      set load [only [at_level $loads top] "top loads of [get_full_name $pin]"]
      lassign [trace_to_port $load result] port cells inverting
      set top_max {}
      set top_min {}
      foreach edge {rise fall} {
        set far [far_edge $edge $inverting]
        lappend top_max [expr {[arrival $port max $far] - [arrival $driver max $edge]}]
        lappend top_min [expr {[arrival $port min $far] - [arrival $load min $edge]}]
      }
    }

    puts $crossings_file [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f" $copy $direction $name [get_full_name $port] $cells \
      [tcl::mathfunc::max {*}$top_max] [tcl::mathfunc::min {*}$top_min]]
    dict incr counts "$copy $direction"
  }
}
close $crossings_file
dict for {key count} $counts {
  puts "port budget: $key pins $count"
}
puts "port budget: crossings [file join $folder crossings.tsv]"
puts "BUDGET done"
