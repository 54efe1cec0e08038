# Engine clock distribution

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 3_3_place
keep_repairs_to_limits
set_wire_rc -clock -layer M5
estimate_as_extracted

set block [ord::get_db_block]
set db [ord::get_db]
set slices [find_slices $block]
set clock_net [[$block findBTerm clk] getNet]
set slice_master [$db findMaster lookup_slice]

# trunk cells and rule
# Every node of a stage takes the same cell. doc/plan.rst (Clocking) derives the sizes and the
# spacing that keeps the tracks beside the trunk free. The trunk keeps each layer's minimum
# width: sign-off's extraction rules know no other width and take a wide wire at the minimum
# width's resistance, so wide trunk wires were timed 16 ps apart by the flow and sign-off.
set root_cell BUFx24_ASAP7_75t_L
set half_cell BUFx16f_ASAP7_75t_L
set pair_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set tap_offset 1.0
create_ndr -name clock_trunk -spacing {M5 0.216 M6 0.224}

# trunk row
# The buffers stand in the top row, in the port band, clear of the group fences.
set row_height 0.27
set site_width 0.054
set trunk_row_y [expr {[$block dbuToMicrons [[$block getCoreArea] yMax]] - $row_height}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [$block micronsToDbu $trunk_row_y]} {
    set trunk_orient [$row getOrient]
  }
}

# Return the mean x of the clock pins of a list of slices
proc pin_centre {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [$::block dbuToMicrons [[[$inst findITerm clk] getBBox] xCenter]]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# Place a new buffer centred on x in the trunk row, driven by a net, and return its output net
proc trunk_buffer {name cell x input output_name} {
  set master [$::db findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  set width [$::block dbuToMicrons [$master getWidth]]
  set left [expr {round(($x - $width / 2) / $::site_width) * $::site_width}]
  $inst setOrient $::trunk_orient
  $inst setLocation [$::block micronsToDbu $left] [$::block micronsToDbu $::trunk_row_y]
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $output_name]
  [$inst findITerm Y] connect $output
  return $output
}

# free the clock net
# The port keeps its net, which then drives the root alone.
set top_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne $slice_master} {
    lappend top_pins $iterm
  }
  $iterm disconnect
}

