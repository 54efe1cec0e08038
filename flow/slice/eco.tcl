# Slice metal-only ECO on the filled base

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../spares.tcl
source [file dirname [info script]]/../eco_spares.tcl
source $::env(FLOW_SPARE_MAP)

puts "Reading $::env(FLOW_BASE)"
read_db $::env(FLOW_BASE)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# take the free spares
# A spare whose pins the route of an earlier round could not reach is left out.
set excluded {}
if {[file exists $results/eco_excluded.txt]} {
  set file [open $results/eco_excluded.txt]
  set excluded [read $file]
  close $file
}
take_spare_inventory $block $excluded

# map the patch onto them
# New registers go first, since their outputs are nets that the gates read. Each takes a free
# spare flop on the clock gate of the register named beside it, so no clock cell changes.
foreach flop $spare_patch_flops {
  lassign $flop reference data output neighbour
  map_spare_flop $reference $data $output $neighbour
}
map_spare_gates $spare_patch_gates
foreach reconnection $spare_patch_reconnections {
  lassign $reconnection name pin net
  reconnect_pin $name $pin $net
}
check_left_cells $spare_patch_left

# show that the patch fits again on the spares left near it
# The known ECO sets the density of the clusters, which must hold it twice.
map_patch_again $spare_patch_flops $spare_patch_gates

# write the patched layout for the route of the changed nets
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
write_eco_changes $results
