# Bad spare cells for the spare report

source $::env(FLOW_SETUP)
source [file dirname [info script]]/../../flow/spares.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Return the cells of one cluster
proc cluster_cells {name} {
  set cells {}
  foreach inst [spare_cells $::block] {
    if {[regexp "^${name}_\[a-z\]" [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "no spare cluster $name"
  }
  return $cells
}

proc remove {inst} {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# delete the cluster of one priority copy
foreach inst [cluster_cells spare_priority3] {
  remove $inst
}
puts "Deleted spare_priority3"

# delete the clusters along the west edge
set west 1e18
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west [expr {min($west, [[$inst getBBox] xMin])}]
  }
}
set deleted 0
foreach inst [spare_cells $block] {
  if {[[$inst getBBox] xMax] < $west} {
    remove $inst
    incr deleted
  }
}
puts "Deleted $deleted spare cells west of the SRAMs"

# delete one gate, resize one and free one
set inst [$block findInst spare_decode0_nand4_1]
puts "Deleted [$inst getName]"
remove $inst
set inst [$block findInst spare_outcome_nand2_0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
puts "Resized [$inst getName] to NAND2x2"
set inst [$block findInst spare_decode1_nor4_0]
$inst setDoNotTouch 0
puts "Took dont-touch off [$inst getName]"

write_db $::env(FLOW_BAD_DB)
puts "Wrote $::env(FLOW_BAD_DB)"
