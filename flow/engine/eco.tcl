# Engine metal-only ECO on the filled base

set corners FF
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../spares.tcl
source [file dirname [info script]]/../eco_spares.tcl
source [file dirname [info script]]/revision.tcl

puts "Reading the base engine $::env(FLOW_BASE)"
read_db $::env(FLOW_BASE)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# set the revision field of the ECO revision
# The slices change inside their own outline, whose abstract keeps the base one's pins, so the
# revision bits are the only change at the top.
set_revision $block $::env(FLOW_REVISION)

# write the patched layout for the route of the changed nets
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
write_eco_changes $results