# root, half and pair buffers
# Each stage halves the slices, and its buffer stands over the centre of their clock pins.
set root_net [trunk_buffer clock_root $root_cell [pin_centre $slices] $clock_net clock_trunk_root]
set trunk_nets [list $clock_net $root_net]
set trunk_cells {clock_root}
set tap_nets {}
set tap_centres {}
for {set half 0} {$half < 2} {incr half} {
  set half_slices [lrange $slices [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [trunk_buffer clock_half_$half $half_cell [pin_centre $half_slices] $root_net \
    clock_trunk_half_$half]
  lappend trunk_nets $half_net
  lappend trunk_cells clock_half_$half
  for {set side 0} {$side < 2} {incr side} {
    set pair [expr {2 * $half + $side}]
    set pair_slices [lrange $half_slices [expr {2 * $side}] [expr {2 * $side + 1}]]
    set centre [pin_centre $pair_slices]
    set pair_net [trunk_buffer clock_pair_$pair $pair_cell $centre $half_net clock_trunk_pair_$pair]
    lappend trunk_nets $pair_net
    lappend trunk_cells clock_pair_$pair
    foreach inst $pair_slices {
      [$inst findITerm clk] connect $pair_net
    }

    # tap for the top
    # Every pair buffer drives one tap beside it, used or not, so that the pair nets load alike.
    lappend tap_nets [trunk_buffer clock_tap_$pair $tap_cell [expr {$centre + $tap_offset}] $pair_net \
      clock_tap_tree_$pair]
    lappend tap_centres $centre
    lappend trunk_cells clock_tap_$pair
  }
}

# hang the top's clock pins on the nearest tap
foreach iterm $top_pins {
  set x [$block dbuToMicrons [[$iterm getBBox] xCenter]]
  set nearest 0
  for {set tap 1} {$tap < [llength $tap_centres]} {incr tap} {
    if {abs($x - [lindex $tap_centres $tap]) < abs($x - [lindex $tap_centres $nearest])} {
      set nearest $tap
    }
  }
  $iterm connect [lindex $tap_nets $nearest]
}

# keep the trunk as built
# Repairs and the tree builder then neither size nor buffer it, and the router takes it first.
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}
keep_trunk_layers [lmap net $trunk_nets {$net getName}] M5-M6
detailed_placement
estimate_parasitics -placement

# build the trees under the taps
# The tree builder leaves the dont-touch trunk alone and balances the top's registers against
# the slices' insertion delay from their timing views.
build_clock_trees {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the slices' insertion delay from their timing view at a clock slew, in ps
# The view's latest clock tree path stands for the slice's registers.
proc slice_insertion {corner slew} {
  set file [open $::slice_views/lookup_slice_$corner.lib]
  set text [read $file]
  close $file
  regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]*)"\)} $text -> index
  regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values
  set index [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Return the mean clock arrival at the registers that a net's tree reaches, in ps, and their count
proc tree_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [tree_arrival [$output getNet]] arrival registers
        set sum [expr {$sum + $arrival * $registers}]
        incr count $registers
      }
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# latency target of the top's registers
set target 0.0
foreach inst $slices {
  set pin [get_pins [$inst getName]/clk]
  set slew [get_property $pin slew_max_rise]
  set target [expr {$target + [get_property $pin arrival_max_rise] + [slice_insertion SS $slew]}]
  puts [format "Clock at %s/clk: %.1f ps, slew %.1f ps" [$inst getName] [get_property $pin arrival_max_rise] $slew]
}
set target [expr {$target / [llength $slices]}]
puts [format "Latency target of the top's registers: %.1f ps" $target]
# bring every tap's registers to the target
# The tree builder adds no delay ahead of a shallow tree, so the taps over the north strip
# leave their registers up to 65 ps before the slices' at SS. Each tap gets delay buffers at
# its output until its registers are within half a buffer of the target.
set delay_cell BUFx12f_ASAP7_75t_L
set delay_cells {}
foreach net $tap_nets centre $tap_centres {
  set tap [string map {clock_tap_tree_ {}} [$net getName]]
  lassign [tree_arrival $net] arrival registers
  set step 15.0
  for {set count 0} {$count < 8 && $target - $arrival > $step / 2} {incr count} {
    unset_dont_touch [get_cells clock_tap_$tap]
    set cell [insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
      -buffer_name clock_tap_delay_$tap -net_name clock_tap_delay_tree_$tap \
      -location [list [expr {$centre + 2 * $tap_offset}] [expr {$trunk_row_y - $row_height}]]]
    lappend delay_cells $cell
    set_dont_touch [get_cells clock_tap_$tap]
    estimate_parasitics -placement
    set previous $arrival
    lassign [tree_arrival $net] arrival registers
    set step [expr {max($arrival - $previous, 5.0)}]
    puts [format "Registers under %s: %.1f ps" [$net getName] $arrival]
  }
  puts [format "Registers under %s: %d at %.1f ps after %d delay buffers" [$net getName] $registers $arrival $count]
}
set_dont_touch $delay_cells

# Return the registers that a net reaches through logic alone, or that reach it, by name
proc logic_registers {net direction {depth 0}} {
  set found {}
  if {$depth > 16 || [$net getSigType] in {CLOCK POWER GROUND}} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$inst getName]
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
        lappend found {*}[logic_registers $next $direction [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Return the leaf nets below the taps that clock a port register
# A leaf is a clock net whose loads are registers and clock gates only. A port register takes
# data from a functional input port or gives it to an output port, through logic alone.
proc port_leaves {} {
  set port_registers [dict create]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match scan_* [$bterm getName]]} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach name [logic_registers $net $direction] {
      dict set port_registers $name 1
    }
  }
  puts "Port registers of the top: [dict size $port_registers]"
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *clock_tap* [$net getName]]} {
      continue
    }
    set leaf 1
    set ports 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set leaf [expr {$leaf && [[$inst getMaster] isSequential]}]
        incr ports [dict exists $port_registers [$inst getName]]
      }
    }
    if {$leaf && $ports > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# bring the early port registers up to the others
# The tree builder keeps a tap's leaves within its 40 ps skew bound of each other, not of the
# other taps' registers. With the spare flops among its sinks, the east region's tree left eight
# leaves 40 to 50 ps before the mean of the top's registers, and sign-off read the port register
# of ctrl_rst_n 51 ps before the mean, over the 50 ps window that port registers must keep. A leaf
# of port registers more than half the bound before the mean gets delay buffers ahead of its
# loads until it is within half the bound. Other leaves stay, since lifting them would raise the
# mean, from which every port budget counts.
set leaf_cell BUFx4_ASAP7_75t_L
set leaf_window 20.0
set sum 0.0
set count 0
foreach net $tap_nets {
  lassign [tree_arrival $net] arrival registers
  set sum [expr {$sum + $registers * $arrival}]
  incr count $registers
}
set mean [expr {$sum / $count}]
puts [format "Top registers below the taps: %d at %.1f ps" $count $mean]
set leaf_cells {}
foreach net [port_leaves] {
  lassign [tree_arrival $net] arrival registers
  set early [expr {$mean - $arrival}]
  set location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [lmap value [[$iterm getInst] getLocation] {$block dbuToMicrons $value}]
    }
  }
  for {set step 0} {$step < 4 && $early > $leaf_window} {incr step} {
    lappend leaf_cells [insert_buffer -buffer_cell $leaf_cell -net [get_nets [$net getName]] \
      -buffer_name [$net getName]_delay -net_name [$net getName]_delayed -location $location]
    estimate_parasitics -placement
    set early [expr {$mean - [lindex [tree_arrival $net] 0]}]
  }
  if {$step > 0} {
    puts [format "Leaf %s: %d registers %.1f ps before the mean, %.1f ps after %d delay buffers" \
      [$net getName] $registers [expr {$mean - $arrival}] $early $step]
  }
}
if {[llength $leaf_cells] > 0} {
  set_dont_touch $leaf_cells
}
puts "Early leaves of port registers took [llength $leaf_cells] delay buffers"
report_clock_skew

# time both modes against the built tree
# The constraints take the register at the mean clock arrival from the timing loaded when they
# are read, so they are read once the tree and its wires are estimated. Shift mode, in which
# every register runs on the scan clock and every input has a minimum delay of 0 from its mean
# arrival, is timed at the fast corner beside the functional mode.
set_mode func
set_mode shift
define_scene shift_FF -mode shift -liberty [lmap library [get_libs *_FF*] {get_name $library}]
estimate_parasitics -placement
foreach sdc $::env(FLOW_SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_mode func
read_constraints
set_propagated_clock [all_clocks]

# repair setup, then hold in both modes
# Hold is padded only where it misses here, and to its margin on the global routes.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_hold 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_clock
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/4_clock.timing.rpt
puts [format "4_clock: worst hold slack %.1f ps" [sta::worst_slack -min]]

save_stage 4_clock
