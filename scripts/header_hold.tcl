# Slice header input hold

# Take each input from a Tcl variable, or else from HEADER_HOLD_<NAME> in the environment
foreach name {corner liberty_files netlist top spef def_file sdc_files report paths_file} {
  set variable HEADER_HOLD_[string toupper $name]
  if {![info exists $name] && [info exists ::env($variable)]} {
    set $name $::env($variable)
  }
  if {![info exists $name]} {
    error "header hold: neither the variable $name nor $variable is set"
  }
}
puts "header hold: $corner: reading $netlist and $spef"

# read cells, netlist and parasitics
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
link_design $top
read_spef $spef
report_parasitic_annotation

# read the constraints against the built tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set clock core_clk

# count the endpoints without a setup or a hold check
foreach pin [all_registers -data_pins] {
  set register_pin([get_full_name $pin]) 1
}
set all_endpoints [sta::endpoints]
set untimed 0
set untimed_registers 0
foreach pin $all_endpoints {
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr untimed
      incr untimed_registers [info exists register_pin([get_full_name $pin])]
      break
    }
  }
}
puts "header hold: $corner: unconstrained $untimed of [llength $all_endpoints] endpoints, $untimed_registers register pins"

# Return the mean of a list, 0 for none
proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the middle value of a list
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Return "min / mean / max" of a list, one decimal
proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Return the early, late and midway clock arrival of a register clock pin
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list $early $late [expr {($early + $late) / 2}]]
}

# Return the instance driving the net of an input pin, or "" at a port
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $other]
  }
  return ""
}

# Return the output pins of the tree cells above a register clock pin, nearest first
proc clock_trail {pin} {
  set trail {}
  set cell [driver_of $pin]
  while {$cell ne "" && [llength $trail] < 40} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend trail [lindex $output 0]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[lindex [split [get_full_name $input] /] end] in {A CLK}} {
        set next [driver_of $input]
      }
    }
    set cell $next
  }
  return $trail
}

# write a table with a header row and one row per list
proc table {out title columns rows} {
  set widths {}
  foreach column $columns {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $out "\n$title\n"
  puts $out $rule
  puts $out [join [lmap column $columns width $widths {format "%-*s" $width $column}] "  "]
  puts $out $rule
  foreach row $rows {
    puts $out [join [lmap field $row width $widths {format "%-*s" $width $field}] "  "]
  }
  puts $out $rule
}

# place instances and the clock pin from the DEF
set positions [dict create]
set pin_positions [dict create]
set scale 1000.0
set section ""
set pin_name ""
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set scale [expr {double($units)}]
  } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
  } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS" &&
             [regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
    dict set positions [string map {\\ ""} $name] [list [expr {$x / $scale}] [expr {$y / $scale}]]
  } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET} $line -> pin_name]} {
  } elseif {$section eq "PINS" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
    dict set pin_positions [string map {\\ ""} $pin_name] [list [expr {$x / $scale}] [expr {$y / $scale}]]
  }
}
close $def
if {![dict exists $pin_positions clk] || [dict size $positions] == 0} {
  error "header hold: $def_file gives no placed cells or no clock pin"
}
lassign [dict get $pin_positions clk] clock_x clock_y
puts "header hold: $corner: [dict size $positions] placed instances, clock pin at ($clock_x, $clock_y) um"

# Return the position of an instance in um
proc position {name} {
  if {![dict exists $::positions $name]} {
    error "header hold: $name is not placed in the DEF"
  }
  return [dict get $::positions $name]
}

# find the mean arrival and the reference register of the constraints
set mean_arrival [mean_clock_arrival $clock]
set chosen [array names ::clock_arrival::chosen $clock,*]
if {[llength $chosen] != 1} {
  error "header hold: the constraints took [llength $chosen] reference registers for $clock, not one"
}
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
lassign [clock_arrival $reference_pin] reference_early reference_late reference_mid
puts [format "header hold: %s: mean clock arrival %.1f ps, reference %s" $corner $mean_arrival \
  [get_full_name $reference_pin]]

# collect the midway arrival of every register
set register_offsets {}
set earliest {"" 1e9}
set latest {"" -1e9}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lassign [clock_arrival $pin] early late mid
  if {$early eq "" || $late eq ""} {
    continue
  }
  set offset [expr {$mid - $mean_arrival}]
  lappend register_offsets $offset
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  if {$offset < [lindex $earliest 1]} {
    set earliest [list $pin $offset]
  }
  if {$offset > [lindex $latest 1]} {
    set latest [list $pin $offset]
  }
}

