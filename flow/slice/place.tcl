# Slice global placement

source [file dirname [info script]]/setup.tcl
read_stage 2_scan_swap

# place for timing
global_placement -timing_driven -density 0.65

# add the spare clusters
# They go in after placement, so that they sit among placed logic, and before the stitch and
# the tree, which take their flops.
source [file dirname [info script]]/spares.tcl

save_stage 3_1_global
