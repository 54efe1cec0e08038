# Slice setup

set design lookup_slice
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/../lib.tcl

# router hook
# The make include may name a file of the router's own settings, kept with the tools.
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

# technology, cells and SRAMs
set vts {L SL}
set macros {fakeram_256x128 fakeram7_64x28}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# timing corners
# The port drivers of the constraints are RVT buffers.
if {![info exists corners]} {
  set corners SS
}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
read_libraries $corners $vts $macros R
set dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* DFFL* DFFASRHQN* ICG*DC_*}

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
