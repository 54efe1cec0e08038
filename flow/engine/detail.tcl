# Engine detailed placement

source [file dirname [info script]]/setup.tcl
read_stage 3_2_scan_stitch
estimate_parasitics -placement

# buffer the ports of the top logic
# A port wired straight to a slice pin lies right under or over that pin, so it keeps its
# plain wire: a buffer there only costs the header and result paths their delay.
set straight {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
    lappend straight [$net getName]
  }
}
set_dont_touch [get_nets $straight]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
unset_dont_touch [get_nets $straight]
puts "Left [llength $straight] ports at slice pins unbuffered"

# repair slew, load and fanout
# The constraints hold scan_en by case analysis, and repair leaves such a net unbuffered, so the
# case is lifted here to give scan_en its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints

# legalize
detailed_placement
improve_placement
check_placement -verbose

# report setup at SS
estimate_parasitics -placement
report_stage 3_3_place

save_stage 3_3_place
write_verilog $results/3_3_place.v
