# Metal-only ECO on spare cells

set eco_changed [dict create]
set eco_opened [dict create]
set eco_aliases [dict create]
set eco_names {}
set eco_table {}
set eco_trial 0
set eco_trial_table {}

# A spare counts as near the cells that a change touches within the clusters' cover of 20 um.
set spare_reach 20.0

# Remember a net whose pins change
proc mark_changed {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_changed [$net getName] 1
  }
}

# Put a pin on a net, remembering both nets as changed
# The spares and their tie nets are dont-touch, which the database also holds against a change
# of connection, so the mark is lifted for the edit and put back.
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  mark_changed $old
  mark_changed $net
  if {$old ne "NULL"} {
    dict set ::eco_opened [$old getName] 1
  }
  set kept {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Return the centre of a pin
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc point_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

# Return the driver pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the clock gate that clocks a pin through the tree, or the clock port's name
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Return the cluster and role of a spare cell from its name
proc spare_role {name} {
  if {[regexp {^(spare_.*)_([a-z0-9]+)_[0-9]+$} $name -> cluster role]} {
    return [list $cluster $role]
  }
  return {}
}

# Note every free spare: gates with each input on their cluster's tie-low net and no output,
# flops with D on it
# Spares whose pins an earlier route could not reach are left out.
proc take_spare_inventory {block {excluded {}}} {
  set ::spare_free [dict create]
  set count 0
  foreach inst [spare_cells $block] {
    set name [$inst getName]
    if {$name in $excluded} {
      continue
    }
    lassign [spare_role $name] cluster role
    if {$role eq "" || $role in {tie}} {
      continue
    }
    set low [$block findNet ${cluster}_low]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        if {[$iterm getNet] ne $low} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && $role ne "flop" && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict lappend ::spare_free $role $inst
      incr count
    }
  }
  set roles {}
  dict for {role insts} $::spare_free {
    lappend roles "$role [llength $insts]"
  }
  puts "ECO: $count free spares ([join $roles {, }]), [llength $excluded] left out"
}

# Return a net of the patch: an alias, a new net made on first use, or a base net
proc patch_net {name} {
  if {[dict exists $::eco_aliases $name]} {
    return [dict get $::eco_aliases $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    mark_changed $net
  }
  return $net
}

# Return a cluster's tie net of a level, low or high
proc cluster_tie {cluster level} {
  if {$level eq "low"} {
    return [$::block findNet ${cluster}_low]
  }
  set net [$::block findNet ${cluster}_high]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${cluster}_high]
    connect_pin [[$::block findInst ${cluster}_tie_high] findITerm H] $net
  }
  return $net
}

# Take a spare out of the free list
proc take_spare {role inst} {
  set free [dict get $::spare_free $role]
  dict set ::spare_free $role [lsearch -all -inline -not -exact $free $inst]
}

# Map a new register onto the free spare flop nearest its neighbour on the same clock gate
# The spare's output net is its scan link, which the patch's loads join.
proc map_spare_flop {reference data output neighbour_name} {
  set neighbour [$::block findInst $neighbour_name]
  if {$neighbour eq "NULL"} {
    error "ECO: register $neighbour_name is not in the base"
  }
  set gate [clock_gate_of [$neighbour findITerm CLK]]
  set here [inst_point $neighbour]
  set best ""
  foreach inst [dict get $::spare_free flop] {
    if {[clock_gate_of [$inst findITerm CLK]] ne $gate} {
      continue
    }
    set distance [point_distance $here [inst_point $inst]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare flop on clock gate $gate for $reference"
  }
  lassign $best distance inst
  take_spare flop $inst
  if {$::eco_trial} {
    lappend ::eco_trial_table [list [$inst getName] flop $reference $gate [$::block dbuToMicrons $distance]]
    return
  }
  connect_pin [$inst findITerm D] [patch_net $data]
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_qn]
    $qn connect $net
  }
  dict set ::eco_aliases $output [$qn getNet]
  mark_changed [$qn getNet]
  lappend ::eco_names [list [$inst getName] $reference]
  lappend ::eco_table [list [$inst getName] flop $reference $gate [expr {[$::block dbuToMicrons $distance]}]]
  puts [format "ECO: %s takes spare %s on %s, %.1f um from %s" $reference [$inst getName] $gate \
    [$::block dbuToMicrons $distance] $neighbour_name]
}

# Map the patch a second time onto the spares that are left, without wiring it
# This shows that the clusters near the cells that the change touches hold it twice.
proc map_patch_again {flops gates} {
  set ::eco_trial 1
  foreach flop $flops {
    lassign $flop reference data output neighbour
    map_spare_flop $reference $data $output $neighbour
  }
  map_spare_gates $gates
  set ::eco_trial 0
  set worst 0.0
  foreach row $::eco_trial_table {
    set worst [expr {max($worst, [lindex $row 4])}]
  }
  puts [format "ECO: the patch fits a second time on the spares left, %d cells, at most %.1f um from their targets" \
    [llength $::eco_trial_table] $worst]
  if {$worst > $::spare_reach} {
    error "ECO: the second fit of the patch takes a spare [format %.1f $worst] um from its target, over $::spare_reach um"
  }
  return $worst
}

