# Slice floorplan

source [file dirname [info script]]/setup.tcl

# netlist and constraints
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
set_dont_use $dont_use

# cell sizes
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set flop_area [expr {1.08 * $row_height}]
set scan_flop_area [expr {1.35 * $row_height}]
set tap_area [expr {0.108 * $row_height}]
set sram_width 16.72
set sram_height 84.0
set trunk_width 14.63
set trunk_height 6.0
set halo 1.08

# Return the area of the cells whose names match a pattern, and the number of flops among them
proc cell_area {pattern} {
  set area 0.0
  set flops 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set area [expr {$area + [$::block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]}]
    if {[string match DFF* [$master getName]]} {
      incr flops
    }
  }
  return [list $area $flops]
}

# Return a width in microns rounded up to whole sites
proc sites {width} {
  return [expr {ceil($width / $::site_width - 1e-6) * $::site_width}]
}

# Channel widths
# A channel holds its table's bank registers, compares and stash, with a row halo on each SRAM
# edge. Synthesis keeps only register names, so the compare and select logic is taken as 20%
# on top of the scan flops. The channels are filled to 75%, above the average, because their
# registers line the pin edges. Tracks are not binding: the read data of a bank arrive on M4 at
# one pin in six tracks and stay in the channel, and the results that leave northward (under
# 70 wires) fit one channel's M3 at 4 um.
set channel_density 0.75
set compare_share 1.2
foreach {name pattern} {
  forwarding u_forwarding_table.*
  map u_fabric_map.*
  zoning u_zoning_table.*
  update u_table_port.*
} {
  lassign [cell_area $pattern] area flops
  set logic_area [expr {$flops * $scan_flop_area * $compare_share}]
  set width($name) [sites [expr {$logic_area / ($channel_density * $sram_height) + 2 * $halo}]]
  puts [format "Column %-10s %4d flops, %6.1f um2 of logic, %5.2f um wide" $name $flops $logic_area $width($name)]
}
# The west column has SRAM pins on neither side, so one halo is enough.
set width(update) [sites [expr {$width(update) - $halo}]]

# SRAM columns from west to east
# R180 turns the pins east and MX keeps them west; both put the address end south. The map
# and the first zoning bank stand back to back.
set core_margin 1.08
set x [expr {$core_margin + $width(update)}]
foreach {column gap orientation} [list \
  forwarding_bank0 $width(forwarding) R180 \
  forwarding_bank1 $width(map) MX \
  map 0 MX \
  zoning_bank0 $width(zoning) R180 \
  zoning_bank1 0 MX] {
  set sram_x($column) $x
  set sram_orientation($column) $orientation
  set x [expr {$x + $sram_width + $gap}]
}
set core_width [expr {[sites [expr {$x - $core_margin}]]}]

# Die width on the engine's strap pitch
# The engine sets the slices 10 um apart under M7 supply straps 19.2 um apart per net. A die
# width that makes whole pitches with the channel puts the straps at the same place over every
# copy. The update column takes the extra sites, and the rest of a site goes to the east margin.
set engine_channel 10.0
set strap_pitch 19.2
set pitches [expr {ceil(($core_width + 2 * $core_margin + $engine_channel) / $strap_pitch)}]
set die_width [expr {round(($pitches * $strap_pitch - $engine_channel) * 1000) / 1000.0}]
set extra [expr {floor(($die_width - 2 * $core_margin - $core_width) / $site_width + 1e-6) * $site_width}]
foreach column [array names sram_x] {
  set sram_x($column) [expr {$sram_x($column) + $extra}]
}
set core_width [expr {$core_width + $extra}]

