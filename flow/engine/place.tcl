# Engine global placement

source [file dirname [info script]]/setup.tcl
read_stage 2_scan_swap
keep_repairs_to_limits
estimate_as_extracted

set block [ord::get_db_block]
set slices [find_slices $block]
set slice_count [llength $slices]
set halo 1.08
set row_height 0.27

# north strip
set core [$block getCoreArea]
set strip_bottom [expr {[[[lindex $slices 0] getBBox] yMax] + [$block micronsToDbu $row_height]}]
set strip_top [expr {[$core yMax] - [$block micronsToDbu $port_band]}]
set east_edge [expr {[[[lindex $slices end] getBBox] xMax] + [$block micronsToDbu $halo]}]

# Return the west and east ends of a group's fence
# A fence spans its slices and half of each channel beside them. The westmost reaches the core
# edge and group 0 the east region.
proc fence_span {group} {
  set west [expr {$::slice_count - 2 - 2 * $group}]
  set east [expr {$::slice_count - 1 - 2 * $group}]
  if {$west <= 0} {
    set x0 [[$::block getCoreArea] xMin]
  } else {
    set left [[lindex $::slices [expr {$west - 1}]] getBBox]
    set right [[lindex $::slices $west] getBBox]
    set x0 [expr {([$left xMax] + [$right xMin]) / 2}]
  }
  if {$group == 0} {
    set x1 $::east_edge
  } else {
    set left [[lindex $::slices $east] getBBox]
    set right [[lindex $::slices [expr {$east + 1}]] getBBox]
    set x1 [expr {([$left xMax] + [$right xMin]) / 2}]
  }
  return [list $x0 $x1]
}

# fence each group's strip cells above its slices
dict for {group insts} [strip_cells $block] {
  lassign [fence_span $group] x0 x1
  set region [odb::dbRegion_create $block group_$group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $strip_bottom $x1 $strip_top
  set fence [odb::dbGroup_create $region group_$group]
  foreach inst $insts {
    $fence addInst $inst
  }
  puts [format "Fence group_%d: %4d cells in x %.1f to %.1f um" $group [llength $insts] \
    [$block dbuToMicrons $x0] [$block dbuToMicrons $x1]]
}

# keep the east region's cells east
# The port band, the south strip and the channels are blocked during global placement, so that
# only the east region is left to the other cells. Port buffers and repeaters take these rows
# later.
set blockages [list \
  [odb::dbBlockage_create $block [$core xMin] $strip_top $east_edge [$core yMax]] \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] $east_edge $strip_bottom]]

# place for timing
# The placer keeps the netlist: its buffers on the buses would land in the blocked rows, and
# the repair after the stitch buffers them on legal places.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6

# free the blocked rows
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# add the spare clusters and place the revision ties
source [file dirname [info script]]/spares.tcl

save_stage 3_1_global
