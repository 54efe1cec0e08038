# Engine spare cells and revision ties

source [file dirname [info script]]/../spares.tcl

set block [ord::get_db_block]
set slices [find_slices $block]
set core [$block getCoreArea]

# lift the dont-use for the spare mix
# The xp gates of the mix fall under the flow's dont-use, which is lifted for exactly the mix.
foreach master [spare_masters] {
  unset_dont_use [get_lib_cells */$master]
}

# spare regions
# Every top register or gate of the east region and the north strip must lie within 20 um of a
# cluster centre. Legalization spreads a cluster and shifts its centre by up to about a
# micron, so the clusters are set out for 19 um. Both regions are covered as whole bands,
# because legalization moves strip cells up to 20 um along their fence and pushes unfenced
# strip cells into the port band.
set spare_distance 19.0
set east_x [[[lindex $slices end] getBBox] xMax]
set strip_y [[[lindex $slices 0] getBBox] yMax]

# Return points evenly spaced along a band, each within the distance of every point of its share
proc band_points {start end half_width} {
  set reach [expr {sqrt($::spare_distance ** 2 - $half_width ** 2)}]
  set count [expr {int(ceil(($end - $start) / (2 * $reach)))}]
  set step [expr {($end - $start) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$start + ($index + 0.5) * $step}]
  }
  return $points
}

# Return the fence group whose region holds a point, or NULL
proc fence_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$::block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# north strip points, west to east
set sites {}
set strip_bottom_um [$block dbuToMicrons $strip_y]
set core_top [$block dbuToMicrons [$core yMax]]
set strip_middle [expr {($strip_bottom_um + $core_top) / 2}]
set index 0
foreach x [band_points [$block dbuToMicrons [$core xMin]] [$block dbuToMicrons $east_x] \
    [expr {($core_top - $strip_bottom_um) / 2}]] {
  lappend sites [format spare_n%02d $index] $x $strip_middle
  incr index
}

# east region points, south to north
set east_middle [expr {([$block dbuToMicrons $east_x] + [$block dbuToMicrons [$core xMax]]) / 2}]
set index 0
foreach y [band_points [$block dbuToMicrons [$core yMin]] $core_top \
    [expr {([$block dbuToMicrons [$core xMax]] - [$block dbuToMicrons $east_x]) / 2}]] {
  lappend sites [format spare_e%02d $index] $east_middle $y
  incr index
}

# top registers and their clocks
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]
      || [set clock_term [$inst findITerm CLK]] eq "NULL" || [$clock_term getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  lappend registers [list $inst [$box xCenter] [$box yCenter] $clocks]
}
set clock_names [lsort -unique [concat {*}[lmap register $registers {lindex $register 3}]]]

