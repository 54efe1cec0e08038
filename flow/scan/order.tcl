# Scan chain order by clock arrival

# settings
# Each hop aims at 10 ps of estimated hold slack at FF, the 7 ps that hold repair keeps on the
# extracted routes plus 3 ps by which extraction reads scan hops below the placement estimate.
# A hop that misses it weighs as much as 30 um of scan wire, and 2 um more for every ps.
set scan_margin 10.0
set scan_miss_cost 30.0
set scan_miss_slope 2.0
set scan_neighbours 16
set scan_longest_move 60
set scan_balance 5
set scan_max_length 590
set scan_start [clock milliseconds]

# time the built tree
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_block [ord::get_db_block]

# Return the early and late arrival at FF of the clock's rising edge at a pin, in ps
proc scan_arrival {pin} {
  with_output_to_variable text {report_arrival -scene FF -digits 4 $pin}
  set early {}
  set late {}
  foreach line [split $text \n] {
    if {[string match {(* ^)*} $line]} {
      foreach {match low high} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $line] {
        lappend early $low
        lappend late $high
      }
    }
  }
  if {[llength $early] == 0} {
    error "scan order: no clock arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Return the output pin that drives a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the input pins on a net
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the number of input pins and ports on a net
proc scan_sinks {net} {
  return [expr {[llength [scan_loads $net]] + [llength [$net getBTerms]]}]
}

# Return 1 if a net is the other or reaches it through buffers
proc scan_reaches {from to} {
  if {$from eq $to} {
    return 1
  }
  foreach iterm [scan_loads $from] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [scan_reaches [[$inst findITerm Y] getNet] $to]} {
      return 1
    }
  }
  return 0
}

# Return the centre of an instance or port in microns
proc scan_place {object} {
  set box [$object getBBox]
  return [list [$::scan_block dbuToMicrons [$box xCenter]] [$::scan_block dbuToMicrons [$box yCenter]]]
}

# Return the largest capacitance of a cell pin over the corners, in fF
proc scan_pin_cap {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::scan_pin_caps($name)]} {
    set caps {}
    foreach pin [get_lib_pins */$name] {
      lappend caps [get_property $pin capacitance]
    }
    set ::scan_pin_caps($name) [tcl::mathfunc::max {*}$caps]
  }
  return $::scan_pin_caps($name)
}

# Return the length of a hop between two nodes in microns
proc scan_length {from to} {
  global scan_x scan_y
  return [expr {abs([lindex $scan_x $from] - [lindex $scan_x $to]) + abs([lindex $scan_y $from] - [lindex $scan_y $to])}]
}

# Return the estimated hold slack at FF of a hop between two nodes, in ps
# The launching flop's clock-to-QN grows with the capacitance of the scan input and the wire.
proc scan_slack {from to} {
  global scan_launch scan_drive scan_load scan_wire_cap scan_capture scan_leaf scan_crpr scan_leaf_count
  set load [expr {[lindex $scan_load $to] + $scan_wire_cap * [scan_length $from $to]}]
  set slack [expr {[lindex $scan_launch $from] + [lindex $scan_drive $from] * $load - [lindex $scan_capture $to]}]
  set from_leaf [lindex $scan_leaf $from]
  set to_leaf [lindex $scan_leaf $to]
  if {$from_leaf >= 0 && $to_leaf >= 0} {
    set slack [expr {$slack + [lindex $scan_crpr [expr {$from_leaf * $scan_leaf_count + $to_leaf}]]}]
  }
  return $slack
}

# Return the weight of a hop, its length and more where it misses the margin
proc scan_cost {from to} {
  global scan_margin scan_miss_cost scan_miss_slope
  set cost [scan_length $from $to]
  set slack [scan_slack $from $to]
  if {$slack < $scan_margin} {
    set cost [expr {$cost + $scan_miss_cost + $scan_miss_slope * ($scan_margin - $slack)}]
  }
  return $cost
}

# collect the scan flops
set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_node([$inst getName]) [llength $scan_flops]
    lappend scan_flops $inst
  }
}
set scan_flop_count [llength $scan_flops]

