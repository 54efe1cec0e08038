# Slice spare cells

source [file dirname [info script]]/../spares.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
unset_dont_use [spare_masters]

# Every register and gate must end within 20 um of a cluster centre. Clusters are planned to
# 18 um on the global placement, because legalization, the clock tree and the hold buffers
# still move cells and add new ones after this step.
set reach 20.0
set planned_reach 18.0
set halo 1.0

proc um {value} {
  return [$::block dbuToMicrons $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

# Return the mean centre of the cells that match a pattern
proc centroid {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "no cells match $pattern"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [centre [$::block findInst [get_full_name $cell]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# collect the SRAM halos
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halos [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
      [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}

proc in_halo {x y} {
  foreach box $::halos {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# collect the logic cells, the free ones and the gated registers
# Registers are gated when an ICG output drives their clock pin directly, as it does before the tree.
# The stash entries are table storage, not pipeline stages, so spare flops never join their gates.
set logic {}
set free {}
set gated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  lassign [centre $inst] x y
  lappend logic [list $x $y]
  if {![in_halo $x $y]} {
    lappend free [list $x $y]
  }
  if {![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] &&
        ![string match *entry_gate* [$gate getName]]} {
      lappend gated [list $x $y $clock]
    }
  }
}
puts "[llength $logic] logic cells, [llength $gated] registers behind clock gates"

# Return the point of a list nearest to x y, with its distance
proc nearest {points x y} {
  set best ""
  set distance 1e9
  foreach point $points {
    set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $point
    }
  }
  return [list $best $distance]
}

# Return the centre of the free logic cell nearest to x y
proc snap {x y} {
  return [lrange [lindex [nearest $::free $x $y] 0] 0 1]
}

# Return the gated clock net of the register nearest to x y
proc stage_clock {x y} {
  return [lindex [nearest $::gated $x $y] 0 2]
}

# Return the ICG that drives a clock net
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return none
}

# distance of every logic cell to the nearest cluster
set distances [lrepeat [llength $logic] 1e9]
set clusters {}

# Add a cluster and note the cells it covers
proc add_cluster {name x y clocks} {
  set dbu_x [$::block micronsToDbu $x]
  set dbu_y [$::block micronsToDbu $y]
  add_spare_cluster $::block $name $dbu_x $dbu_y $clocks $::scan_enable
  lappend ::clusters [list $name $x $y $clocks]
  set index 0
  foreach point $::logic {
    set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$d < [lindex $::distances $index]} {
      lset ::distances $index $d
    }
    incr index
  }
}

# priority copies
# Each copy's cluster carries two flops on the copy's own clock gate, for the flag registers.
foreach copy {1 3 5 7} {
  set registers u_result_builder.stage${copy}_priority*
  set clock [[[$block findInst [get_full_name [lindex [get_cells $registers] 0]]] findITerm CLK] getNet]
  if {![string match u_result_builder.u_priority${copy}_gate* [clock_gate $clock]]} {
    error "$registers are clocked by [clock_gate $clock], not by their priority gate"
  }
  add_cluster spare_priority$copy {*}[snap {*}[centroid $registers]] [list $clock $clock]
}

# destination ID decode
# The four clusters stand apart by a few rows and sites around the extraction registers, so
# that they legalize side by side and give room for two copies of the decode.
lassign [centroid u_header_aligner.word*] decode_x decode_y
set index 0
foreach {dx dy} {-3.0 -1.0 3.0 -1.0 -3.0 1.0 3.0 1.0} {
  lassign [snap [expr {$decode_x + $dx}] [expr {$decode_y + $dy}]] x y
  add_cluster spare_decode$index $x $y [list [stage_clock $x $y]]
  incr index
}

# zone deny at the outcome register
lassign [snap {*}[centroid u_result_builder.stage8_outcome*]] x y
add_cluster spare_outcome $x $y [list [stage_clock $x $y]]

# cover the rest
# The candidate sites are free logic cells, one in each square of a 2.5 um grid. The site
# that covers the most uncovered cells is taken until every cell is covered. This needs fewer
# clusters than a coarse grid with gaps filled, because the logic lies in strips and channels
# that no single pitch fits.
set pitch 2.5
set bins [dict create]
set index 0
foreach point $logic {
  lassign $point x y
  dict lappend bins [expr {int($x / $pitch)}],[expr {int($y / $pitch)}] $index
  incr index
}
set sites {}
foreach point $free {
  lassign $point x y
  set key [expr {int($x / $pitch)}],[expr {int($y / $pitch)}]
  if {![info exists site_of($key)]} {
    set site_of($key) [llength $sites]
    lappend sites $point
  }
}

# add a site at each cell that no free site reaches
# A cell at an SRAM's edge, inside its halo, can lie further than the planned reach from every
# free cell. Its own place is then a candidate, and legalization moves the cluster off the halo.
set free_bins [dict create]
foreach point $sites {
  lassign $point x y
  dict lappend free_bins [expr {int($x / $pitch)}],[expr {int($y / $pitch)}] $point
}
set span [expr {int(ceil($planned_reach / $pitch))}]
set index 0
foreach point $logic {
  if {[lindex $distances $index] > $planned_reach} {
    lassign $point x y
    set column [expr {int($x / $pitch)}]
    set row [expr {int($y / $pitch)}]
    set reachable 0
    for {set i [expr {$column - $span}]} {$i <= $column + $span && !$reachable} {incr i} {
      for {set j [expr {$row - $span}]} {$j <= $row + $span && !$reachable} {incr j} {
        if {[dict exists $free_bins $i,$j]} {
          foreach site [dict get $free_bins $i,$j] {
            if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $planned_reach} {
              set reachable 1
              break
            }
          }
        }
      }
    }
    if {!$reachable} {
      puts [format "Site added at a cell beyond the reach of every free cell, at (%.1f, %.1f)" $x $y]
      lappend sites $point
    }
  }
  incr index
}

# note the uncovered cells each site reaches
set site 0
foreach point $sites {
  lassign $point x y
  set column [expr {int($x / $pitch)}]
  set row [expr {int($y / $pitch)}]
  set reached($site) {}
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach cell [dict get $bins $i,$j] {
        if {[lindex $distances $cell] > $planned_reach &&
            hypot([lindex $logic $cell 0] - $x, [lindex $logic $cell 1] - $y) <= $planned_reach} {
          lappend reached($site) $cell
          lappend sites_of($cell) $site
        }
      }
    }
  }
  set gain($site) [llength $reached($site)]
  incr site
}

