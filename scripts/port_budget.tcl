# Slice port budget session

# build and time the design as the flat timing does
source [file join [file dirname [info script]] flat_timing.tcl]
set folder [file dirname $report]

# find the mode's clock, the one created on the clock port
set clock ""
foreach found [all_clocks] {
  if {![$found is_generated] && "clk" in [lmap source [$found sources] {get_full_name $source}]} {
    set clock [get_name $found]
  }
}
if {$clock eq ""} {
  error "port budget: no clock is created on the port clk"
}
puts [format "BUDGET clock %s period %.3f" $clock [get_property [get_clocks $clock] period]]

# Return a pin's arrival in ps, failing where the pin has none
proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "port budget: no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# Return the worst setup (max) or hold (min) slack in ps over some pins, or - where no path is timed
proc worst_slack {pins side} {
  set found {}
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend found $value
    }
  }
  if {![llength $found]} {
    return -
  }
  return [format %.3f [tcl::mathfunc::min {*}$found]]
}

# port delays as the session holds them
# The written constraints give each port's delays, and the register they count from, in a regular
# form whatever the SDC's own wording.
set written [file join $folder port_delays.sdc]
write_sdc -no_timestamp $written
set channel [open $written r]
set port_delays {}
set port_references {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
      $line -> direction value delay_clock options ports]} {
    error "port budget: written constraints line not understood: $line"
  }
  if {$delay_clock ne $clock} {
    continue
  }
  set sides {}
  foreach side {min max} {
    if {[regexp -- "(^| )-${side}( |\$)" $options] || ![regexp {(^| )-m(in|ax)( |$)} $options]} {
      lappend sides $side
    }
  }
  set from -
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> from
  foreach port $ports {
    foreach side $sides {
      dict lappend port_delays [list $port $side] $value
      dict set port_references $port $from
    }
  }
}
close $channel

# Return a port's delays on the mode's clock in ps as {max min}, failing where it has none.
# A port with separate rise and fall delays takes the larger maximum and the smaller minimum.
proc port_budget {name} {
  foreach side {max min} {
    if {![dict exists $::port_delays [list $name $side]]} {
      error "port budget: the constraints give $name no -$side delay on $::clock"
    }
  }
  return [list [tcl::mathfunc::max {*}[dict get $::port_delays [list $name max]]] \
    [tcl::mathfunc::min {*}[dict get $::port_delays [list $name min]]]]
}

# the slice alone, as its own sign-off times it
# Each data port is written with its budget and the worst setup and hold slack of the paths
# through it. A port held by case analysis, or one that no path leaves or reaches, is written
# without figures.
if {![llength $block_spefs]} {
  set ports_file [open [file join $folder ports.tsv] w]
  puts $ports_file "port\tdirection\tkind\tbudget_max_ps\tbudget_min_ps\tslack_max_ps\tslack_min_ps"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set row [list $name [get_property $port direction]]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend row constant - - - -
    } elseif {[worst_slack $pin max] eq "-" && [worst_slack $pin min] eq "-"} {
      lappend row untimed - - - -
    } else {
      lappend row timed {*}[port_budget $name] [worst_slack $pin max] [worst_slack $pin min]
    }
    puts $ports_file [join $row "\t"]
  }
  close $ports_file
  puts "port budget: ports [file join $folder ports.tsv]"
  puts "BUDGET done"
  return
}

# the flat engine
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

# Return the top pin one buffer away from a pin of a top buffer or inverter and whether the cell
# inverts, or nothing where the cell is no buffer or inverter or the chain branches there.
# An input is walked back from the buffer's output, an output forward from its input.
proc through_buffer {pin direction} {
  set instance [$pin instance]
  set cell [only [get_lib_cells -of_objects $instance] "cells of [get_full_name $instance]"]
  if {![$cell is_buffer] && ![$cell is_inverter]} {
    return {}
  }
  if {$direction eq "input"} {
    set input [only [get_pins -of_objects $instance -filter "direction == input"] "inputs on [get_full_name $instance]"]
    lassign [leaf_pins [get_nets -of_objects $input]] drivers loads
    set next [at_level $drivers top]
  } else {
    set output [only [get_pins -of_objects $instance -filter "direction == output"] "outputs on [get_full_name $instance]"]
    lassign [leaf_pins [get_nets -of_objects $output]] drivers loads
    if {[dict keys $loads] ne "top"} {
      return {}
    }
    set next [at_level $loads top]
  }
  if {[llength $next] != 1} {
    return {}
  }
  return [list $next [$cell is_inverter]]
}

