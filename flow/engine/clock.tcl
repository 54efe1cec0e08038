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
set slice_cell BUFx12f_ASAP7_75t_L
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

# Return the left edge nearest to a given one, in um, at which a cell of a width fits in the trunk
# row beside the fixed cells already there (the well taps and the trunk's own cells)
proc free_row_place {left width} {
  set row_y [$::block micronsToDbu $::trunk_row_y]
  set taken {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
      lappend taken [list [$::block dbuToMicrons [$box xMin]] [$::block dbuToMicrons [$box xMax]]]
    }
  }
  for {set step 0} {$step < 40} {incr step} {
    foreach sign {1 -1} {
      set try [expr {$left + $sign * $step * $::site_width}]
      set free 1
      foreach span $taken {
        if {$try < [lindex $span 1] - 1e-6 && $try + $width > [lindex $span 0] + 1e-6} {
          set free 0
          break
        }
      }
      if {$free} {
        return $try
      }
    }
  }
  error [format "no free place in the trunk row near x = %.3f um" $left]
}

# Place a new buffer centred on x in the trunk row, driven by a net, and return its output net
proc trunk_buffer {name cell x input output_name} {
  set master [$::db findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  set width [$::block dbuToMicrons [$master getWidth]]
  set left [expr {round(($x - $width / 2) / $::site_width) * $::site_width}]
  set left [free_row_place $left $width]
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

# root, half, pair and slice buffers
# The root, each half buffer and each pair buffer stand over the centre of the clock pins that
# they serve, and each slice buffer over its slice's clock pin, so that every horizontal run of
# the trunk lies in the port band and each slice pin takes a straight drop from a buffer of its
# own. That buffer also balances the pins on the routed wires.
set root_net [trunk_buffer clock_root $root_cell [pin_centre $slices] $clock_net clock_trunk_root]
set trunk_nets [list $clock_net $root_net]
set trunk_cells {clock_root}
set drop_nets {}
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
      set index [lsearch -exact $slices $inst]
      set slice_net [trunk_buffer clock_slice_$index $slice_cell [pin_centre [list $inst]] $pair_net \
        clock_trunk_slice_$index]
      [$inst findITerm clk] connect $slice_net
      lappend trunk_nets $slice_net
      lappend drop_nets [$slice_net getName]
      lappend trunk_cells clock_slice_$index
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
# The runs along the row keep to M5 and M6, and the drops to the slice pins to M4 and M5. A net
# from one buffer to two slice pins once found its M6 track beside the slices, 19 um below the
# others, and a drop with a run of its own on M4 took its track anywhere in the north strip,
# whose wires below and above loaded it up to 4 fF more than another's.
set upper_nets [lmap net $trunk_nets {
  if {[$net getName] in $drop_nets} continue
  $net getName
}]
keep_trunk_layers $upper_nets M5-M6
keep_trunk_layers $drop_nets M4-M5
detailed_placement
estimate_parasitics -placement

# build the trees under the taps
# The tree builder leaves the dont-touch trunk alone and balances the top's registers against
# the slices' insertion delay from their timing views.
build_clock_trees {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean clock arrival at the registers that a net's tree reaches, in ps, and their count
# Without a corner it is the latest arrival over the corners, else the arrival at that corner.
proc tree_arrival {net {corner ""}} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$corner eq ""} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      } elseif {[set arrival [clock_pin_arrival $pin $corner]] ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [tree_arrival [$output getNet] $corner] arrival registers
        set sum [expr {$sum + $arrival * $registers}]
        incr count $registers
      }
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# Return the mean clock arrival at the registers below a net at one corner, in ps
proc tree_arrival_first {net corner} {
  lindex [tree_arrival $net $corner] 0
}

# speed the late leaves below each tap
# A tap's registers that take no clock gate are few and spread along the north strip, and the
# tree builder reaches them through BUFx4 cells over long wires, whose delay grows more from FF
# to SS than that of the gated branches. The taps are balanced at FF, where their delay cells
# leave them up to 22 ps late at SS, so such a leaf can fall outside the 45.45 ps skew window of
# the 1.1 GHz grade. Every buffer from the tap down to a leaf that arrives more than late_window
# after its tap's mean at SS is sized to the largest tree buffer.
set late_window 15.0
set late_cell BUFx12_ASAP7_75t_L

# Return the leaf nets that a clock net reaches through buffers alone
proc buffer_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      incr registers
    } elseif {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[buffer_leaves [$output getNet]]
        }
      }
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