# Cell area when routed
# Scan flops and taps come on top of synthesis, and the other growth is a share of the logic:
# the placer's repairs and the port buffers about 7.5%, the clock tree and the hold padding of
# the input ports, scan chains and SRAM inputs about 7.5%. Every row in the SRAM row is cut into
# four pieces with a tap at each end. The strips are taken as 30 um of rows with a tap every
# 50 um besides the two endcaps.
lassign [cell_area *] synthesis_area flops
set scan_area [expr {$flops * ($scan_flop_area - $flop_area)}]
set tap_count [expr {8 * $sram_height / $row_height + 30 / $row_height * (2 + $core_width / 50)}]
set taps_area [expr {$tap_count * $tap_area}]
set growth 0.15
set routed_area [expr {($synthesis_area + $scan_area) * (1 + $growth) + $taps_area}]
set utilization 0.56

# Outline
# The core outside the SRAMs holds the routed cells at 56%. The north strip fits the trunk SRAM
# flush with the core edge and a halo to the SRAM row, and the south strip takes the rest.
set sram_area [expr {5 * $sram_width * $sram_height + $trunk_width * $trunk_height}]
set core_area [expr {$routed_area / $utilization + $sram_area}]
set core_rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set north_strip [expr {$trunk_height + 2 * $halo}]
set south_strip [expr {$core_height - $north_strip - $sram_height}]
puts [format "Cells %.1f um2 after synthesis, %.1f with scan, %.1f expected when routed" \
  $synthesis_area [expr {$synthesis_area + $scan_area}] $routed_area]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, south strip %.2f um, north strip %.2f um" \
  $die_width [expr {$core_height + 2 * $core_margin}] $core_width $core_height $south_strip $north_strip]

# initialize the floorplan
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find one SRAM by its cell and a pattern on its instance name
proc find_sram {master pattern} {
  set cells [get_cells -hierarchical -filter "ref_name == $master" $pattern]
  if {[llength $cells] != 1} {
    error "expected one $master matching $pattern, found [llength $cells]"
  }
  return [get_full_name $cells]
}

# Place an SRAM with its lower left corner at x y
# Flipped SRAMs sit half an M4 pitch off the pitch, so that their pins stay on the M4 tracks.
proc place_sram {name x y orientation} {
  set y [expr {floor($y / 0.048) * 0.048}]
  if {$orientation in {MX R180}} {
    set y [expr {$y + 0.024}]
  }
  puts [format "SRAM %-40s %4s at %8.3f %8.3f" $name $orientation $x $y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# place banks and map in one row
set sram_y [expr {$core_margin + $south_strip}]
foreach {column pattern} {
  forwarding_bank0 *forwarding*bank0*
  forwarding_bank1 *forwarding*bank1*
  map *map*
  zoning_bank0 *zoning*bank0*
  zoning_bank1 *zoning*bank1*
} {
  place_sram [find_sram fakeram_256x128 $pattern] $sram_x($column) $sram_y $sram_orientation($column)
}

# place trunk SRAM in the north-east corner, pins west
set trunk_x [expr {$core_margin + $core_width - $trunk_width}]
set trunk_y [expr {$core_margin + $core_height - $trunk_height}]
place_sram [find_sram fakeram7_64x28 *trunk*] $trunk_x $trunk_y R0

# taps and rows around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# power grid
source [file dirname [info script]]/pdn.tcl

# pin edges
# Update pins face the write-data span of the SRAM pins, read-back pins the read-data span.
set write_bottom [expr {$sram_y + 8.0}]
set read_bottom [expr {$sram_y + 47.0}]
set sram_top [expr {$sram_y + $sram_height}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {hdr_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {res_*}]
set_io_pin_constraint -region left:$write_bottom-$read_bottom -pin_names [get_ports {upd_*}]
set_io_pin_constraint -region left:$read_bottom-$sram_top -pin_names [get_ports {rbk_*}]
set_io_pin_constraint -region left:$sram_top-$die_height -pin_names [get_ports {evt_*}]
set_io_pin_constraint -region left:0-$write_bottom -pin_names [get_ports {rst_n scan_en}]

# place clock at north centre
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# place chain ends over each chain's column
set chains [llength [get_ports scan_in*]]
for {set i 0} {$i < $chains} {incr i} {
  set x [expr {$core_margin + ($i + 0.5) * $core_width / $chains}]
  place_pin -pin_name scan_in\[$i\] -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$i\] -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# place remaining pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
