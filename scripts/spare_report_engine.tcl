# Engine spare cell report

source $::env(FLOW_SETUP)
source [file dirname [info script]]/../flow/spares.tcl
set stage $::env(FLOW_STAGE)
puts "spare report: reading $::results/$stage.odb"
read_stage $stage

set block [ord::get_db_block]
set slices [find_slices $block]
set failures 0
set distance_limit 20.0

proc check {ok text} {
  if {$ok} {
    puts "spare report: PASS $text"
  } else {
    puts "spare report: FAIL $text"
    incr ::failures
  }
}

proc microns {value} {
  return [$::block dbuToMicrons $value]
}

# group the spare cells by cluster
set roles {tie_low tie_high flop}
foreach {role master count} $spare_gates {
  lappend roles $role
}
set clusters [dict create]
set masters [dict create]
foreach inst [spare_cells $block] {
  set name [$inst getName]
  if {![regexp "^(spare_.+)_([join $roles |])(_\[0-9\]+)?\$" $name -> cluster role]} {
    check 0 "$name is named spare_ but has no role of the mix"
    continue
  }
  dict lappend clusters $cluster $inst
  dict incr masters [[$inst getMaster] getName]
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {BLOCK CORE_WELLTAP CORE_SPACER}} {
    incr placed
  }
}
set spare_count [llength [spare_cells $block]]
puts [format "spare report: %d spare cells in %d clusters, %.2f%% of %d placed top cells" $spare_count \
  [dict size $clusters] [expr {$placed ? 100.0 * $spare_count / $placed : 0}] $placed]
check [expr {[dict size $clusters] > 0}] "the top carries spare clusters"

# count by master
puts [format "spare report: %-24s %6s" master cells]
dict for {master count} [lsort -stride 2 $masters] {
  puts [format "spare report: %-24s %6d" $master $count]
}

# check each cluster's mix, ties and fence
# Every gate and tie is dont-touch with every input on the cluster's tie-low net. A cluster in a
# fence lies wholly in that fence's group and region.
set expected [dict create $spare_tie_low 1 $spare_tie_high 1]
foreach {role master count} $spare_gates {
  dict incr expected $master $count
}
set region_boxes [dict create]
foreach region [$block getRegions] {
  dict set region_boxes [$region getName] [$region getBoundaries]
}
set centres {}
set flops {}
puts [format "spare report: %-10s %8s %8s %7s  %-8s %s" cluster "x (um)" "y (um)" "spread" fence cells]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  set found [dict create]
  set groups {}
  set sum_x 0.0
  set sum_y 0.0
  set low [$block findNet ${cluster}_low]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr found $master
    set group [$inst getGroup]
    lappend groups [expr {$group eq "NULL" ? "-" : [$group getName]}]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [$box xCenter]]}]
    set sum_y [expr {$sum_y + [microns [$box yCenter]]}]
    if {![$inst isPlaced]} {
      check 0 "[$inst getName] is not placed"
    }
    if {$master eq $spare_flop} {
      lappend flops $inst
      continue
    }
    if {![$inst isDoNotTouch]} {
      check 0 "[$inst getName] is not dont-touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ($low eq "NULL" || [$iterm getNet] ne $low)} {
        check 0 "[$inst getName]/[[$iterm getMTerm] getName] is not on ${cluster}_low"
      }
    }
  }
  dict for {master count} $expected {
    if {![dict exists $found $master] || [dict get $found $master] != $count} {
      check 0 "$cluster has [expr {[dict exists $found $master] ? [dict get $found $master] : 0}] $master, not $count"
    }
  }
  if {![dict exists $found $spare_flop]} {
    check 0 "$cluster has no spare flop"
  }
  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]
  lappend centres [list $cluster $centre_x $centre_y]

  # fence of the cluster
  set fence [lindex $groups 0]
  if {[llength [lsort -unique $groups]] != 1} {
    check 0 "$cluster is split over fences [lsort -unique $groups]"
  }
  set spread 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set spread [expr {max($spread, hypot([microns [$box xCenter]] - $centre_x, [microns [$box yCenter]] - $centre_y))}]
    if {$fence eq "-"} {
      continue
    }
    set inside 0
    foreach region_box [dict get $region_boxes $fence] {
      if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
          && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      check 0 "[$inst getName] lies outside its fence $fence"
    }
  }
  puts [format "spare report: %-10s %8.2f %8.2f %7.2f  %-8s %d" $cluster $centre_x $centre_y $spread $fence [llength $insts]]
}

# Return the first clock gate on the way from a net back to its source, or -
proc clock_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return -
}

