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
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
foreach lef $lefs {
  read_lef $lef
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

# clock insertion
# The mean clock arrival of the registers at FF, from the clock port, that the tree is trimmed to
# on the placement's wire estimate, and the figure that the routed slice must keep. The estimate
# read it 4.4 to 7.9 ps later than the routed wires over the builds measured, so the routed window
# is wider than the trim's.
set clock_insertion_placed 132.0
set clock_insertion_placed_window 2.0
set clock_insertion 126.0
set clock_insertion_window 4.0

# hold margins
# The routed repair times on sign-off's extraction. Its timer reads hold within 0.9 ps of
# sign-off's, and flat timing at the engine reads hold inside a slice within 0.31 ps of the slice
# alone, so the routed repair keeps 2 ps. The repairs on the placement and the global routes keep
# as much and leave what their estimates miss to the routed repair.
set hold_margin 2
set routed_hold_margin 2