# Return the engine port at the far end of the top's buffer chain at a pin, the chain's cell count
# and whether it inverts, or nothing where the chain ends at logic or a register
proc trace_to_port {pin direction} {
  set cells 0
  set inverting 0
  while {![$pin is_top_level_port]} {
    if {[incr cells] > 50} {
      error "port budget: no port within 50 cells of [get_full_name $pin]"
    }
    set step [through_buffer $pin $direction]
    if {$step eq ""} {
      return {}
    }
    lassign $step pin inverts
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
# Take the rising-edge flops of the mode's clock, and leave out the SRAMs and the clock gates.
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

# Return the arrival in ps at the clock pin that an engine port's delay counts from, as {max min}
proc port_reference {port} {
  set name [dict get $::port_references [get_full_name $port]]
  if {$name eq "-"} {
    error "port budget: the delay of [get_full_name $port] counts from no register"
  }
  set pin [get_pins $name]
  return [list [arrival $pin max rise] [arrival $pin min rise]]
}

# top side of every data pin of every copy
# Each pin is written with the worst setup and hold slack of the paths that cross it, taken at the
# slice's loads of an input and at the top's loads of an output. A pin joined to an engine port
# through the top's buffers alone has its slack moved to the engine's own reference register,
# since the session's constraints count the port's delay from a register near the mean of all
# levels. Such a pin also gets the top's part of its path, from or to the port, for the figures of
# the header and result budgets: a late input counts up to the slice's loads and an early one up
# to the top's driver, a late output counts from the slice's driver and an early one from the
# top's load.
set engine_reference [list [arrival $reference max rise] [arrival $reference min rise]]
set crossings_file [open [file join $folder crossings.tsv] w]
puts $crossings_file "level\tdirection\tkind\tpin\tfar\tcells\tengine_max_ps\tengine_min_ps\ttop_max_ps\ttop_min_ps\tslack_max_ps\tslack_min_ps"
set counts {}
set moves {}
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    set name [$pin port_name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "port budget: [get_full_name $pin] is an $direction pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "port budget: [get_full_name $pin] is not connected"
    }
    lassign [leaf_pins $net] drivers loads
    if {1 in [lmap leaf [concat {*}[dict values $drivers] {*}[dict values $loads]] {sta::is_clock $leaf}]} {
      continue
    }

    # find the pins of each side of the crossing
    if {$direction eq "input"} {
      set driver [only [at_level $drivers top] "top drivers of [get_full_name $pin]"]
      set ends [at_level $loads $copy]
      set top_end $driver
    } else {
      # Loads in its own slice do not bear on the top's part.
      set driver [only [at_level $drivers $copy] "slice drivers of [get_full_name $pin]"]
      dict unset loads $copy
      if {[llength [dict keys $loads]] > 1 || ([llength [dict keys $loads]] == 1 && [dict keys $loads] ne "top")} {
        error "port budget: [get_full_name $pin] drives loads outside its slice and the top"
      }
      set ends [at_level $loads top]
      set top_end [lindex $ends 0]
    }

    # A pin held by case analysis starts no path, nor does one that the other side leaves unused.
    set row [list $copy $direction]
    set slacks [list [worst_slack $ends max] [worst_slack $ends min]]
    set far {}
    if {[llength $ends] == 1 || $direction eq "input"} {
      set far [trace_to_port $top_end $direction]
    }
    if {[sta::pin_sim_logic_value $driver] in {0 1}} {
      lappend row constant $name "held at [sta::pin_sim_logic_value $driver]" - - - - - - -
    } elseif {![llength $ends]} {
      lappend row unused $name [get_full_name $driver] - - - - - - -
    } elseif {$slacks eq {- -}} {
      lappend row untimed $name [get_full_name $driver] - - - - - - -
    } elseif {$far eq "" || ($direction eq "output" && [llength $ends] != 1)} {
      lappend row register $name [get_full_name $top_end] - - - - - {*}$slacks
    } else {
      lassign $far port cells inverting
      lassign [port_budget [get_full_name $port]] engine_max engine_min
      set top_max {}
      set top_min {}
      foreach edge {rise fall} {
        set far_edge [far_edge $edge $inverting]
        if {$direction eq "input"} {
          foreach load $ends {
            lappend top_max [expr {[arrival $load max $far_edge] - [arrival $port max $edge]}]
          }
          lappend top_min [expr {[arrival $driver min $far_edge] - [arrival $port min $edge]}]
        } else {
          lappend top_max [expr {[arrival $port max $far_edge] - [arrival $driver max $edge]}]
          lappend top_min [expr {[arrival $port min $far_edge] - [arrival $top_end min $edge]}]
        }
      }

      # An input arrives later, and an output is required later, by the move to the engine's reference.
      lassign [port_reference $port] session_late session_early
      set late_move [expr {[lindex $engine_reference 0] - $session_late}]
      set early_move [expr {[lindex $engine_reference 1] - $session_early}]
      dict set moves [dict get $port_references [get_full_name $port]] [format "%+.1f ps late and %+.1f ps early" \
        $late_move $early_move]
      set sign [expr {$direction eq "input" ? -1 : 1}]
      lassign $slacks slack_max slack_min
      if {$slack_max ne "-"} {
        set slack_max [format %.3f [expr {$slack_max + $sign * $late_move}]]
      }
      if {$slack_min ne "-"} {
        set slack_min [format %.3f [expr {$slack_min - $sign * $early_move}]]
      }
      lappend row port $name [get_full_name $port] $cells $engine_max $engine_min \
        [format %.3f [tcl::mathfunc::max {*}$top_max]] [format %.3f [tcl::mathfunc::min {*}$top_min]] $slack_max $slack_min
    }
    puts $crossings_file [join $row "\t"]
    dict incr counts "$copy $direction [lindex $row 2]"
  }
}
close $crossings_file
dict for {key count} $counts {
  puts "port budget: $key pins $count"
}
dict for {name move} $moves {
  puts "port budget: the engine's reference register [get_full_name $reference] is clocked $move from $name,\
    which the session's port delays count from"
}
puts "port budget: crossings [file join $folder crossings.tsv]"
puts "BUDGET done"