# Return the scan flop whose scan input a net feeds, directly or through buffers, or ""
# The buffers on the way are added to scan_link_buffers, the furthest first.
proc scan_successor {net} {
  set next ""
  foreach iterm [scan_loads $net] {
    set inst [$iterm getInst]
    set found ""
    if {[[$iterm getMTerm] getName] eq "SI" && [info exists ::scan_node([$inst getName])]} {
      set found $::scan_node([$inst getName])
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        lappend ::scan_link_buffers $inst
      }
    }
    if {$found eq ""} {
      continue
    }
    if {$next ne ""} {
      error "scan order: [$net getName] feeds two scan inputs"
    }
    set next $found
  }
  return $next
}

# find the chains of this level
# A chain is ordered when its scan_in leads through the port buffers to a flop of this level.
# The chains that run through hardened blocks are left as they are.
set scan_ports {}
set scan_heads {}
set scan_in_places {}
set scan_link_buffers {}
set ports {}
foreach bterm [$scan_block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
    lappend ports $port
  }
}
foreach port [lsort -integer $ports] {
  set bterm [$scan_block findBTerm scan_in\[$port\]]
  set net [$bterm getNet]
  set place [scan_place $bterm]
  while {[llength [scan_loads $net]] == 1} {
    set inst [[lindex [scan_loads $net] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set place [scan_place $inst]
    set net [[$inst findITerm Y] getNet]
  }
  if {[scan_successor $net] ne ""} {
    lappend scan_ports $port
    lappend scan_heads $net
    lappend scan_in_places $place
  }
}
set scan_chain_count [llength $scan_ports]
if {$scan_flop_count > $scan_chain_count * $scan_max_length} {
  error "scan order: $scan_flop_count scan flops do not fit $scan_chain_count chains of $scan_max_length"
}

# walk the tree up from every clock leaf
# A node is a buffer or clock gate of the tree. The clock paths of two flops part below their
# deepest common node, and the timing gives back the spread of early and late arrival there.
set scan_leaf_names {}
set scan_node_count 0
foreach inst $scan_flops {
  set driver [scan_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    error "scan order: [$inst getName] has no clock driver"
  }
  set name [[$driver getInst] getName]
  if {![info exists scan_leaf_index($name)]} {
    set scan_leaf_index($name) [llength $scan_leaf_names]
    lappend scan_leaf_names $name
  }
  while {![info exists scan_parent($name)]} {
    lassign [scan_arrival [get_pins $name/[[$driver getMTerm] getName]]] early late
    set scan_spread($name) [expr {$late - $early}]
    set parent ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
        set driver [scan_driver [$iterm getNet]]
        if {$driver ne "NULL"} {
          set parent [[$driver getInst] getName]
        }
      }
    }
    set scan_parent($name) $parent
    incr scan_node_count
    if {$parent eq ""} {
      break
    }
    set name $parent
  }
}

# tabulate the common path credit of every pair of leaves
set scan_leaf_count [llength $scan_leaf_names]
set scan_crpr {}
foreach from $scan_leaf_names {
  array unset above
  for {set node $from} {$node ne ""} {set node $scan_parent($node)} {
    set above($node) 1
  }
  foreach to $scan_leaf_names {
    for {set node $to} {$node ne "" && ![info exists above($node)]} {set node $scan_parent($node)} {}
    lappend scan_crpr [expr {$node eq "" ? 0.0 : $scan_spread($node)}]
  }
}
puts "Scan order: $scan_flop_count flops on $scan_leaf_count clock leaves, $scan_node_count tree nodes"

