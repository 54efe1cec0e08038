# Padding cell paths of one mode

foreach name {threads liberty_files netlist top spef sdc_files folder hold_pattern spare_pattern} {
  if {![info exists $name]} {
    error "hold classes: the session does not set $name"
  }
}
sta::set_thread_count $threads

# read cells, netlist and parasitics
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
link_design $top
read_spef $spef
puts "HOLD spef $spef"

# read the mode's constraints against the built tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Time as sign-off does: on-chip variation, with removal and gated clock checks.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the constraints asked for arrivals before the loads were
# set, and the timer keeps the reduced wire models of that moment.
read_spef $spef

# list the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
    puts $line
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ ""} $name] 1
  }
}

# note the clocks and the worst hold slack
puts "HOLD clocks [lmap clock [all_clocks] {get_name $clock}]"
puts [format "HOLD worst %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# list the padding cells
# Hold repair also sizes port buffers and rebuffers to HB delay cells, so every HB cell pads but the
# spares' own delay cells.
set padding_cells {}
set hold_count 0
set delay_count 0
set spare_count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set delay [string match HB* [get_property $cell ref_name]]
  incr delay_count $delay
  if {[regexp "^$hold_pattern\$" $name]} {
    lappend padding_cells $cell
    set padding_kind($name) hold
    incr hold_count
  } elseif {$delay && [regexp "^$spare_pattern\$" $name]} {
    incr spare_count
  } elseif {$delay} {
    lappend padding_cells $cell
    set padding_kind($name) other
  }
}
set cells_file [open [file join $folder cells.tsv] w]
puts $cells_file "cell\tkind\tmaster\tarea_um2\tinput_net\toutput_net\tloads"
foreach cell $padding_cells {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    error "hold classes: [get_full_name $cell] has [llength $input] inputs and [llength $output] outputs"
  }
  set input_net [get_nets -quiet -of_objects $input]
  set output_net [get_nets -quiet -of_objects $output]
  set loads [expr {$output_net eq "" ? 0 : [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]}]
  puts $cells_file [join [list [get_full_name $cell] $padding_kind([get_full_name $cell]) [get_property $cell ref_name] \
    [get_property [get_lib_cells -of_objects $cell] area] \
    [expr {$input_net eq "" ? "-" : [get_full_name $input_net]}] \
    [expr {$output_net eq "" ? "-" : [get_full_name $output_net]}] $loads] "\t"]
}
close $cells_file
puts "HOLD hold_cells $hold_count"
puts "HOLD padding_cells [llength $padding_cells]"
puts "HOLD delay_cells $delay_count"
puts "HOLD spare_delay_cells $spare_count"

# check the parasitics of every padding cell output
# A cell whose output wire lacks them is timed without that wire, and its padding reads short.
set bare 0
foreach cell $padding_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set output_net [get_nets -quiet -of_objects $output]
  if {$output_net ne "" && [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]] > 0
      && [dict exists $unannotated [get_full_name $output]]} {
    puts "HOLD unannotated [get_full_name $output]"
    incr bare
  }
}
puts "HOLD unannotated_padding_outputs $bare"

# list the endpoints that each padding cell reaches
set fanout_file [open [file join $folder fanout.tsv] w]
puts $fanout_file "cell\tendpoint\tmaster"
foreach cell $padding_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach endpoint [get_fanout -from $output -endpoints_only -flat -trace_arcs timing] {
    set master port
    if {![get_property $endpoint is_port]} {
      set master [get_property [get_cells -of_objects $endpoint] ref_name]
    }
    puts $fanout_file "[get_full_name $cell]\t[get_full_name $endpoint]\t$master"
  }
}
close $fanout_file

# list the registers behind clock gates
# A register is gated when buffers alone lead from its clock pin up to a clock gate's output.
set gated_file [open [file join $folder gated.tsv] w]
puts $gated_file "clock_pin\tgate"
set gated 0
foreach clock_pin [all_registers -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
  while {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      puts $gated_file "[get_full_name $clock_pin]\t[get_full_name $cell]"
      incr gated
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
  }
}
close $gated_file
puts "HOLD gated $gated"

# write the clock arrival and the leaf driver of every register clock pin
set arrivals_file [open [file join $folder arrivals.tsv] w]
puts $arrivals_file "pin\tearly_ps\tlate_ps\tleaf"
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  set leaf [expr {[llength $driver] == 1 ? [get_full_name [get_cells -of_objects $driver]] : "-"}]
  if {[string is double -strict $early] && [string is double -strict $late]} {
    puts $arrivals_file [format "%s\t%.3f\t%.3f\t%s" [get_full_name $pin] $early $late $leaf]
  }
}
close $arrivals_file

# list every register pin that lacks a setup or a hold check
foreach pin [all_registers -data_pins] {
  set register_pin([get_full_name $pin]) 1
}
set endpoints [sta::endpoints]
set untimed 0
set untimed_file [open [file join $folder unconstrained.tsv] w]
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
puts "HOLD unconstrained $untimed of [llength $endpoints] endpoints"

# report the worst hold path through each padding cell
# Each report follows a line naming its cell, so that a cell without a path shows as such. The
# clock paths are not expanded, because the expanded launch path of an input port that counts from
# a register of a generated clock lacks that register and the input delay.
set report [file join $folder padded.rpt]
close [open $report w]
foreach cell $padding_cells {
  set stream [open $report a]
  puts $stream "PADDING_CELL [get_full_name $cell]"
  close $stream
  report_checks -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay min \
    -format full_clock -fields input_pins -digits 3 >> $report
}
puts "HOLD paths $report"

# note the hold slack of every endpoint with its padding
foreach pin $endpoints {
  set padded([get_full_name $pin]) [get_property $pin slack_min]
}

# Take the padding out by giving each padding cell and the wire behind it no delay. The wire ahead
# of the first cell of a chain stays, and stands for the wire that the repair cut.
foreach cell $padding_cells {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set_assigned_delay -cell -from $input -to $output 0
  set output_net [get_nets -quiet -of_objects $output]
  if {$output_net ne ""} {
    foreach load [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
      set_assigned_delay -net -from $output -to $load 0
    }
    foreach port [get_ports -quiet -of_objects $output_net] {
      set_assigned_delay -net -from $output -to $port 0
    }
  }
}
puts [format "HOLD worst unpadded %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# write the hold slack of every endpoint with and without the padding
set endpoints_file [open [file join $folder endpoints.tsv] w]
puts $endpoints_file "pin\tpadded_ps\tunpadded_ps"
foreach pin $endpoints {
  set name [get_full_name $pin]
  set unpadded [get_property $pin slack_min]
  if {![string is double -strict $padded($name)] || ![string is double -strict $unpadded]
      || abs($padded($name)) > 1e6 || abs($unpadded) > 1e6} {
    continue
  }
  puts $endpoints_file [format "%s\t%.3f\t%.3f" $name $padded($name) $unpadded]
}
close $endpoints_file

# write the worst hold path through each padding cell without the padding
set through_file [open [file join $folder through.tsv] w]
puts $through_file "cell\tendpoint\tunpadded_ps"
foreach cell $padding_cells {
  set worst ""
  foreach path [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay min] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst ne ""} {
    puts $through_file [format "%s\t%s\t%.3f" [get_full_name $cell] $endpoint $worst]
  }
}
close $through_file
puts "HOLD done"
