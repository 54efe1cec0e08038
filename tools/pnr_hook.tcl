# Router hook

# Pad only the ends that miss the hold margin
# The router's hold repair also pads ends that already meet the margin, which OpenROAD's does
# not. At global route that took 916 delay cells for 121 ends that missed by 4.6 ps at most.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Buffer for the limits alone
# The router's repairs also buffer against crosstalk: nets into and over hardened blocks are
# aimed at 60% of the blocks' slew limit and long wires are cut. No limit asks for that and
# sign-off times no crosstalk. At the engine's global route it took 8,283 buffers for 56 slew
# violations. The database keeps the setting.
proc keep_repairs_to_limits {} {
  set_signoff_parts -noise_cures 0
}

# Estimate wires as the extraction will read them
# Without the rules the estimates go by the platform's mean wire values. At the engine the
# header inputs then read 16 ps more hold slack on the global routes than once extracted, and
# the result outputs 24 ps less. The platform's own set_wire_rc calls keep the rules.
proc estimate_as_extracted {} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules -flow
}

# Route an ECO's changed nets on its layers, without timing
# The router takes each net's layers from set_net_routing. Routing with timing would weigh the
# slack of nets that do not change.
proc route_changed_nets {nets layers report} {
  set_net_routing -layers $layers $nets
  global_route -congestion_report_file $report.congestion.rpt
  detailed_route -output_drc $report -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $::signal_layers -] 1] -no_timing -verbose 1
}

# Count the wiring faults and the routing violations of the routed layout
proc count_route_faults {report} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $report
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return [list $faults $markers]
}
