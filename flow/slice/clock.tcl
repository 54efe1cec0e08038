# Slice clock tree

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 3_3_place

# clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# detach the SRAM clock pins
# The tree builder puts the SRAMs on a tree of their own, which clocked them about 140 ps before the
# registers and made the register tree about 45 ps longer, so every input port needed more hold
# padding. The SRAMs are hung on the register tree once it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}
puts "Detached [llength $srams] SRAM clock pins"

# build the tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# order the scan chains by clock arrival
# The spare flops are marked dont-touch only afterwards, because the database refuses to
# connect a pin of a dont-touch instance.
source [file dirname [info script]]/../scan/order.tcl

# keep the spare flops as they are
# The tree builder stops on a spare flop that is dont-touch, so they are marked only now. A repair
# had sized one up, which the spare report refuses.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Kept $spare_flops spare flops"

# Return the net that feeds a cell's input pin
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return 1 if a net is reached from the clock port through buffers alone
proc ungated {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [input_net $driver]
  }
  return [expr {$net ne "NULL"}]
}

# find the leaf buffers outside the clock gates
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && [ungated [input_net $inst]]} {
    lappend leaves $inst
  }
}

# hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed where the nearest ungated leaf
# buffer is fed, so it is clocked with the registers and never through a clock gate.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set clearance [$block micronsToDbu 1.5]
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest $leaf
    }
  }
  set name clkbuf_sram_[regsub -all {\W} [$sram getName] _]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $nearest]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set box [$sram getBBox]
  set x [expr {$pin_x < [$box xCenter] ? [$box xMin] - 2 * $clearance : [$box xMax] + $clearance}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked beside %s, %.1f um away" [$sram getName] [$nearest getName] [$block dbuToMicrons $distance]]
}
global_connect
detailed_placement

# time ports against the built tree
# The constraints count port budgets from the mean clock arrival once the tree is built.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# bring the tree to its stated insertion
# The slice's budgets count from its mean clock arrival, and the top builds its taps to the same
# figure, so the two levels stay within their trims of each other. The tree builder lands some
# ps early, and a buffer or two at the root make up the rest.
set root [$block findInst clkbuf_0_clk]
set root_location [lmap value [$root getLocation] {$block dbuToMicrons $value}]
set root_cells [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_L}]
lassign [trim_clock_net [[[$block findBTerm clk] getNet] getName] $root_cells $clock_insertion_placed 1.0 \
  {mean_clock_arrival core_clk FF} clock_trim $root_location clkbuf_0_clk] insertion trim_cells
puts [format "Clock insertion %.1f ps at FF, %.1f ps stated for the placed tree, %d trim cells" \
  $insertion $clock_insertion_placed [llength $trim_cells]]
if {abs($insertion - $clock_insertion_placed) > $clock_insertion_placed_window} {
  error [format "the clock insertion of %.1f ps at FF lies outside %.1f +- %.1f ps" \
    $insertion $clock_insertion_placed $clock_insertion_placed_window]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

# repair setup, then hold at both corners
# Hold takes the delay cells, which the small-cell bar of the placement keeps out.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_clock
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $results/4_clock.timing.rpt
puts [format "4_clock: worst hold slack %.1f ps at FF" [sta::worst_slack -min]]

save_stage 4_clock
