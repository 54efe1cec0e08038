# Engine update bus repeaters

set block [ord::get_db_block]
set slices [find_slices $block]
set repeater_cell BUFx4_ASAP7_75t_L
set channel_top [expr {[ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]] - 0.27}]

# Return the centre of the channel west of a slice in microns, the west margin for slice 0
proc channel_x {index} {
  set box [[lindex $::slices $index] getBBox]
  if {$index == 0} {
    set west [[$::block getCoreArea] xMin]
  } else {
    set west [[[lindex $::slices [expr {$index - 1}]] getBBox] xMax]
  }
  return [ord::dbu_to_microns [expr {($west + [$box xMin]) / 2}]]
}

# Return the x of a pin in microns
proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [ord::dbu_to_microns $x]
}

# find the update nets and the slices that they feed
# Stage g drives its group's two slices and the next stage to the west. Each net runs west
# along the north strip and drops down the channel west of each slice that it feeds.
set update_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set taps {}
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_x [pin_x $iterm]
    } elseif {[[[$iterm getInst] getMaster] isBlock] && [string match upd_* [[$iterm getMTerm] getName]]} {
      lappend taps [lsearch -exact $slices [$iterm getInst]]
    }
  }
  if {[llength $taps] > 0 && $driver_x ne ""} {
    lappend update_nets [list $net $driver_x [lsort -integer -unique $taps]]
  }
}

# repeat each net at the top of each channel that it drops into
# The repeaters go in from the west, each in front of the slice pin in its channel and every
# load beyond it, so a stage drives one repeater a channel and a repeater drives the next. A
# tap east of the driver needs none.
set count 0
foreach entry $update_nets {
  lassign $entry net driver_x taps
  foreach index $taps {
    set x [channel_x $index]
    if {$driver_x <= $x} {
      continue
    }
    set edge [expr {[ord::dbu_to_microns [[[lindex $slices $index] getBBox] xMin]] + 1.0}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [pin_x $iterm] <= $edge} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [list $x $channel_top] \
      -buffer_name update_repeater -net_name update_repeater
    incr count
  }
}
puts "Update repeaters: $count on [llength $update_nets] nets"