# Return the register nearest to a point, of one clock or of any
proc nearest_register {x y {clock ""}} {
  set best ""
  set best_distance Inf
  foreach register $::registers {
    lassign $register inst register_x register_y clocks
    if {$clock ne "" && $clock ni $clocks} {
      continue
    }
    set distance [expr {hypot($register_x - $x, $register_y - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# pick each flop's stage
# A flop takes the clock leaf and scan enable of the register nearest to it. Every clock of the
# top's registers must reach a spare flop, so a clock that no cluster picked goes to the cluster
# nearest to one of its registers.
set stages {}
foreach {name x y} $sites {
  set x [$block micronsToDbu $x]
  set y [$block micronsToDbu $y]
  dict set stages $name [lindex [nearest_register $x $y] 0]
}
foreach clock $clock_names {
  if {[lsearch -exact [concat {*}[lmap stage [dict values $stages] {lindex $stage 3}]] $clock] >= 0} {
    continue
  }
  set best ""
  set best_distance Inf
  foreach {name x y} $sites {
    lassign [nearest_register [$block micronsToDbu $x] [$block micronsToDbu $y] $clock] register distance
    if {$distance < $best_distance} {
      set best $name
      set best_stage $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register of $clock to give a spare flop"
  }
  dict set stages $best $best_stage
}

# add the clusters
# Each cluster starts on its point and joins the fence there, because legalization would push
# it out of an exclusive region that it does not belong to.
set spare_count 0
puts [format "%-10s %8s %8s  %-8s %-16s %s" cluster "x (um)" "y (um)" fence "flop clock net" clock]
foreach {name x y} $sites {
  set stage [dict get $stages $name]
  set stage_inst [lindex $stage 0]
  set clock_net [[$stage_inst findITerm CLK] getNet]
  set scan_enable [[$stage_inst findITerm SE] getNet]
  set x_dbu [$block micronsToDbu $x]
  set y_dbu [$block micronsToDbu $y]
  set cells [add_spare_cluster $block $name $x_dbu $y_dbu [list $clock_net] $scan_enable]
  set fence [fence_at $x_dbu $y_dbu]
  if {$fence ne "NULL"} {
    foreach inst $cells {
      $fence addInst $inst
    }
  }
  incr spare_count [llength $cells]
  set driver [$clock_net getFirstOutput]
  set gate [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
  puts [format "%-10s %8.2f %8.2f  %-8s %-16s %s%s" $name $x $y \
    [expr {$fence eq "NULL" ? "-" : [$fence getName]}] [$clock_net getName] [join [lindex $stage 3] ,] \
    [expr {$gate ? " (gated)" : ""}]]
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr placed
  }
}
puts [format "Spare cells: %d in %d clusters, %.1f%% of the %d top cells placed so far" $spare_count [expr {[llength $sites] / 3}] \
  [expr {100.0 * $spare_count / $placed}] $placed]

# find the revision ties
# Every bit of the register file's revision field has one tie of each kind in a scope of its own.
# The tie that the bit does not use has no load, so the placer leaves it anywhere.
set tie_masters [list $spare_tie_high $spare_tie_low]
set tie_scopes [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_engine_registers.* $name] && [string match *u_revision* $name]
      && [[$inst getMaster] getName] in $tie_masters} {
    dict lappend tie_scopes [regsub {\.[^.]*$} $name {}] $inst
  }
}
if {[dict size $tie_scopes] == 0} {
  puts "Revision ties: none in the netlist (no $spare_tie_high or $spare_tie_low under u_engine_registers named u_revision), none placed"
  return
}

# Return the mean centre of the cells that a tie's net loads, as {x y count}
proc tie_loads {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
  }
  return [list $sum_x $sum_y $count]
}

# Return the left end, row origin and orientation of the free place nearest to a point for a width
# A place lies in one row, clear of the obstacles.
proc free_place {x y width obstacles} {
  set span [$::block micronsToDbu 5.0]
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x1 > $x - $span - $width && $x0 < $x + $span + $width && $y1 > $y - $span && $y0 < $y + $span} {
      lappend near $obstacle
    }
  }
  set best ""
  set best_distance Inf
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set height [expr {[$box yMax] - $row_y}]
    if {abs($row_y + $height / 2 - $y) > $span} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $x - $span)}]
    set last [expr {min([$box xMax] - $width, $x + $span)}]
    set first [expr {[$box xMin] + ($first - [$box xMin] + $site - 1) / $site * $site}]
    for {set left $first} {$left <= $last} {incr left $site} {
      set distance [expr {hypot($left + $width / 2 - $x, $row_y + $height / 2 - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set free 1
      foreach obstacle $near {
        lassign $obstacle x0 y0 x1 y1
        if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $left $row_y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Place a cell firm on a free place and add it to the obstacles
proc place_firm {inst place} {
  lassign $place left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# fixed cells and fences in the way
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# mean of every bit's loads, for a bit whose net loads nothing
set all_x 0.0
set all_y 0.0
set all_count 0
dict for {scope insts} $tie_scopes {
  foreach inst $insts {
    lassign [tie_loads $inst] sum_x sum_y count
    set all_x [expr {$all_x + $sum_x}]
    set all_y [expr {$all_y + $sum_y}]
    incr all_count $count
  }
}
if {$all_count == 0} {
  error "no revision tie drives a load"
}

# place each bit's pair abutting beside its read logic
# The pair is placed firm, so that legalization and repair leave it where it is and in one piece.
foreach scope [lsort -dictionary [dict keys $tie_scopes]] {
  set high {}
  set low {}
  foreach inst [dict get $tie_scopes $scope] {
    if {[[$inst getMaster] getName] eq $spare_tie_high} {
      lappend high $inst
    } else {
      lappend low $inst
    }
  }
  if {[llength $high] != 1 || [llength $low] != 1} {
    error "$scope has [llength $high] $spare_tie_high and [llength $low] $spare_tie_low, not one of each"
  }
  set pair [concat $high $low]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $pair {
    lassign [tie_loads $inst] x y loads
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count $loads
  }
  set loads $count
  if {$count == 0} {
    puts "Revision ties of $scope load nothing, so they go beside the other bits' read logic"
    set sum_x $all_x
    set sum_y $all_y
    set count $all_count
  }
  set width 0
  foreach inst $pair {
    incr width [[$inst getMaster] getWidth]
  }
  set place [free_place [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $width \
    [concat $obstacles $fences]]
  if {$place eq ""} {
    error "no free place for the revision ties of $scope"
  }
  lassign $place left row_y orient

  # give the unused tie a net without loads
  # A change then moves the bit's net onto a tie that is already connected, which sign-off's
  # frozen comparison counts as a cell of the base.
  foreach inst $pair {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block [string map {. _ \\ {} [ _ ] _} [$inst getName]]_open]
      }
    }
  }

  foreach inst $pair {
    place_firm $inst [list $left $row_y $orient]
    $inst setDoNotTouch 1
    incr left [[$inst getMaster] getWidth]
  }

  puts [format "Revision ties of %s at (%.2f, %.2f) um, %d loads" $scope \
    [$block dbuToMicrons [lindex $place 0]] [$block dbuToMicrons $row_y] $loads]
}