# take the site of most gain until every cell is covered
set chosen {}
set open_cells 0
foreach d $distances {
  incr open_cells [expr {$d > $planned_reach}]
}
foreach cell [array names sites_of] {
  set count($cell) 0
}
while {$open_cells > 0} {
  set best 0
  foreach site [array names gain] {
    if {$gain($site) > $gain($best) || ($gain($site) == $gain($best) && $site < $best)} {
      set best $site
    }
  }
  if {$gain($best) == 0} {
    set stranded {}
    for {set cell 0} {$cell < [llength $logic]} {incr cell} {
      if {[lindex $distances $cell] > $planned_reach && (![info exists count($cell)] || $count($cell) == 0)} {
        lappend stranded [format "(%.1f, %.1f)" {*}[lindex $logic $cell]]
      }
    }
    error "$open_cells logic cells lie beyond the reach of every site, at [join $stranded {, }]"
  }
  lappend chosen $best
  foreach cell $reached($best) {
    if {[incr count($cell)] == 1} {
      incr open_cells -1
      foreach site $sites_of($cell) {
        incr gain($site) -1
      }
    }
  }
}
set greedy [llength $chosen]

# Return the cells that only the given sites of the chosen ones cover
proc lone_cells {sites} {
  set cells {}
  foreach site $sites {
    foreach cell $::reached($site) {
      set others $::count($cell)
      foreach other $sites {
        if {$cell in $::reached($other)} {
          incr others -1
        }
      }
      if {$others == 0 && $cell ni $cells} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# drop redundant sites and merge pairs into one
# The greedy choice leaves sites whose cells others cover, and pairs whose lone cells one
# site can cover. Both are undone until neither is left.
set changed 1
while {$changed} {
  set changed 0
  foreach site $chosen {
    if {[llength [lone_cells [list $site]]] == 0} {
      set chosen [lsearch -all -inline -not -exact $chosen $site]
      foreach cell $reached($site) {
        incr count($cell) -1
      }
      set changed 1
    }
  }
  foreach first $chosen {
    foreach second $chosen {
      lassign [lindex $sites $first] x0 y0
      lassign [lindex $sites $second] x1 y1
      if {$first >= $second || hypot($x1 - $x0, $y1 - $y0) > 2 * $planned_reach} {
        continue
      }
      set cells [lone_cells [list $first $second]]
      array unset hits
      foreach cell $cells {
        foreach site $sites_of($cell) {
          incr hits($site)
        }
      }
      set merged ""
      foreach {site number} [array get hits] {
        if {$number == [llength $cells]} {
          set merged $site
          break
        }
      }
      if {$merged eq ""} {
        continue
      }
      set chosen [lsearch -all -inline -not -exact $chosen $first]
      set chosen [lsearch -all -inline -not -exact $chosen $second]
      lappend chosen $merged
      foreach cell $reached($first) {
        incr count($cell) -1
      }
      foreach cell $reached($second) {
        incr count($cell) -1
      }
      foreach cell $reached($merged) {
        incr count($cell)
      }
      set changed 1
      break
    }
    if {$changed} {
      break
    }
  }
}

puts "[llength $chosen] sites cover the rest, $greedy before pruning"

# place the rest from south to north
set index 0
foreach point [lsort -real -index 1 [lmap site $chosen {lindex $sites $site}]] {
  lassign $point x y
  add_cluster [format spare_grid%02d $index] $x $y [list [stage_clock $x $y]]
  incr index
}
global_connect

# list the clusters
puts [format "%-16s %7s %7s  %s" cluster x y "flop clocks"]
foreach cluster $clusters {
  lassign $cluster name x y clocks
  set gates {}
  foreach clock $clocks {
    lappend gates "[$clock getName] ([clock_gate $clock])"
  }
  puts [format "%-16s %7.1f %7.1f  %s" $name $x $y [join $gates ", "]]
}
puts [format "Placed %d spare clusters of %d cells, worst distance %.1f um on the global placement" \
  [llength $clusters] [llength [spare_cells $block]] [tcl::mathfunc::max {*}$distances]]
