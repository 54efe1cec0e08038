# Slice global placement

source [file dirname [info script]]/setup.tcl
read_stage 2_scan_swap

# place for timing
global_placement -timing_driven -density 0.65

save_stage 3_1_global
