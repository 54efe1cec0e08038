# Engine scan chain stitch

source [file dirname [info script]]/setup.tcl
read_stage 3_1_global

set block [ord::get_db_block]
set max_chain_length 590
set row_height 0.27

# find the top's chain ports
# The slices' chains run straight from port to slice pin. The top's scan inputs drive nothing
# yet, and their scan outputs are tied low.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
puts "Top chains on scan_in and scan_out [join $chains {, }]"

# Return the net of a port, made if the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the cells that drove only a net that has lost its last load
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

# Connect an output port to a new net and remove its tie-off
proc move_output {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
}

# collect scan flops with their places
# The east region is taken in rows from north to south, snaking east and west.
set east_x [[[lindex [find_slices $block] end] getBBox] xMax]
set top [$block dbuToMicrons [[$block getCoreArea] yMax]]
set strip {}
set east {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [$block dbuToMicrons [$box xCenter]]
  set y [$block dbuToMicrons [$box yCenter]]
  if {[$box xCenter] < $east_x} {
    lappend strip [list $inst $x $y]
  } else {
    set row [expr {int(($top - $y) / $row_height)}]
    lappend east [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
}
set east [lsort -integer -index 1 [lsort -real -index 2 $east]]
set strip [lsort -real -index 2 $strip]
set chain_count [llength $chains]
set flop_count [expr {[llength $strip] + [llength $east]}]
if {$flop_count > $chain_count * $max_chain_length} {
  error "$flop_count scan flops do not fit $chain_count chains of $max_chain_length"
}
puts "Stitching $flop_count scan flops into $chain_count chains"

# Return every flop of a list from one share of it, in order
proc share {flops part parts} {
  set count [llength $flops]
  return [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
}

# link each chain from scan_in to scan_out
# Every chain takes a share of the east region and then a pair of lanes of the north strip: it
# runs west along the lower lane and back east along the upper one, so both of its ends stay
# near its ports on the east edge. The SDFH flops have only QN, so each flop takes the
# inverted output of the one before.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set west_lane [lsort -real -decreasing -index 1 [share $strip [expr {2 * $chain}] [expr {2 * $chain_count}]]]
  set east_lane [lsort -real -index 1 [share $strip [expr {2 * $chain + 1}] [expr {2 * $chain_count}]]]
  set ordered [concat [share $east $chain $chain_count] $west_lane $east_lane]
  set port [lindex $chains $chain]
  set previous [port_net scan_in\[$port\]]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  move_output scan_out\[$port\] $previous
  puts "Chain $port: [llength $ordered] flops"
}

save_stage 3_2_scan_stitch
