# Spare cell clusters

# cluster mix
# Every gate drives at least the 8 fF of a 40 um wire within the slew limit at SS. The library
# has no mux in this track height, so AO22 stands in for one.
set spare_gates {
  inv INVx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  nand4 NAND4xp75_ASAP7_75t_L 2
  nor4 NOR4xp75_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  delay HB1xp67_ASAP7_75t_L 1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L

# Return every master of the mix
proc spare_masters {} {
  set masters [list $::spare_tie_low $::spare_tie_high $::spare_flop]
  foreach {role master count} $::spare_gates {
    lappend masters $master
  }
  return $masters
}

# Add one cluster at a point, with a spare flop on each clock net given
# Gate inputs and flop data inputs sit on the cluster's tie-low cell, and gate outputs stay
# open. Gates and ties are dont-touch so that no repair removes or resizes them. The flops are
# left free, because the tree builder stops on a dont-touch sink, and take the scan enable
# net. The cells start on the point and the next legalization spreads them. Returns the cells.
proc add_spare_cluster {block name x y clock_nets scan_enable} {
  set db [ord::get_db]
  set cells {}

  # ties
  # The tie-high drives a net without loads, so that a change only adds loads to it.
  set tie_low [odb::dbInst_create $block [$db findMaster $::spare_tie_low] ${name}_tie_low]
  set tie_high [odb::dbInst_create $block [$db findMaster $::spare_tie_high] ${name}_tie_high]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie_low findITerm L] connect $low
  [$tie_high findITerm H] connect [odb::dbNet_create $block ${name}_high]
  lappend cells $tie_low $tie_high

  # gates
  foreach {role master_name count} $::spare_gates {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${role}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }

  # flops
  set index 0
  foreach clock $clock_nets {
    set inst [odb::dbInst_create $block [$db findMaster $::spare_flop] ${name}_flop_$index]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_enable
    lappend cells $inst
    incr index
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $cells
}

# Return the spare cells of a block, by name
proc spare_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
