# Slice clock pin arrival session

# read cells and the routed engine
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
link_design $top
read_spef $spef
report_parasitic_annotation

# read the mode's constraints after the tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# count the endpoints without a setup or a hold check
foreach pin [all_registers -data_pins] {
  set register_pin([get_full_name $pin]) 1
}
set endpoints [sta::endpoints]
set untimed 0
set untimed_registers 0
foreach pin $endpoints {
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr untimed
      incr untimed_registers [info exists register_pin([get_full_name $pin])]
      break
    }
  }
}
puts "CLOCK_PINS unconstrained $untimed of [llength $endpoints] endpoints, $untimed_registers register pins"

# write the rise arrival at the clock pin of every copy of the block
set copies [get_cells -filter "ref_name == $block"]
if {[llength $copies] == 0} {
  error "no copy of $block in $top"
}
set arrivals_file [open $arrivals w]
puts $arrivals_file "pin\tclocks\tearly_ps\tlate_ps"
foreach copy $copies {
  set pin [get_pins -of_objects $copy -filter "lib_pin_name == $clock_pin"]
  if {[llength $pin] != 1} {
    puts "CLOCK_PINS no pin $clock_pin on [get_full_name $copy]"
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $arrivals_file [format "%s\t%s\t%s\t%s" [get_full_name $pin] [join $clocks ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrivals_file
puts "CLOCK_PINS arrivals $arrivals"
puts "CLOCK_PINS done"