# sort the header ports into groups
set groups {hdr_data hdr_port {hdr_valid hdr_start} scan_in}
set group_names {hdr_data hdr_port hdr_valid/hdr_start scan_in}
proc group_of {port} {
  set name [regsub {\[.*} [get_full_name $port] {}]
  foreach group $::groups label $::group_names {
    if {$name in $group} {
      return $label
    }
  }
  error "header hold: $name is in no port group"
}
set header_ports [get_ports {hdr_valid hdr_start hdr_port* hdr_data* scan_in*}]
puts "header hold: $corner: [llength $header_ports] header and scan input ports"

# Return the figures of every path in a report_checks file, one dict a path
# Reading the report keeps clear of path point objects, after which OpenSTA crashes in its next path search.
proc read_paths {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set paths {}
  foreach block [lrange [split [string map [list "\nStartpoint: " \x01] "\n$text"] \x01] 1 end] {
    lappend paths [read_path "Startpoint: $block"]
  }
  return $paths
}

# Return the figures of one path of a full_clock_expanded report
proc read_path {block} {
  set figures [dict create port 0.0 input 0.0 logic 0.0 wire 0.0 hold 0.0 hold_cells {}]
  set section launch
  set last_cell ""
  foreach line [split $block \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set figures start $name
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay} $line -> delay time]} {
      dict set figures start_arrival $time
      set section data
    } elseif {$section eq "summary" && [regexp {^\s*(-?[\d.]+)\s+data (arrival|required) time} $line]} {
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      dict set figures arrival $time
      set section capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> delay time]} {
      if {$section eq "capture"} {
        dict set figures edge $time
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock source latency} $line]} {
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay time]} {
      dict set figures uncertainty $delay
      set section checks
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
      dict set figures crpr $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (?:hold|setup) time} $line -> delay time]} {
      dict set figures margin $delay
    } elseif {$section eq "checks" && [regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time]} {
      dict set figures required $time
      set section summary
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $line -> slack]} {
      dict set figures slack $slack
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
      set instance [join [lrange [split $pin /] 0 end-1] /]
      if {$section eq "launch"} {
        dict set figures reference_arrival $time
      } elseif {$section eq "data"} {
        if {$cell eq "in"} {
          set kind port
        } elseif {$instance ne $last_cell} {
          set kind wire
        } elseif {[string match hold* $instance]} {
          set kind hold
          dict lappend figures hold_cells $instance
        } elseif {[string match input* $instance]} {
          set kind input
        } else {
          set kind logic
        }
        dict set figures $kind [expr {[dict get $figures $kind] + $delay}]
        dict set figures end $pin
        dict set figures register $instance
        set last_cell $instance
      } elseif {$section eq "capture"} {
        dict set figures clock_pin $pin
        dict set figures capture_time $time
      }
    } elseif {[string trim $line] ne "" &&
              ![regexp {^(Endpoint|Path Group|Path Type|\s+\(|\s*Delay|-+$|\s+-+$)} $line]} {
      dict lappend figures unread $line
    }
  }
  set keys {start reference_arrival start_arrival arrival edge uncertainty crpr margin required slack end clock_pin
    capture_time}
  foreach key $keys {
    if {![dict exists $figures $key]} {
      error "header hold: a path of the report lacks its $key: [lindex [split $block \n] 0]"
    }
  }
  if {[dict exists $figures unread]} {
    error "header hold: a line of the path report is not understood: [lindex [dict get $figures unread] 0]"
  }
  dict set figures capture [expr {[dict get $figures capture_time] - [dict get $figures edge]}]
  dict set figures group [group_of [get_ports [dict get $figures start]]]
  return $figures
}

# Return the figures of the worst path into every endpoint of a report_checks selection
proc timed_paths {delay args} {
  set file $::report.$delay.rpt
  report_checks -path_delay $delay -format full_clock_expanded -fields input_pins -digits 3 -group_path_count 100000 \
    -endpoint_path_count 1 {*}$args > $file
  set paths [read_paths $file]
  file delete $file
  return $paths
}