# spare flops by clock
# The top's registers run on the core clock and the control clock, and each clock must reach at
# least one spare flop.
set top_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && ![string match spare_* [$inst getName]]
      && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      dict incr top_clocks [get_name $clock]
    }
  }
}
set flop_clocks [dict create]
puts [format "spare report: %-16s %-10s %-16s %s" flop clock "clock net" gate]
foreach entry [lsort -dictionary -index 0 [lmap inst $flops {list [$inst getName] $inst}]] {
  set inst [lindex $entry 1]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    check 0 "[$inst getName] has no clock"
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  foreach clock $clocks {
    dict lappend flop_clocks $clock [$inst getName]
  }
  puts [format "spare report: %-16s %-10s %-16s %s" [$inst getName] [join $clocks ,] [$net getName] [clock_gate $net]]
}
dict for {clock registers} $top_clocks {
  set count [expr {[dict exists $flop_clocks $clock] ? [llength [dict get $flop_clocks $clock]] : 0}]
  check [expr {$count > 0}] "$clock: $count spare flops for $registers top registers"
}

# distance rule
# Registers and gates of the east region and the north strip count. Buffers do not, and are
# reported apart by kind: the port band's, the channel repeaters and the rest. So is the logic
# outside both regions.
set east_x [microns [[[lindex $slices end] getBBox] xMax]]
set strip_y [microns [[[lindex $slices 0] getBBox] yMax]]

# Return the distance from a point to the nearest cluster centre and that cluster
proc nearest_cluster {x y} {
  set best Inf
  set best_cluster -
  foreach centre $::centres {
    lassign $centre cluster centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set best_cluster $cluster
    }
  }
  return [list $best $best_cluster]
}

set kinds {logic port repeater buffer}
foreach kind $kinds {
  foreach where {inside outside} {
    set counts($kind,$where) 0
    set worst($kind,$where) 0.0
    set misses($kind,$where) {}
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set where [expr {$x > $east_x || $y > $strip_y ? "inside" : "outside"}]
  set name [$inst getName]
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind port
  } elseif {[string match update_repeater* $name]} {
    set kind repeater
  } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
    set kind buffer
  } else {
    set kind logic
  }
  lassign [nearest_cluster $x $y] distance cluster
  incr counts($kind,$where)
  set worst($kind,$where) [expr {max($worst($kind,$where), $distance)}]
  if {$distance > $distance_limit} {
    lappend misses($kind,$where) [list $name $x $y $distance $cluster]
  }
}
set labels {logic "registers and gates" port "port-band buffers" repeater "channel repeaters" buffer "other buffers"}
foreach kind $kinds {
  foreach where {inside outside} {
    set text [format "%s %s: %d, farthest %.2f um from a cluster centre, %d beyond %.0f um" \
      [dict get $labels $kind] [expr {$where eq "inside" ? "in the east region and north strip" : "elsewhere"}] \
      $counts($kind,$where) $worst($kind,$where) [llength $misses($kind,$where)] $distance_limit]
    if {$kind eq "logic" && $where eq "inside"} {
      check [expr {$counts(logic,inside) > 0 && [llength $misses(logic,inside)] == 0}] $text
      foreach miss [lrange [lsort -real -decreasing -index 3 $misses(logic,inside)] 0 9] {
        lassign $miss name x y distance cluster
        puts [format "spare report:   %s at (%.2f, %.2f) um, %.2f um from %s" $name $x $y $distance $cluster]
      }
    } elseif {$counts($kind,$where) > 0} {
      puts "spare report: $text (not under the rule)"
    }
  }
}

# revision ties
# Each bit's TIEHI and TIELO abut in one row and are dont-touch.
set tie_scopes [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_engine_registers.* $name] && [string match *u_revision* $name]
      && [[$inst getMaster] getName] in [list $spare_tie_high $spare_tie_low]} {
    dict lappend tie_scopes [regsub {\.[^.]*$} $name {}] $inst
  }
}
if {[dict size $tie_scopes] == 0} {
  puts "spare report: revision ties: none in the netlist"
}
set abutting 0
dict for {scope insts} $tie_scopes {
  set boxes [lsort -integer -index 0 [lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [[$inst getMaster] getName] [$inst isDoNotTouch]
  }]]
  lassign [lindex $boxes 0] x0 x1 y0 master0 keep0
  lassign [lindex $boxes 1] x2 x3 y1 master1 keep1
  if {[llength $boxes] == 2 && $x1 == $x2 && $y0 == $y1 && $master0 ne $master1 && $keep0 && $keep1} {
    incr abutting
  } else {
    check 0 "revision ties of $scope do not abut as a dont-touch TIEHI and TIELO pair"
  }
}
if {[dict size $tie_scopes] > 0} {
  check [expr {$abutting == [dict size $tie_scopes]}] "revision ties: $abutting of [dict size $tie_scopes] bits abut in one row"
}

if {$failures > 0} {
  puts "spare report: $failures failures"
  puts "spare report: FAIL"
  exit 1
}
puts "spare report: PASS"
