# Engine floorplan

source [file dirname [info script]]/setup.tcl

# netlist and constraints
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
set_dont_use $dont_use

# cell sizes and grids
set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27
set pin_pitch 0.048
set flop_area [expr {1.08 * $row_height}]
set scan_flop_area [expr {1.35 * $row_height}]

# Return a length rounded up to a multiple of a step
proc round_up {length step} {
  return [expr {ceil($length / $step - 1e-6) * $step}]
}

# Return a length rounded down to a multiple of a step
proc round_down {length step} {
  return [expr {floor($length / $step + 1e-6) * $step}]
}

# find slices in slice order
set slice_master [$db findMaster lookup_slice]
set slice_width [$block dbuToMicrons [$slice_master getWidth]]
set slice_height [$block dbuToMicrons [$slice_master getHeight]]
set slices [find_slices $block]
set slice_count [llength $slices]
set group_count [expr {($slice_count + 1) / 2}]
puts [format "%d slices of %.3f x %.3f um in %d groups" $slice_count $slice_width $slice_height $group_count]

# Return the area of a list of cells and the number of flops among them
proc cell_area {insts} {
  set area 0.0
  set flops 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$::block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]}]
    if {[string match DFF* [$master getName]]} {
      incr flops
    }
  }
  return [list $area $flops]
}

# Cell area when routed
# Scan flops come on top of synthesis, and the repairs, the clock tree and hold padding add
# about a fifth, as they did in the slice.
set growth 0.2
set strip_cells [strip_cells $block]
set strip_insts [concat {*}[dict values $strip_cells]]
foreach inst $strip_insts {
  set in_strip($inst) 1
}
set east_insts {}
foreach inst [$block getInsts] {
  if {![info exists in_strip($inst)] && ![[$inst getMaster] isBlock]} {
    lappend east_insts $inst
  }
}
proc routed_area {insts} {
  lassign [cell_area $insts] area flops
  return [expr {($area + $flops * ($::scan_flop_area - $::flop_area)) * (1 + $::growth)}]
}
set east_area [routed_area $east_insts]
dict for {group insts} [lsort -stride 2 -integer -index 0 $strip_cells] {
  puts [format "Group %d: %4d cells, %6.1f um2 when routed" $group [llength $insts] [routed_area $insts]]
}
puts [format "East region: %d cells, %.1f um2 when routed" [llength $east_insts] $east_area]

# Bus width along the north strip
# Each net is counted across every group boundary that it spans. Places run from the east
# region (-1) through the groups westward.
for {set index 0} {$index < $slice_count} {incr index} {
  set place([lindex $slices $index]) [expr {($slice_count - 1 - $index) / 2}]
}
dict for {group insts} $strip_cells {
  foreach inst $insts {
    set place($inst) $group
  }
}
set crossings [lrepeat $group_count 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [expr {[info exists place($inst)] ? $place($inst) : -1}]
  }
  if {[llength $places] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$places]
  set high [tcl::mathfunc::max {*}$places]
  for {set boundary $low} {$boundary < $high} {incr boundary} {
    lset crossings [expr {$boundary + 1}] [expr {[lindex $crossings [expr {$boundary + 1}]] + 1}]
  }
}
set bus_width [tcl::mathfunc::max {*}$crossings]
puts "Wires across the group boundaries from the east: $crossings"

# North strip
# The buses run on M4 and M6 with half of each layer's tracks. The other half goes to the power
# straps and the vias of the vertical result and update wires, and M2 is left to the cells.
# The port band comes on top.
set track_density [expr {(1 / 0.048 + 1 / 0.064) / 2}]
set north_strip [round_up [expr {$bus_width / $track_density + $port_band}] $row_height]
puts [format "North strip: %d wires at %.1f tracks per um and a %.2f um port band, %.2f um" \
  $bus_width $track_density $port_band $north_strip]

# South strip
# Header buffers and their hold padding need little more than a row under every slice pin.
# The strip reaches into the first VDD strap of M8, so that both rails feed it from above.
set south_strip 3.5

# East region
# It takes the control logic, the counters and the first stages at 60% of its rows.
set east_density 0.6
set halo 1.08
set core_margin 1.08
set west_margin 10.0
set channel 10.0

# Slice row
# Slices stand on the pin pitch, so their M4 and M5 pins stay on the top's tracks. The step is
# rounded down, so a channel is never wider than 10 um.
set slice_x0 [round_up [expr {$core_margin + $west_margin}] $pin_pitch]
set slice_y [round_up [expr {$core_margin + $south_strip}] $pin_pitch]
set slice_step [round_down [expr {$slice_width + $channel}] $pin_pitch]
set channel [expr {$slice_step - $slice_width}]
set slice_top [expr {$slice_y + $slice_height}]
set east_x0 [expr {$slice_x0 + ($slice_count - 1) * $slice_step + $slice_width + $halo}]

# Outline
set core_height [round_up [expr {$slice_top + $north_strip - $core_margin}] $row_height]
set east_width [round_up [expr {$east_area / $east_density / $core_height}] $site_width]
set core_width [round_up [expr {$east_x0 + $east_width - $core_margin}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Channels %.3f um, slice step %.3f um, east region %.3f um wide" $channel $slice_step $east_width]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# initialize the floorplan
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place slices in one row from the west
set x $slice_x0
foreach inst $slices {
  puts [format "Slice %-30s at %8.3f %8.3f" [$inst getName] $x $slice_y]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $slice_step}]
}

# cut rows around the slices
# The channels keep their rows, so that the repeaters of the update and read-back wires stand
# next to the slice pins. Every row ends in a tap, which covers the short channel rows too.
cut_rows -halo_width_x $halo -halo_width_y $row_height

# place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
source [file dirname [info script]]/pdn.tcl

# align header and result pins with the slice pins
# A port wired straight to one slice pin on the slice's south or north edge goes to the die
# edge under or over that pin: headers and scan inputs south, results and scan outputs north.
set aligned {}
foreach inst $slices {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} {
      set y 0
    } elseif {[$pin yMax] == [$box yMax]} {
      set y $die_height
    } else {
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    set x [$block dbuToMicrons [$pin xCenter]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
    lappend aligned [$bterm getName]
  }
}
puts "Placed [llength $aligned] ports at their slice pins"

# place clock at north centre
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# place control, scan and AXI pins east
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $aligned && $name ni {clk VDD VSS}} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -region right:* -pin_names $east_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
puts "Placed [llength $east_pins] ports on the east edge"

save_stage 1_floorplan