set sized 0
foreach net $tap_nets {
  set tap_mean [tree_arrival_first $net SS]
  foreach leaf [buffer_leaves $net] {
    set arrival [lindex [tree_arrival $leaf SS] 0]
    if {$arrival - $tap_mean <= $late_window} {
      continue
    }
    set driver [[$leaf getFirstOutput] getInst]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
      if {[[$driver getMaster] getName] ne $late_cell} {
        replace_cell [get_cells [$driver getName]] $late_cell
        incr sized
      }
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL" || [$input getName] eq [$net getName]} {
        break
      }
      set driver [[$input getFirstOutput] getInst]
    }
    estimate_parasitics -placement
    puts [format "Late leaf %s: %.1f ps after the mean of %s at SS, %.1f ps after sizing" [$leaf getName] \
      [expr {$arrival - $tap_mean}] [$net getName] [expr {[lindex [tree_arrival $leaf SS] 0] - [tree_arrival_first $net SS]}]]
  }
}
detailed_placement
estimate_parasitics -placement
puts "Late leaves took $sized sized buffers"

# latency target of the top's registers
# It is the slices' mean register arrival at FF, each the top's delay to the slice's clock pin
# and the slice's mean insertion at that pin's slew, and the lead that the routed wires give the
# top's trees over this stage's estimate (tap_route_lead).
set target 0.0
foreach inst $slices {
  set arrival [slice_mean_arrival $inst]
  set target [expr {$target + $arrival}]
  puts [format "Registers of %s: %.1f ps at FF" [$inst getName] $arrival]
}
set target [expr {$target / [llength $slices] + $tap_route_lead}]
puts [format "Latency target of the top's registers: %.1f ps at FF" $target]

# bring every tap's registers to the target
# The tree builder adds no delay ahead of a shallow tree, so the taps over the north strip leave
# their registers up to 65 ps before the slices' at SS. Each tap takes whole delay cells at its
# output until it is 6 to 16 ps short at FF. The last of them, or the tap where it took none, is
# then sized, and a trim cell added where that is not enough, whose candidates' delays differ in
# steps under 2 ps. A tap takes no size wider than its own, which fills its place in the row.
set delay_cell BUFx12f_ASAP7_75t_L
set trim_cells [concat [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_L}] \
  [lmap size {12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]]
set tap_window 2.0
set delay_cells {}
foreach net $tap_nets centre $tap_centres {
  set tap [string map {clock_tap_tree_ {}} [$net getName]]
  set location [list [expr {$centre + 2 * $tap_offset}] [expr {$trunk_row_y - $row_height}]]
  lassign [tree_arrival $net FF] arrival registers
  set start $arrival
  set last ""
  for {set count 0} {$count < 8 && $target - $arrival > 16.0} {incr count} {
    unset_dont_touch [get_cells clock_tap_$tap]
    set last [insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
      -buffer_name clock_tap_delay_$tap -net_name clock_tap_delay_tree_$tap -location $location]
    lappend delay_cells $last
    set_dont_touch [get_cells clock_tap_$tap]
    estimate_parasitics -placement
    lassign [tree_arrival $net FF] arrival registers
  }
  if {$last ne ""} {
    set last [get_full_name $last]
  } else {
    set last clock_tap_$tap
  }
  unset_dont_touch [get_cells clock_tap_$tap]
  lassign [trim_clock_net [$net getName] $trim_cells $target 1.0 [list tree_arrival_first $net FF] \
    clock_tap_trim_$tap $location $last] arrival kept
  set_dont_touch [get_cells clock_tap_$tap]
  puts [format "Registers under %s: %d from %.1f to %.1f ps at FF after %d delay and %d trim cells" \
    [$net getName] $registers $start $arrival $count [llength $kept]]
  if {abs($target - $arrival) > $tap_window} {
    error [format "the registers under %s lie %.1f ps from the target at FF, over %.1f ps" \
      [$net getName] [expr {$arrival - $target}] $tap_window]
  }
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

# order the top's own scan chains by clock arrival
# The trees are final here, and the slices' chains are left alone. The order times the
# functional mode only, because shift mode clocks the flops through the same tree and open
# gates and read every scan hop's hold within 0.2 ps of it.
source [file dirname [info script]]/../scan/order.tcl

# keep the spare flops as they are
# The tree builder stops on a spare flop that is dont-touch, and the chains are ordered through
# them above, so they are marked only now. A repair had sized one up, which the spare report
# refuses.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Kept $spare_flops spare flops"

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
hold_slice_budgets

# repair setup, then hold in both modes
# Hold is padded only where it misses here, and to its margin on the global routes.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_hold 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_clock
report_slice_budgets 4_clock
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/4_clock.timing.rpt
puts [format "4_clock: worst hold slack %.1f ps" [sta::worst_slack -min]]

save_stage 4_clock
