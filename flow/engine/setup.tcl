# Engine setup

set design forwarding_engine
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set slice_views $::env(FLOW_SLICE_VIEWS)
source [file dirname [info script]]/../lib.tcl

# technology, cells and the slice
set vts {L SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_views/lookup_slice.lef

# timing corners
# The port drivers of the constraints are RVT buffers. Each corner takes the slice's view of
# that corner.
if {![info exists corners]} {
  set corners SS
}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
read_libraries $corners $vts {} R
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $slice_views/lookup_slice_$corner.lib
  } else {
    read_liberty $slice_views/lookup_slice_$corner.lib
  }
}
set dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* DFFL* DFFASRHQN* ICG*DC_*}

# routing layers
# The slices take M1 to M6 under their outline, so the top crosses them on M7 alone.
set signal_layers M2-M7
set clock_layers M4-M7

# Return the slice group whose north strip takes a top register, or -1 for the east region
# Groups count from the east: group g serves slices 2g' with g = (SLICES-1-slice)/2. An event
# bit moves one group east in each stage, so stage s of a slice in group g sits above group g-s.
proc strip_group {name slices} {
  if {[regexp {^u_update_pipeline\.stage\[([0-9]+)\]\.} $name -> group]} {
    return $group
  }
  if {[regexp {^u_readback_chain\.link\[([0-9]+)\]\.} $name -> group]} {
    return $group
  }
  if {[regexp {^u_event_pipeline\.stage\[([0-9]+)\]\[([0-9]+)\]} $name -> stage bit]} {
    set group [expr {($slices - 1 - $bit / 4) / 2 - $stage}]
    return [expr {max($group, -1)}]
  }
  if {[regexp {^u_reset_pipeline\.(core_group|core_reset)\[([0-9]+)\]} $name -> register group]} {
    return $group
  }
  if {[regexp {^u_reset_pipeline\.slice_rst_n\[([0-9]+)\]} $name -> slice]} {
    return [expr {($slices - 1 - $slice) / 2}]
  }
  if {[regexp {^u_reset_pipeline\.core_half\[([0-9]+)\]} $name -> half]} {
    return [expr {2 * $half}]
  }
  return -1
}

# Return a dict from group to the instances of that group's north strip cells
# Registers go by name. Unnamed logic joins a group when all of its loads are in that group,
# which takes in the read-back merge gates and the valid and enable logic of each stage.
proc strip_cells {block} {
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lookup_slice"} {
      incr slices
    }
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    set group [strip_group [$inst getName] $slices]
    if {$group >= 0} {
      set member($inst) $group
      dict lappend groups $group $inst
    }
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set added {}
    foreach inst [array names member] {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {![$driver isOutputSignal] || [info exists member($source)] || [[$source getMaster] isSequential]
              || [[$source getMaster] isBlock]} {
            continue
          }
          set group $member($inst)
          set shared 0
          foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
              continue
            }
            if {[llength [$load_net getBTerms]] > 0} {
              set shared 1
            }
            foreach load [$load_net getITerms] {
              if {[$load isInputSignal] && (![info exists member([$load getInst])]
                  || $member([$load getInst]) != $group)} {
                set shared 1
              }
            }
          }
          if {!$shared} {
            lappend added $source $group
          }
        }
      }
    }
    if {[llength $added] == 0} {
      break
    }
    foreach {inst group} $added {
      if {![info exists member($inst)]} {
        set member($inst) $group
        dict lappend groups $group $inst
      }
    }
  }
  return $groups
}
