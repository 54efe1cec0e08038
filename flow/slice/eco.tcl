# Slice ECO on the routed base

set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco_edit.tcl
source $::env(FLOW_PATCH)
set base $::env(FLOW_BASE)

puts "Reading $base"
read_db $base
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# Legalize the given cells with every other placed cell locked
# Only the new cells may move, so the base keeps its placement and its routes.
proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Unroute the touched nets and the nets of new, moved or resized cells, then route them
proc route_changes {name} {
  set moved 0
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $::place $inst_name]} {
      lassign [dict get $::place $inst_name] x y status master
      if {[list {*}[$inst getLocation]] eq [list $x $y] && [[$inst getMaster] getName] eq $master} {
        continue
      }
      incr moved
    }
    touch_instance $inst
    dict set ::place $inst_name [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  set rerouted 0
  foreach net_name [dict keys $::touched] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  set ::touched [dict create]
  incr ::base_moved $moved
  incr ::rerouted $rerouted
  puts "$name: $moved placed cells moved or resized, routing $rerouted nets again"

  global_route -end_incremental -congestion_report_file $::results/$name.congestion.rpt
  detailed_route -output_drc $::results/$name.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
  check_antennas
}

# Extract the routed wires and report setup and hold
proc report_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
  report_stage $name
  report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $::results/$name.timing.rpt
  puts [format "%s: worst hold slack %.1f ps" $name [sta::worst_slack -min]]
}

# note places and states of the base cells
set place [dict create]
foreach inst [$block getInsts] {
  dict set place [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set touched [dict create]

# open the routes for the edits
remove_fillers
global_route -start_incremental

# apply the patch
# Each new flop takes the clock leaf and scan enable net of its priority register, so no clock
# cell changes.
apply_eco_patch

# start each new flop at its priority register, and each new gate at the mean of the pins
# that it connects to
# The flops stay beside their clock leaf, which keeps that leaf's wire and delay as they were. A
# few rounds let gates that only meet other new cells settle between their neighbours.
foreach inst $added {
  set location($inst) {}
}
foreach flop $eco_flops inst $flops {
  set location($inst) [[$block findInst [lindex $flop 4]] getLocation]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {$inst in $flops} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists location($other_inst)]} {
          if {$location($other_inst) eq ""} {
            continue
          }
          lassign $location($other_inst) x y
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [$other_inst getLocation] x y
          }
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set location($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {$location($inst) eq ""} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}$location($inst)
  $inst setPlacementStatus PLACED
}

# legalize the new cells alone
legalize $added

# splice each new flop into the chain that passes nearest
# A flop goes in ahead of the scan flop whose scan input link passes closest to it, so the
# chain's last flop and its scan_out port stay as they are.
proc point {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Return the place that drives a net: a cell's centre, or a port's pin
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  error "ECO: net [$net getName] has no driver"
}

# Return the chains as lists of scan flops, each traced back from its scan_out port
proc trace_chains {} {
  set chains {}
  set count [llength [get_ports scan_out*]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$::block findBTerm scan_out\[$chain\]] getNet]
    set flops {}
    while 1 {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        if {[$::block findBTerm scan_in\[$chain\]] ni [$net getBTerms]} {
          error "ECO: chain $chain does not start at scan_in\[$chain\]"
        }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set flops [linsert $flops 0 $inst]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        error "ECO: chain $chain passes through $master [$inst getName]"
      }
      if {$net eq "NULL"} {
        error "ECO: chain $chain is open at [$inst getName]"
      }
    }
    lappend chains $flops
  }
  return $chains
}

# The chains keep to the 590 flops that the stitch allows.
set max_chain_length 590
set chains [trace_chains]
set chain_lengths {}
foreach chain $chains {
  lappend chain_lengths [llength $chain]
}
puts "ECO: base chain lengths $chain_lengths"
foreach flop $flops {
  set here [point $flop]
  set best ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $chain_lengths $chain] >= $max_chain_length} {
      continue
    }
    foreach next [lindex $chains $chain] {
      set link [[$next findITerm SI] getNet]
      set from [driver_point $link]
      set to [point $next]
      set detour [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $chain $next]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no chain has room for [$flop getName]"
  }
  lassign $best detour chain next
  set si [$next findITerm SI]
  set link [$si getNet]
  [$flop findITerm SI] connect $link
  $si disconnect
  $si connect [[$flop findITerm QN] getNet]
  dict set touched [$link getName] 1
  set position [lsearch -exact [lindex $chains $chain] $next]
  lset chains $chain [linsert [lindex $chains $chain] $position $flop]
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  puts [format "ECO: %s joins chain %d ahead of %s, %.1f um longer" [$flop getName] $chain [$next getName] \
    [$block dbuToMicrons $detour]]
}
set traced {}
foreach chain [trace_chains] {
  lappend traced [llength $chain]
}
if {$traced ne $chain_lengths} {
  error "ECO: chains trace as $traced after splicing, expected $chain_lengths"
}
puts "ECO: chain lengths $chain_lengths"

# route the changes
set base_moved 0
set rerouted 0
global_connect
route_changes eco_route
report_extracted eco_route

# repair slew, load and hold on the extracted wires
# The new flops sit on gated clock leaves, which arrive about 25 ps before the ungated ones,
# so the scan links that they join can miss hold and take delay cells. Ends are held to 7 ps, as
# in the base repair, so that 5 ps stand at sign-off for flat timing at the engine.
set hold_margin 7
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design
repair_hold $hold_margin
set repairs {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repairs $inst
  }
}
puts "ECO: [llength $repairs] repair cells added"
legalize $repairs
global_connect
route_changes eco_repair
report_extracted eco_repair

# fill every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

puts "ECO: [expr {[llength $added] + [llength $repairs]}] cells added, $base_moved base cells moved or resized,\
  [llength $eco_removed] removed, $rerouted nets routed again"
save_stage 6_1_fill