# time the worst hold path into every endpoint, and look for ports without one
set hold_paths [timed_paths min -from $header_ports]
set timed_ports [dict create]
set unused_ports {}
set untimed_ports {}
foreach port $header_ports {
  if {[llength [find_timing_paths -from $port -path_delay min]]} {
    dict incr timed_ports [group_of $port]
    continue
  }
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    lappend unused_ports [get_full_name $port]
  } else {
    lappend untimed_ports [get_full_name $port]
  }
}
puts "header hold: $corner: [llength $hold_paths] endpoints, [tcl::mathop::+ {*}[dict values $timed_ports]] ports\
  with a hold path, [llength $unused_ports] unconnected"

# add each path's clock and balance figures
# Every figure is counted from the mean arrival. The input delay starts at the reference
# register's early arrival, and the capture register is clocked at its late arrival.
proc balance {figures} {
  if {abs([dict get $figures reference_arrival] - $::reference_early) > 0.01} {
    error "header hold: the input delay of [dict get $figures start] does not start at the reference register's\
      early arrival"
  }
  lassign [clock_arrival [get_pins [dict get $figures clock_pin]]] early late mid
  set uncertainty [expr {[dict get $figures uncertainty] + [dict get $figures crpr]}]
  set input_delay [expr {[dict get $figures start_arrival] - $::reference_early}]
  set data [tcl::mathop::+ {*}[lmap key {port input logic wire} {dict get $figures $key}]]
  set need [expr {[dict get $figures required] - [dict get $figures arrival] + [dict get $figures hold]}]
  dict set figures capture_mid [expr {$mid - $::mean_arrival}]
  dict set figures capture_late [expr {[dict get $figures capture] - $mid}]
  dict set figures launch [expr {$::mean_arrival - $::reference_early}]
  dict set figures input_delay $input_delay
  dict set figures uncertainty $uncertainty
  dict set figures data $data
  dict set figures need $need
  set sum [expr {[dict get $figures capture] - $::reference_early + $uncertainty + [dict get $figures margin]
    - $input_delay - $data}]
  if {abs($sum - $need) > 0.05} {
    error "header hold: the balance of [dict get $figures end] adds up to $sum ps, not $need ps"
  }
  return $figures
}
set hold_paths [lmap figures $hold_paths {balance $figures}]

# find the clock branch of each capture register
# A branch is named by the nearest clock gate above the register, or by its leaf buffer. The
# enables of clock gates are timed against the gate's own clock pin and kept apart.
set branches [dict create]
set capture_cells [dict create]
foreach figures $hold_paths {
  set name [dict get $figures register]
  if {[dict exists $capture_cells $name]} {
    continue
  }
  dict set capture_cells $name [dict get $figures clock_pin]
  if {[string match ICG* [get_property [get_cells $name] ref_name]]} {
    dict lappend branches "clock gate enables" $name
    continue
  }
  set trail [clock_trail [get_pins [dict get $figures clock_pin]]]
  set branch ""
  foreach pin $trail {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set branch $cell
      break
    }
  }
  if {$branch eq ""} {
    set branch [get_cells -of_objects [lindex $trail 0]]
  }
  dict lappend branches [get_full_name $branch] $name
}

# write the report
set out [open $report w]
puts $out "Header input hold of $top at $corner"
puts $out "[string repeat = [string length "Header input hold of $top at $corner"]]\n"
puts $out "netlist      $netlist"
puts $out "parasitics   $spef"
puts $out "constraints  [join $sdc_files {, }]"

# report the clock reference
set all_registers_spread [spread $register_offsets]
set rows {}
lappend rows [list "mean clock arrival of the registers (constraints)" [format %.1f $mean_arrival]]
lappend rows [list "registers, midway arrival from the mean, min / mean / max" \
  "$all_registers_spread ([llength $register_offsets] clock pins)"]
lappend rows [list "reference register of the input delays" [get_full_name $reference_pin]]
lappend rows [list "reference early / midway / late arrival" \
  [format "%.1f / %.1f / %.1f" $reference_early $reference_mid $reference_late]]
lappend rows [list "reference early arrival from the mean (hold launch)" \
  [format %+.1f [expr {$reference_early - $mean_arrival}]]]
lappend rows [list "reference late arrival from the mean (setup launch)" \
  [format %+.1f [expr {$reference_late - $mean_arrival}]]]