# take the hold time and uncertainty of every scan input
# The larger of the rising and falling checks is kept, since a new hop may bring either edge
# first. The hold time grows as the data edge sharpens, and a scan input that a heavily loaded
# QN drives now may take a sharp edge later, so none is taken below the median.
set scan_inputs {}
foreach inst $scan_flops {
  lappend scan_inputs [get_pins [$inst getName]/SI]
}
foreach edge {rise fall} {
  foreach path_end [find_timing_paths -path_delay min -${edge}_to $scan_inputs -corner FF \
      -group_path_count $scan_flop_count -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set hold [expr {([$path_end required] - [$path_end target_clk_arrival] - [$path_end crpr]) * 1e12}]
    if {![info exists scan_hold($pin)] || $hold > $scan_hold($pin)} {
      set scan_hold($pin) $hold
    }
  }
}
set holds [lsort -real [lmap {pin hold} [array get scan_hold] {set hold}]]
set scan_hold_floor [lindex $holds [expr {[llength $holds] / 2}]]
set scan_old_slacks {}
foreach path_end [find_timing_paths -path_delay min -to $scan_inputs -corner FF -group_path_count $scan_flop_count \
    -endpoint_path_count 1] {
  lappend scan_old_slacks [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
}

# describe every flop by place, leaf and clock
# A hop from flop A to flop B holds when A's early clock arrival and clock-to-QN, less B's late
# clock arrival, SI hold time and uncertainty, plus the credit of their common clock path, stays
# positive. The clock-to-QN is filled in below.
set scan_x {}
set scan_y {}
set scan_launch {}
set scan_drive {}
set scan_load {}
set scan_capture {}
set scan_leaf {}
set scan_middle {}
foreach inst $scan_flops {
  set name [$inst getName]
  lassign [scan_place $inst] x y
  lassign [scan_arrival [get_pins $name/CLK]] early late
  set pin [get_full_name [get_pins $name/SI]]
  if {![info exists scan_hold($pin)]} {
    error "scan order: $pin has no hold check"
  }
  lappend scan_x $x
  lappend scan_y $y
  lappend scan_launch $early
  lappend scan_drive 0.0
  lappend scan_load [scan_pin_cap [$inst findITerm SI]]
  lappend scan_capture [expr {$late + max($scan_hold($pin), $scan_hold_floor)}]
  lappend scan_leaf $scan_leaf_index([[[scan_driver [[$inst findITerm CLK] getNet]] getInst] getName])
  lappend scan_middle [expr {($early + $late) / 2}]
}
set scan_mean [expr {[tcl::mathop::+ {*}$scan_middle] / $scan_flop_count}]

# Return the flops of a chain from the net at its first scan input, and the last flop's QN net
# A flop whose QN reaches the next scan input through buffers is added to scan_buffered.
proc scan_follow {net} {
  set flops {}
  while {1} {
    set passed [llength $::scan_link_buffers]
    set next [scan_successor $net]
    if {$next eq ""} {
      return [list $flops $net]
    }
    if {$next in $flops} {
      error "scan order: the chain through [$net getName] closes on itself"
    }
    if {[llength $::scan_link_buffers] > $passed && [llength $flops] > 0} {
      lappend ::scan_buffered [lindex $flops end]
    }
    lappend flops $next
    set net [[[lindex $::scan_flops $next] findITerm QN] getNet]
  }
}

# trace the chains of the placement stitch
# Each chain runs from its scan_in port through buffers to the first scan input, and from the
# last flop's QN through buffers to its scan_out port. Every chain gets a node at each end,
# placed at its port buffer, which times the port as the constraints do. Buffers between two
# flops, which the repairs put on long hops or on the functional loads, are passed over.
set scan_tails {}
set scan_chains {}
set scan_in_nodes {}
set scan_out_nodes {}
set scan_link_buffers {}
set scan_buffered {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [lindex $scan_ports $chain]
  set net [lindex $scan_heads $chain]
  lassign [scan_follow $net] flops end
  if {[llength $flops] == 0 || [llength [scan_loads $net]] != 1} {
    error "scan order: scan_in\[$port\] does not lead to exactly one scan input"
  }
  lappend scan_chains $flops
  lappend scan_in_nodes [list {*}[lindex $scan_in_places $chain] \
    [lindex [scan_arrival [get_pins [[lindex $scan_flops [lindex $flops 0]] getName]/SI]] 0]]

  # find the pin that takes the chain's end to scan_out
  # Only buffers that drive the chain alone belong to its end.
  set bterm [$scan_block findBTerm scan_out\[$port\]]
  set net [$bterm getNet]
  set place [scan_place $bterm]
  set tail $bterm
  while {[set driver [scan_driver $net]] ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
      && [scan_sinks $net] == 1} {
    set place [scan_place [$driver getInst]]
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  if {$net ne $end} {
    if {![scan_reaches $end $net]} {
      error "scan order: scan_out\[$port\] does not end the chain from scan_in\[$port\]"
    }
    lappend scan_buffered [lindex $flops end]
  }
  lappend scan_tails $tail

  # keep what the port needs of the last flop's clock arrival and clock-to-QN
  set path_end [lindex [find_timing_paths -path_delay min -to [get_ports scan_out\[$port\]] -corner FF] 0]
  set output [lindex [scan_arrival [get_pins [[lindex $scan_flops [lindex $flops end]] getName]/QN]] 0]
  lappend scan_out_nodes [list {*}$place [expr {$tail eq $bterm ? 0.0 : [scan_pin_cap $tail]}] \
    [expr {$output - [$path_end slack] * 1e12}]]
}
foreach node $scan_in_nodes {
  lassign $node x y arrival
  lappend scan_x $x
  lappend scan_y $y
  lappend scan_launch $arrival
  lappend scan_drive 0.0
  lappend scan_load 0.0
  lappend scan_capture 0.0
  lappend scan_leaf -1
}
foreach node $scan_out_nodes {
  lassign $node x y load need
  lappend scan_x $x
  lappend scan_y $y
  lappend scan_launch 0.0
  lappend scan_drive 0.0
  lappend scan_load $load
  lappend scan_capture $need
  lappend scan_leaf -1
}
if {[llength [lsort -unique [concat {*}$scan_chains]]] != $scan_flop_count} {
  error "scan order: the chains hold [llength [concat {*}$scan_chains]] of $scan_flop_count scan flops"
}
set scan_old_chains $scan_chains

# link the chains from node to node
set scan_next [lrepeat [llength $scan_x] -1]
set scan_prev $scan_next
set scan_chain_of $scan_next
set scan_size {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set path [list [expr {$scan_flop_count + $chain}] {*}[lindex $scan_chains $chain] \
    [expr {$scan_flop_count + $scan_chain_count + $chain}]]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lset scan_next $from $to
    lset scan_prev $to $from
  }
  foreach node $path {
    lset scan_chain_of $node $chain
  }
  lappend scan_size [llength [lindex $scan_chains $chain]]
}

# Return the early QN arrival at FF of every flop
proc scan_outputs {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst $::scan_flops {
    lappend arrivals [lindex [scan_arrival [get_pins [$inst getName]/QN]] 0]
  }
  return $arrivals
}

# Disconnect every scan input and chain end, and remove the buffers left without loads
proc scan_unstitch {} {
  foreach inst $::scan_flops {
    [$inst findITerm SI] disconnect
  }
  foreach tail $::scan_tails {
    $tail disconnect
  }
  foreach inst $::scan_link_buffers {
    set net [[$inst findITerm Y] getNet]
    if {[scan_sinks $net] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ::scan_removed
    }
  }
}

# lift the dont-touch marks of the scan flops
# The database refuses to connect a pin of a dont-touch instance. The marks are put back once
# the chains are stitched again.
set scan_kept {}
foreach inst $scan_flops {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend scan_kept $inst
  }
}

