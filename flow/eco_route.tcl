# Route of the changed nets of a metal-only ECO

source $::env(FLOW_SETUP)
read_def $::env(FLOW_ECO_HELD_DEF)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# route the changed nets on the ECO's layers
# Every other routed net is special wiring in this DEF, so the router cannot move it.
set changed {}
set nets_file [open $::env(FLOW_ECO_NETS)]
foreach name [read $nets_file] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is not in the held DEF"
  }
  lappend changed $net
}
close $nets_file
puts "eco route: routing [llength $changed] changed nets on $::env(FLOW_ECO_LAYERS)"
route_changed_nets [lmap net $changed {$net getName}] $::env(FLOW_ECO_LAYERS) $::env(FLOW_ECO_ROUTED).drc.rpt
write_def $::env(FLOW_ECO_ROUTED)