# Return the places of the pins that a patch net reaches outside the patch's gates
proc fixed_points {name} {
  set points {}
  if {[dict exists $::eco_aliases $name]} {
    set net [dict get $::eco_aliases $name]
  } else {
    set net [$::block findNet $name]
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      lappend points [pin_point $iterm]
    }
  }
  foreach reconnection $::spare_patch_reconnections {
    lassign $reconnection inst_name pin net_name
    if {$net_name eq $name} {
      lappend points [pin_point [[$::block findInst $inst_name] findITerm $pin]]
    }
  }
  return $points
}

# Map the patch's gates onto free spare gates near the pins that they join
# A gate's place is first estimated from its fixed pins and the other gates' estimates, then
# the gate nearest a free spare of its kind takes it, and the rest are estimated again.
proc map_spare_gates {gates} {
  set ids {}
  foreach gate $gates {
    lassign $gate id role pins
    lappend ids $id
    set role_of($id) $role
    set pins_of($id) $pins
    foreach {pin name} $pins {
      if {![string match @* $name]} {
        lappend gates_on($name) $id
      }
    }
  }
  set unplaced $ids
  while {[llength $unplaced] > 0} {

    # estimate the places of the unmapped gates
    foreach id $unplaced {
      set estimate($id) {}
    }
    for {set round 0} {$round < 8} {incr round} {
      foreach id $unplaced {
        set points {}
        foreach {pin name} $pins_of($id) {
          if {[string match @* $name]} {
            continue
          }
          lappend points {*}[fixed_points $name]
          foreach other $gates_on($name) {
            if {$other eq $id} {
              continue
            }
            if {[info exists placed($other)]} {
              lappend points $placed($other)
            } elseif {$estimate($other) ne ""} {
              lappend points $estimate($other)
            }
          }
        }
        if {[llength $points] > 0} {
          set sum_x 0.0
          set sum_y 0.0
          foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
          set estimate($id) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
      }
    }

    # map the gate that lies nearest a free spare of its kind
    set best ""
    foreach id $unplaced {
      if {$estimate($id) eq ""} {
        continue
      }
      foreach inst [dict get $::spare_free $role_of($id)] {
        set distance [point_distance $estimate($id) [inst_point $inst]]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $id $inst]
        }
      }
    }
    if {$best eq ""} {
      error "ECO: no free spare for [join [lmap id $unplaced {format {%s (%s)} $id $role_of($id)}] {, }]"
    }
    lassign $best distance id inst
    take_spare $role_of($id) $inst
    set placed($id) [inst_point $inst]
    set unplaced [lsearch -all -inline -not -exact $unplaced $id]
    lassign [spare_role [$inst getName]] cluster
    if {$::eco_trial} {
      lappend ::eco_trial_table [list [$inst getName] $role_of($id) $id $cluster [$::block dbuToMicrons $distance]]
      continue
    }

    # wire the spare
    foreach {pin name} $pins_of($id) {
      switch -- $name {
        @low {set net [cluster_tie $cluster low]}
        @high {set net [cluster_tie $cluster high]}
        default {set net [patch_net $name]}
      }
      connect_pin [$inst findITerm $pin] $net
    }
    lappend ::eco_table [list [$inst getName] $role_of($id) $id $cluster [$::block dbuToMicrons $distance]]
    puts [format "ECO: gate %s (%s) takes spare %s, %.1f um from its estimate" $id $role_of($id) \
      [$inst getName] [$::block dbuToMicrons $distance]]
  }
}

# Move a register's pin onto a patch net
proc reconnect_pin {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name is not in the base"
  }
  connect_pin [$inst findITerm $pin] [patch_net $net_name]
  puts "ECO: $name/$pin now on $net_name"
}

# Check that the cells that the patch drops drive nothing outside themselves
# No cell is removed, so each stays placed with its outputs unloaded.
proc check_left_cells {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: cell $name is not in the base"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getName] ni $names} {
          error "ECO: $name is left in place but still drives [[$load getInst] getName]"
        }
      }
    }
  }
  puts "ECO: [llength $names] cells left in place without loads"
}

# Unroute the nets that lost pins and write the patched layout, the nets to route and the name map
# A net that only gains pins keeps its wire, to which the router adds the new branches, so its
# wires on layers above the ECO's stay as they were.
proc write_eco_changes {results} {
  set names {}
  set opened 0
  foreach name [dict keys $::eco_changed] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $::eco_opened $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
    lappend names $name
  }
  puts "ECO: $opened nets lost pins and are routed anew"
  set file [open $results/eco_nets.txt w]
  puts $file [join [lsort $names] \n]
  close $file
  set file [open $results/eco_names.txt w]
  foreach pair $::eco_names {
    puts $file [join $pair " "]
  }
  close $file
  set file [open $results/eco_spares.txt w]
  puts $file [format "%-28s %-6s %-12s %-36s %s" spare role patch "cluster or gate" "um from target"]
  foreach row $::eco_table {
    lassign $row spare role patch where distance
    puts $file [format "%-28s %-6s %-12s %-36s %.1f" $spare $role $patch $where $distance]
  }
  close $file
  set file [open $results/eco_second_copy.txt w]
  puts $file [format "%-28s %-6s %-12s %-36s %s" spare role patch "cluster or gate" "um from target"]
  foreach row $::eco_trial_table {
    lassign $row spare role patch where distance
    puts $file [format "%-28s %-6s %-12s %-36s %.1f" $spare $role $patch $where $distance]
  }
  close $file
  write_def $results/eco_patched.def
  puts "ECO: [llength $names] nets to route, [llength $::eco_names] spare flops renamed in the name map"
}