# time each QN with and without its scan hop
# A flop's clock-to-QN with its functional loads alone, and its growth per fF of scan hop,
# stand for the placement stitch's timing, whose long hops would make a flop look slower than
# it will be.
set scan_wire_cap [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
set scan_removed 0
set loaded [scan_outputs]
scan_unstitch
set unloaded [scan_outputs]
for {set node 0} {$node < $scan_flop_count} {incr node} {
  set next [lindex $scan_next $node]
  set load [expr {[lindex $scan_load $next] + $scan_wire_cap * [scan_length $node $next]}]
  lset scan_launch $node [lindex $unloaded $node]
  lset scan_drive $node [expr {max(0.0, [lindex $loaded $node] - [lindex $unloaded $node]) / $load}]
}

# give the flops whose hop ran through a buffer the median growth
# Their QN saw the buffer's input alone.
if {[llength $scan_buffered] > 0} {
  set drives {}
  for {set node 0} {$node < $scan_flop_count} {incr node} {
    if {$node ni $scan_buffered} {
      lappend drives [lindex $scan_drive $node]
    }
  }
  set drives [lsort -real $drives]
  foreach node $scan_buffered {
    lset scan_drive $node [lindex $drives [expr {[llength $drives] / 2}]]
  }
  puts [format "Scan order: %d hops ran through buffers, %d buffers that fed scan inputs alone removed" \
    [llength $scan_buffered] $scan_removed]
}

# Print every chain and the totals
proc scan_report {label} {
  global scan_flop_count scan_chain_count scan_next scan_leaf scan_middle scan_mean scan_margin scan_ports
  set total_wire 0.0
  set total_misses 0
  set total_rises 0
  set total_worst 1e9
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set node [expr {$scan_flop_count + $chain}]
    set first [lindex $scan_next $node]
    set wire 0.0
    set flops 0
    set rises 0
    set worst_rise 0.0
    set misses 0
    set worst 1e9
    while {$node < $scan_flop_count + $scan_chain_count} {
      set next [lindex $scan_next $node]
      set wire [expr {$wire + [scan_length $node $next]}]
      if {$next < $scan_flop_count} {
        incr flops
        set last $next
        if {$node < $scan_flop_count} {
          set rise [expr {[lindex $scan_middle $next] - [lindex $scan_middle $node]}]
          if {$rise > 0 && [lindex $scan_leaf $next] != [lindex $scan_leaf $node]} {
            incr rises
            set worst_rise [expr {max($worst_rise, $rise)}]
          }
          set slack [scan_slack $node $next]
          incr misses [expr {$slack < $scan_margin}]
          set worst [expr {min($worst, $slack)}]
        }
      }
      set node $next
    }
    puts [format "%s, chain %d: %d flops, first %+.1f ps and last %+.1f ps from the mean arrival,\
%d rising hops (up to %.1f ps), %d beyond the cover, worst hold estimate %.1f ps, %.0f um" \
      $label [lindex $scan_ports $chain] $flops [expr {[lindex $scan_middle $first] - $scan_mean}] \
      [expr {[lindex $scan_middle $last] - $scan_mean}] $rises $worst_rise $misses $worst $wire]
    set total_wire [expr {$total_wire + $wire}]
    incr total_misses $misses
    incr total_rises $rises
    set total_worst [expr {min($total_worst, $worst)}]
  }
  puts [format "%s: %.0f um of chain wire, %d rising hops, %d beyond the cover (hold estimate under %.1f ps),\
worst %.1f ps" $label $total_wire $total_rises $total_misses $scan_margin $total_worst]
}
scan_report "Placement stitch"

