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