lassign [position [get_full_name [get_cells -of_objects $reference_pin]]] x y
lappend rows [list "reference register at (x, y) um" [format "%.1f, %.1f" $x $y]]
if {[info exists written_reference] && $written_reference ne ""} {
  lassign [clock_arrival [get_pins $written_reference]] early late mid
  lappend rows [list "reference register of the layout's written constraints" $written_reference]
  lappend rows [list "its early / midway / late arrival from the mean" \
    [format "%+.1f / %+.1f / %+.1f" {*}[lmap time [list $early $mid $late] {expr {$time - $mean_arrival}}]]]
}
foreach {label entry} [list "earliest flop" $earliest "latest flop" $latest] {
  lassign $entry pin offset
  lassign [position [get_full_name [get_cells -of_objects $pin]]] x y
  lappend rows [list "$label, from the mean, at (x, y) um" \
    [format "%s, %+.1f, %.1f, %.1f" [get_full_name $pin] $offset $x $y]]
}
lappend rows [list "clock pin at (x, y) um" [format "%.1f, %.1f" $clock_x $clock_y]]
table $out "Clock reference (ps)" {item value} $rows

# report the capture registers by clock branch
set rows {}
set all_mid {}
foreach {branch names} $branches {
  set mids {}
  set lates {}
  set xs {}
  set ys {}
  set distances {}
  foreach name $names {
    lassign [clock_arrival [get_pins [dict get $capture_cells $name]]] early late mid
    lappend mids [expr {$mid - $mean_arrival}]
    lappend lates [expr {$late - $mid}]
    lassign [position $name] x y
    lappend xs $x
    lappend ys $y
    lappend distances [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
  }
  if {$branch eq "clock gate enables"} {
    set cell_name ""
    set place ""
  } else {
    lappend all_mid {*}$mids
    set cell_name [get_property [get_cells $branch] ref_name]
    set place [format "%.1f, %.1f" {*}[position $branch]]
  }
  lappend rows [list $branch $cell_name [llength $names] [spread $mids] [format %.1f [mean $lates]] \
    [format "%.1f to %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
    [format "%.1f to %.1f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] \
    $place [format %.1f [mean $distances]]]
}
lappend rows [list "all capture registers" "" [llength $all_mid] [spread $all_mid] "" "" "" "" ""]
table $out "Capture registers by clock branch (ps, um)" \
  {branch cell registers "midway arrival from the mean, min / mean / max" "late minus midway" "x" "y" "branch at"
    "from clock pin"} $rows

# Return the path of a list whose figure is largest, or smallest with a negative sign
proc extreme {paths key {sign 1}} {
  set best [lindex $paths 0]
  foreach figures $paths {
    if {$sign * [dict get $figures $key] > $sign * [dict get $best $key]} {
      set best $figures
    }
  }
  return $best
}

# Return how many values are under a limit
proc count_under {values limit} {
  set count 0
  foreach value $values {
    if {$value < $limit} {
      incr count
    }
  }
  return $count
}

# report the clock path of the worst hold path
set worst [extreme $hold_paths need]
set rows {}
set worst_clock_pin [get_pins [dict get $worst clock_pin]]
foreach pin [concat [lreverse [clock_trail $worst_clock_pin]] [list $worst_clock_pin]] {
  set cell [get_cells -of_objects $pin]
  lassign [clock_arrival $pin] early late mid
  lassign [position [get_full_name $cell]] x y
  lappend rows [list [get_full_name $pin] [get_property $cell ref_name] [format %.1f $early] [format %.1f $late] \
    [format "%.1f, %.1f" $x $y]]
}
table $out "Clock path to the capture register of the worst hold path (ps, um)" {pin cell early late "at (x, y)"} $rows

# Return the late minus early arrival on the last tree pin shared by two register clock pins
proc shared_pessimism {first second} {
  set trail [lmap pin [clock_trail $first] {get_full_name $pin}]
  foreach pin [clock_trail $second] {
    if {[get_full_name $pin] in $trail} {
      lassign [clock_arrival $pin] early late mid
      return [list [get_full_name $pin] [expr {$late - $early}]]
    }
  }
  return [list clk 0.0]
}

# report the hold balance of the worst and a typical path
set data_paths [lsearch -all -inline -index 0 [lmap figures $hold_paths {list [dict get $figures group] $figures}] \
  hdr_data]
set needs [lmap entry $data_paths {dict get [lindex $entry 1] need}]
set typical_need [median $needs]
set typical [lindex [lindex $data_paths [lsearch -real -exact $needs $typical_need]] 1]
set rows {}
foreach {label key sign} {
  "capture register midway arrival from the mean" capture_mid 1
  "capture register late minus midway arrival" capture_late 1
  "mean minus reference early arrival" launch 1
  "hold uncertainty and pessimism removal" uncertainty 1
  "library hold time" margin 1
  "input delay (set_input_delay -min)" input_delay -1
  "port driver (set_driving_cell)" port -1
  "input buffer" input -1
  "logic cells" logic -1
  "wires" wire -1
} {
  set row [list $label]
  foreach figures [list $worst $typical] {
    lappend row [format %+.1f [expr {$sign * [dict get $figures $key]}]]
  }
  lappend rows $row
}
lappend rows [list "padding needed (sum of the above)" {*}[lmap figures [list $worst $typical] {
  format %.1f [dict get $figures need]
}]]
lappend rows [list "hold cells on the path" {*}[lmap figures [list $worst $typical] {
  llength [dict get $figures hold_cells]
}]]
lappend rows [list "hold cell delay" [format %.1f [dict get $worst hold]] [format %.1f [dict get $typical hold]]]
lappend rows [list "hold slack" [format %.1f [dict get $worst slack]] [format %.1f [dict get $typical slack]]]
set shared {}
foreach figures [list $worst $typical] {
  lappend shared [shared_pessimism $reference_pin [get_pins [dict get $figures clock_pin]]]
}
lappend rows [list "late minus early on the tree shared with the reference" \
  {*}[lmap item $shared {format %.1f [lindex $item 1]}]]
table $out "Hold balance of the worst and a typical path (ps)" \
  [list item "worst: [dict get $worst start] to [dict get $worst end]" \
    "typical: [dict get $typical start] to [dict get $typical end]"] $rows
puts $out "\nThe tree shared with the reference register ends at [lindex $shared 0 0] for the worst path and at\
  [lindex $shared 1 0] for the typical one. Its late minus early arrival is not given back on these paths."

# report the hold paths by port group
set rows {}
set worst_slack 1e9
foreach label $group_names {
  set paths [lsearch -all -inline -index 0 [lmap figures $hold_paths {list [dict get $figures group] $figures}] $label]
  set paths [lmap entry $paths {lindex $entry 1}]
  set ports [expr {[dict exists $timed_ports $label] ? [dict get $timed_ports $label] : 0}]
  if {![llength $paths]} {
    lappend rows [list $label $ports 0 - - - - - -]
    continue
  }
  set padded [llength [lsearch -all -not -exact [lmap figures $paths {llength [dict get $figures hold_cells]}] 0]]
  set slacks [lmap figures $paths {dict get $figures slack}]
  set worst_slack [expr {min($worst_slack, [tcl::mathfunc::min {*}$slacks])}]
  lappend rows [list $label $ports [llength $paths] $padded \
    [spread [lmap figures $paths {llength [dict get $figures hold_cells]}]] \
    [spread [lmap figures $paths {dict get $figures need}]] \
    [spread [lmap figures $paths {dict get $figures hold}]] \
    [spread [lmap figures $paths {dict get $figures data}]] [spread $slacks]]
}
table $out "Hold paths into each capture endpoint, by port group (ps; min / mean / max)" \
  {ports "ports timed" endpoints "padded" "hold cells a path" "padding needed" "hold cell delay"
    "path without hold cells" "hold slack"} $rows
if {[llength $unused_ports]} {
  puts $out "\nConnected to nothing, so not timed: [join $unused_ports {, }]."
}

# count the hold cells on the timed paths and in the buffer chain behind each port
set on_paths [dict create]
foreach figures $hold_paths {
  foreach cell [dict get $figures hold_cells] {
    if {![dict exists $on_paths $cell]} {
      dict set on_paths $cell [dict get $figures group]
    }
  }
}
set chain_counts [dict create]
set chain_cells [dict create]
set delay_buffers [dict create]
set ports_by_cells [dict create]
foreach port $header_ports {
  set label [group_of $port]
  set before [expr {[dict exists $chain_counts $label] ? [dict get $chain_counts $label] : 0}]
  set net [get_nets -quiet [get_full_name $port]]
  set todo [expr {$net eq "" ? {} : [list $net]}]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[string match hold* $name]} {
        dict incr chain_counts $label
        if {$label ne "scan_in"} {
          dict incr chain_cells [get_property $cell ref_name]
        }
      } elseif {[string match input* $name]} {
        if {[string match HB* [get_property $cell ref_name]]} {
          dict incr delay_buffers $label
        }
      } else {
        continue
      }
      lappend todo [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  if {$label ne "scan_in" && $net ne "" && [llength [get_pins -quiet -of_objects $net]]} {
    dict incr ports_by_cells [expr {[dict exists $chain_counts $label] ? [dict get $chain_counts $label] - $before : 0}]
  }
}
set rows {}
set totals {0 0 0}
foreach label $group_names {
  set timed [llength [lsearch -all -exact [dict values $on_paths] $label]]
  set chain [expr {[dict exists $chain_counts $label] ? [dict get $chain_counts $label] : 0}]
  set buffers [expr {[dict exists $delay_buffers $label] ? [dict get $delay_buffers $label] : 0}]
  lappend rows [list $label $timed $chain $buffers]
  set totals [lmap total $totals value [list $timed $chain $buffers] {expr {$total + $value}}]
}
lappend rows [list total {*}$totals]
set all_hold [llength [get_cells -quiet hold*]]
table $out "Hold cells of the header inputs ($all_hold hold cells in the slice)" \
  {ports "on the timed hold paths" "in the buffer chain behind the port" "port buffers that are delay cells"} $rows
set cells [lmap {cell count} [lsort -stride 2 $chain_cells] {list $count $cell}]
puts $out "\nCells in the chains behind the hdr_ ports: [join $cells {, }]."
set ports [lmap {cells count} [lsort -integer -stride 2 $ports_by_cells] {format "%d with %d" $count $cells}]
puts $out "Connected hdr_ ports by the hold cells behind them: [join $ports {, }]."

# time setup on the same header paths
set setup_paths [timed_paths max -from $header_ports]
set rows {}
set worst_setup 1e9
foreach label $group_names {
  set paths [lsearch -all -inline -index 0 [lmap figures $setup_paths {list [dict get $figures group] $figures}] $label]
  set paths [lmap entry $paths {lindex $entry 1}]
  if {![llength $paths]} {
    continue
  }
  set slacks [lmap figures $paths {dict get $figures slack}]
  set worst_setup [expr {min($worst_setup, [tcl::mathfunc::min {*}$slacks])}]
  lappend rows [list $label [llength $paths] [spread $slacks] \
    [spread [lmap figures $paths {dict get $figures hold}]] \
    [spread [lmap figures $paths {expr {[dict get $figures slack] + [dict get $figures hold]}}]] \
    [spread [lmap figures $paths {expr {[dict get $figures capture] - $mean_arrival}}]] \
    [spread [lmap figures $paths {expr {-[dict get $figures margin]}}]]]
}
table $out "Setup on the header paths (ps; min / mean / max)" \
  {ports endpoints "setup slack" "hold cell delay" "slack without hold cells" "capture early arrival from the mean"
    "library setup time"} $rows
set setup_worst [extreme $setup_paths slack -1]
puts $out [format "\nThe worst runs from %s to %s. Its input delay of %.1f ps starts at the reference register's late\
  arrival, %+.1f ps from the mean, and its data path takes %.1f ps, %.1f ps of it in hold cells." \
  [dict get $setup_worst start] [dict get $setup_worst end] \
  [expr {[dict get $setup_worst start_arrival] - $reference_late}] [expr {$reference_late - $mean_arrival}] \
  [expr {[dict get $setup_worst arrival] - [dict get $setup_worst start_arrival]}] \
  [dict get $setup_worst hold]]

# Return {endpoint slack} of the worst path into every endpoint of the paths from some registers
proc launched_slacks {delay registers} {
  set file $::report.$delay.rpt
  report_checks -path_delay $delay -from $registers -format end -digits 3 -group_path_count 100000 \
    -endpoint_path_count 1 > $file
  set stream [open $file]
  set slacks {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin required arrival slack]} {
      lappend slacks [list $pin $slack]
    } elseif {[regexp {^\S+ \(\S+\)} $line]} {
      error "header hold: a line of the endpoint report is not understood: $line"
    }
  }
  close $stream
  file delete $file
  return $slacks
}

# time the paths that the capture registers launch
set gates [expr {[dict exists $branches "clock gate enables"] ? [dict get $branches "clock gate enables"] : {}}]
set capture_registers {}
foreach name [dict keys $capture_cells] {
  if {$name ni $gates} {
    lappend capture_registers [get_cells $name]
  }
}

# sort their endpoints into capture registers and others
# Paths between two capture registers keep their skew if every capture register moves, so they are kept apart.
set columns {}
foreach delay {min max} {
  set inside {}
  set outside {}
  foreach entry [launched_slacks $delay $capture_registers] {
    lassign $entry pin slack
    if {[dict exists $capture_cells [join [lrange [split $pin /] 0 end-1] /]]} {
      lappend inside $slack
    } else {
      lappend outside $slack
    }
  }
  lappend columns $outside $inside
}
set rows {}
lappend rows [list "endpoints" {*}[lmap column $columns {llength $column}]]
lappend rows [list "slack, min / mean / max" {*}[lmap column $columns {spread $column}]]
# The advance that frees every header input keeps the 7 ps that the route stage's hold repair leaves in hand.
set most_need [tcl::mathfunc::max {*}[lmap figures $hold_paths {dict get $figures need}]]
set advance [expr {$most_need + 7}]
foreach limit [list 10 20 30 $advance 60] {
  lappend rows [list [format "endpoints under %.1f ps" $limit] {*}[lmap column $columns {count_under $column $limit}]]
}
table $out "Paths launched by the capture registers (ps)" \
  {item "hold, to other registers" "hold, to capture registers" "setup, to other registers"
    "setup, to capture registers"} $rows

# report what a larger minimum input delay would leave short of the 7 ps margin
set rows {}
set header_paths [lmap figures $hold_paths {expr {[dict get $figures group] eq "scan_in" ? [continue] : $figures}}]
foreach delay [list 0 10 20 30 $advance] {
  set short [llength [lmap figures $header_paths {expr {[dict get $figures need] + 7 - $delay > 0 ? 1 : [continue]}}]]
  lappend rows [list [format %.1f $delay] $short [llength $header_paths]]
}
table $out "Header endpoints short of the 7 ps margin without hold cells, by minimum input delay (ps)" \
  {"set_input_delay -min" "endpoints short" "header endpoints"} $rows

# summarize for the driver
set header_chain [lindex $totals 1]
if {[dict exists $chain_counts scan_in]} {
  set header_chain [expr {$header_chain - [dict get $chain_counts scan_in]}]
}
set summary [list \
  [format "header hold: %s: mean clock arrival %.1f ps" $corner $mean_arrival] \
  [format "header hold: %s: capture registers %d, midway arrival from the mean %s ps" $corner [llength $all_mid] \
    [spread $all_mid]] \
  [format "header hold: %s: padding needed at most %.1f ps, clock advance to free it %.1f ps" $corner $most_need \
    $advance] \
  [format "header hold: %s: hold cells on the timed header paths %d, in the chains behind the hdr_ ports %d" $corner \
    [dict size $on_paths] $header_chain] \
  [format "header hold: %s: worst setup slack %.1f ps on %d endpoints" $corner $worst_setup [llength $setup_paths]] \
  [format "header hold: %s: worst hold slack %.1f ps on %d endpoints" $corner $worst_slack [llength $hold_paths]]]
puts $out ""
foreach line $summary {
  puts $out $line
  puts $line
}
close $out

# write every hold path for later reading
set tsv [open $paths_file w]
set keys {group start end need hold data slack capture_mid capture_late launch uncertainty margin port input logic wire}
puts $tsv [join [concat $keys hold_cells] \t]
foreach figures $hold_paths {
  puts $tsv [join [concat [lmap key $keys {
    set value [dict get $figures $key]
    expr {[string is double -strict $value] ? [format %.2f $value] : $value}
  }] [llength [dict get $figures hold_cells]]] \t]
}
close $tsv

# refuse a run that left ports untimed
if {[llength $untimed_ports]} {
  puts "header hold: $corner: ports with loads but no hold path: [join $untimed_ports {, }]"
  exit 1
}
puts "header hold: $corner: done"