# find the nearest flops of every flop
set bin 5.0
for {set node 0} {$node < $scan_flop_count} {incr node} {
  lappend scan_bins([expr {int([lindex $scan_x $node] / $bin)}],[expr {int([lindex $scan_y $node] / $bin)}]) $node
}
set scan_near {}
for {set node 0} {$node < $scan_flop_count} {incr node} {
  set column [expr {int([lindex $scan_x $node] / $bin)}]
  set row [expr {int([lindex $scan_y $node] / $bin)}]
  set found {}
  for {set ring 0} {$ring < 100} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) == $ring && [info exists scan_bins($i,$j)]} {
          foreach other $scan_bins($i,$j) {
            if {$other != $node} {
              lappend found [list $other [scan_length $node $other]]
            }
          }
        }
      }
    }
    set found [lsort -real -index 1 $found]
    if {[llength $found] >= $scan_neighbours && [lindex $found $scan_neighbours-1 1] <= $ring * $bin} {
      break
    }
  }
  lappend scan_near [lmap pair [lrange $found 0 $scan_neighbours-1] {lindex $pair 0}]
}

# Move runs of flops to where they cost least, until no move helps
# A run of up to scan_longest_move flops, read forward from each flop, is taken out and put
# back after a flop near its first or before a flop near its last, keeping its direction. A
# move into another chain must keep both chains within scan_balance flops of an even share.
proc scan_improve {} {
  upvar #0 scan_next next scan_prev prev scan_chain_of chain_of scan_size size scan_near near
  global scan_flop_count scan_chain_count scan_longest_move scan_balance scan_max_length
  set share [expr {double($scan_flop_count) / $scan_chain_count}]
  set low [expr {int(floor($share)) - $scan_balance}]
  set high [expr {min(int(ceil($share)) + $scan_balance, $scan_max_length)}]
  set queue {}
  for {set node 0} {$node < $scan_flop_count} {incr node} {
    lappend queue $node
  }
  set queued [lrepeat $scan_flop_count 1]
  set mark [lrepeat [llength $next] -1]
  set moves 0
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set first [lindex $queue $position]
    lset queued $first 0
    set chain [lindex $chain_of $first]
    set last $first
    set length 1
    lset mark $first $position
    while {1} {
      set before [lindex $prev $first]
      set after [lindex $next $last]
      set gain [expr {[scan_cost $before $first] + [scan_cost $last $after] - [scan_cost $before $after]}]
      set best ""
      if {$gain > 1e-9} {
        set places {}
        foreach left [lindex $near $first] {
          set right [lindex $next $left]
          if {$left != $before && [lindex $mark $left] != $position && [lindex $mark $right] != $position} {
            lappend places $left $right
          }
        }
        foreach right [lindex $near $last] {
          set left [lindex $prev $right]
          if {$right != $after && [lindex $mark $left] != $position && [lindex $mark $right] != $position} {
            lappend places $left $right
          }
        }
        set least [expr {$gain - 1e-6}]
        foreach {left right} $places {
          set target [lindex $chain_of $left]
          if {$target != $chain && ([lindex $size $chain] - $length < $low || [lindex $size $target] + $length > $high)} {
            continue
          }
          set added [expr {[scan_cost $left $first] + [scan_cost $last $right] - [scan_cost $left $right]}]
          if {$added < $least} {
            set least $added
            set best [list $left $right $target]
          }
        }
      }
      if {$best ne ""} {
        lassign $best left right target
        lset next $before $after
        lset prev $after $before
        lset next $left $first
        lset prev $first $left
        lset next $last $right
        lset prev $right $last
        if {$target != $chain} {
          for {set node $first} {1} {set node [lindex $next $node]} {
            lset chain_of $node $target
            if {$node == $last} {
              break
            }
          }
          lset size $chain [expr {[lindex $size $chain] - $length}]
          lset size $target [expr {[lindex $size $target] + $length}]
        }
        foreach node [list $before $after $left $right $first $last] {
          if {$node < $scan_flop_count && ![lindex $queued $node]} {
            lset queued $node 1
            lappend queue $node
          }
        }
        incr moves
        break
      }
      if {$length >= $scan_longest_move || $after >= $scan_flop_count} {
        break
      }
      set last $after
      lset mark $last $position
      incr length
    }
  }
  return $moves
}

