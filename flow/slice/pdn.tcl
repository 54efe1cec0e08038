# Slice power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps stand at half the platform's pitch, so the thin M2 rails carry their current
# half as far. The slice draws about 4 W/mm2 and is fed only where the engine's M7 straps cross
# its M6 pins. M6 keeps the platform's pitch, since the north strip needs its tracks.
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# add a pin pair along the top edge
# The pitch leaves the trunk SRAM in the north-east corner a single pair of pins, near the foot
# of its 6 um, and its top supply pins 3.7 um of M5 away from it. A second pair, centred 0.69 um
# below the core's top edge to lie wholly inside the core, feeds the SRAM from above. The feed
# points follow it.
set core_height [[ord::get_db_block] dbuToMicrons [[[ord::get_db_block] getCoreArea] dy]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset [expr {$core_height - 0.69}] -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM straps joined by M5
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# join the trunk SRAM on dense M5
# The trunk SRAM draws about 4 mW through eight M4 pins a net, 0.096 um wide, about eight times
# the current density of a 256x128. Its own M5 straps stand a pair every 0.576 um, at the
# 0.216 um width that takes the kit's bar vias onto M4, an eighth of the resistance of the two
# cuts under a 0.12 um strap. The offset puts a VSS and a VDD strap either side of the SRAM's
# centre, where the IR analysis draws its current from every pin.
define_pdn_grid -name trunk -voltage_domains CORE -macro -cells fakeram7_64x28 -halo 1.0
add_pdn_stripe -grid trunk -layer M5 -width 0.216 -spacing 0.072 -pitch 0.576 -offset 0.259
add_pdn_connect -grid trunk -layers {M4 M5}
add_pdn_connect -grid trunk -layers {M5 M6}

pdngen

# trim the trunk SRAM's bar vias to one row
# The grid fills the 0.096 um height of the SRAM's M4 pins with two rows of bar cuts, and the
# kit forbids M4 shapes whose height is an even multiple of the 0.024 um minimum (M4.W.3). The
# SRAM's own M4 is only an abstract, so the via's M4 stands alone in the GDS. One row of cuts
# with 0.024 um enclosure leaves 0.072 um of M4, inside the pin.
set block [ord::get_db_block]
set trunk_vias {}
foreach via [$block getVias] {
  set rule [$via getViaGenerateRule]
  if {$rule eq "NULL" || [$rule getName] ne "M5_M4widePWR0p864"} {
    continue
  }
  set params [$via getViaParams]
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr {[$params getYCutSize] * 1}]
  $params setYTopEnclosure 0
  set single [odb::dbVia_create $block "[$via getName]_single"]
  $single setViaGenerateRule $rule
  $single setViaParams $params
  dict set trunk_vias [$via getName] $single
}

# swap the vias in place
set swapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$box getBlockVia] getName]
      if {![dict exists $trunk_vias $name]} {
        continue
      }
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $trunk_vias $name] $x $y $shape
      incr swapped
    }
  }
}
puts "pdn: $swapped trunk SRAM vias trimmed to one row"
