# Scan chain stitch

source $::env(FLOW_SETUP)
read_stage 3_1_global

set block [ord::get_db_block]
set max_chain_length 590
set band_height 2.16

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

# Connect an output port to a new net and drop its old tie cell
proc move_output {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

# collect scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$block dbuToMicrons [$box xCenter]] [$block dbuToMicrons [$box yCenter]]]
  }
}
set chains [llength [get_ports scan_in*]]
set flop_count [llength $flops]
if {$flop_count > $chains * $max_chain_length} {
  error "$flop_count scan flops do not fit $chains chains of $max_chain_length"
}
puts "Stitching $flop_count scan flops into $chains chains"

# cut the flops into columns of equal count, from west to east
set flops [lsort -real -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chains}]
  set column [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # order the column in bands from south to north, snaking east and west
  set ordered {}
  foreach flop $column {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $inst $band $key]
  }
  set ordered [lsort -real -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  # link scan_in through every flop to scan_out
  set previous [port_net scan_in\[$chain\]]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  move_output scan_out\[$chain\] $previous
  puts "Chain $chain: [llength $ordered] flops"
}

save_stage 3_2_scan_stitch
