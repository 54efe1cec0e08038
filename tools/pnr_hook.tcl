# Router hook

# Pad only the ends that miss the hold margin
# The router's hold repair also pads ends that already meet the margin, which OpenROAD's does
# not. At global route that took 916 delay cells for 121 ends that missed by 4.6 ps at most.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
