# Engine power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Chip grid feed
# The chip feeds each rail at points on a 50 um square pitch, VSS half a pitch off VDD. Each
# point is a 16 um pad on a bundle of M9 straps of its net.
set feed_pitch 50.0
set feed_x 25.0
set feed_y 15.0
set pad_size 16.0
set m9_width 1.6
set m9_pitch 4.0
set m9_count 4

# rails and straps of the cell rows
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# upper straps
# M7 pairs every 2.88 um, here and over the slices. The drop analysis feeds each slice at the
# middle of its M6 pins, so its current has to cross up to 25 um to the nearest M9 bundle, and
# M8 carries it there. M8 is therefore packed with 1.8 um straps, one of each net every 6 um,
# which takes the drop from 3.4 to about 2% (a wider strap would need two-cut vias).
set m7_width 0.288
set m7_pitch 2.88
set m8_width 1.8
set m8_pitch 6.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 0.72
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 1.0

# M9 bundles under the feed points
# VDD bundles stand on the feed columns and VSS bundles half a pitch east of them.
set core [[ord::get_db_block] getCoreArea]
set core_x [[ord::get_db_block] dbuToMicrons [$core xMin]]
for {set strap 0} {$strap < $m9_count} {incr strap} {
  set centre [expr {$feed_x + ($strap - ($m9_count - 1) / 2.0) * $m9_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$feed_pitch / 2 - $m9_width}] \
    -pitch $feed_pitch -offset [expr {$centre - $core_x}] -starts_with POWER
}

# vias
# Wide V6 and V8 arrays need cut pitches over the default, or their cuts break the spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# M7 straps stand at the same place over every slice and join its M6 supply pins.
define_pdn_grid -name slice -macro -cells lookup_slice -voltage_domains CORE -halo {0.0 0.27 0.0 0.27}
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 0.72 -starts_with POWER
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# Return the centres of a net's straps on a layer, as {x0 x1 y0 y1} boxes in microns
proc strap_boxes {net_name layer_name} {
  set block [ord::get_db_block]
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
          $block dbuToMicrons $value
        }]
      }
    }
  }
  return $boxes
}

# write feed points
# Each feed point becomes points on every M9 strap of its net under the pad, 4 um apart, for
# the sign-off's supply sources.
set die [[ord::get_db_block] getDieArea]
set die_width [[ord::get_db_block] dbuToMicrons [$die xMax]]
set die_height [[ord::get_db_block] dbuToMicrons [$die yMax]]
set half_pad [expr {$pad_size / 2}]
set feed [open $results/power_feed.txt w]
foreach {net_name offset} [list VDD 0.0 VSS [expr {$feed_pitch / 2}]] {
  set straps [strap_boxes $net_name M9]
  set points {}
  for {set y [expr {$feed_y + $offset}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $feed_pitch}]} {
    for {set x [expr {$feed_x + $offset}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $feed_pitch}]} {
      foreach strap $straps {
        lassign $strap x0 x1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) < $half_pad} {
          for {set dy -$half_pad} {$dy <= $half_pad} {set dy [expr {$dy + 4.0}]} {
            lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
          }
        }
      }
    }
  }
  puts $feed "sources.$net_name = \[[join $points {, }]\]"
  puts "Feed $net_name: [llength $points] points on M9"
}
close $feed

# write the M7 straps over each slice
# The slice's own drop is measured with its sources where these straps cross its M6 pins.
set straps [open $results/slice_straps.txt w]
foreach inst [find_slices [ord::get_db_block]] {
  set box [$inst getBBox]
  set x0 [[ord::get_db_block] dbuToMicrons [$box xMin]]
  set x1 [[ord::get_db_block] dbuToMicrons [$box xMax]]
  set middle [[ord::get_db_block] dbuToMicrons [$box yCenter]]
  foreach net_name {VDD VSS} {
    set centres {}
    foreach strap [strap_boxes $net_name M7] {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {$centre > $x0 && $centre < $x1 && $bottom < $middle && $top > $middle} {
        lappend centres [format %.3f [expr {$centre - $x0}]]
      }
    }
    puts $straps "[$inst getName] $net_name at $x0 +: [lsort -real -unique $centres]"
  }
}
close $straps