# order the chains
set moves [scan_improve]
puts [format "Scan order: %d moves in %.1f s" $moves [expr {([clock milliseconds] - $scan_start) / 1000.0}]]
scan_report "Clock order"

# stitch the new order
# Every QN net keeps its name, scan-only or functional, and gains exactly one load again.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [lindex $scan_heads $chain]
  set order {}
  for {set node [lindex $scan_next [expr {$scan_flop_count + $chain}]]} {$node < $scan_flop_count} \
      {set node [lindex $scan_next $node]} {
    set inst [lindex $scan_flops $node]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lappend order $node
  }
  [lindex $scan_tails $chain] connect $net

  # check the chain as connected
  lassign [scan_follow [lindex $scan_heads $chain]] flops end
  if {$flops ne $order || [[lindex $scan_tails $chain] getNet] ne $end} {
    error "scan order: the chain from scan_in\[[lindex $scan_ports $chain]\] is not connected in its new order"
  }
  lset scan_chains $chain $order
}
if {[llength [lsort -unique [concat {*}$scan_chains]]] != $scan_flop_count} {
  error "scan order: the new chains hold [llength [concat {*}$scan_chains]] of $scan_flop_count scan flops"
}
foreach inst $scan_flops {
  if {[scan_sinks [[$inst findITerm QN] getNet]] == 0} {
    error "scan order: the QN net of [$inst getName] is left without a load"
  }
}

# put back the dont-touch marks
foreach inst $scan_kept {
  $inst setDoNotTouch 1
}
if {[llength $scan_kept] > 0} {
  puts "Scan order: [llength $scan_kept] scan flops kept dont-touch"
}

# Print the hold slack at FF of the scan inputs that flops feed
# The first scan input of a chain takes scan_in, whose minimum delay lies below the mean clock
# arrival, and is padded whatever the order.
proc scan_input_hold {label chains slacks} {
  set heads [lmap flops $chains {get_full_name [get_pins [[lindex $::scan_flops [lindex $flops 0]] getName]/SI]}]
  set worst 1e9
  set count 0
  set under 0
  foreach {pin slack} $slacks {
    if {$pin in $heads} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    incr count
    incr under [expr {$slack < 5.0}]
  }
  puts [format "%s: hold slack at FF of %d scan inputs fed by flops, worst %.1f ps, %d under 5 ps" \
    $label $count $worst $under]
}

# compare the hold of the scan inputs
estimate_parasitics -placement
set scan_new_slacks {}
foreach path_end [find_timing_paths -path_delay min -to $scan_inputs -corner FF -group_path_count $scan_flop_count \
    -endpoint_path_count 1] {
  lappend scan_new_slacks [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
}
scan_input_hold "Placement stitch" $scan_old_chains $scan_old_slacks
scan_input_hold "Clock order" $scan_chains $scan_new_slacks
puts [format "Scan order: done in %.1f s" [expr {([clock milliseconds] - $scan_start) / 1000.0}]]
