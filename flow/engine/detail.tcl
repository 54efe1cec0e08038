# Engine detailed placement

source [file dirname [info script]]/setup.tcl
read_stage 3_2_scan_stitch
keep_repairs_to_limits
estimate_as_extracted
estimate_parasitics -placement

# buffer the ports
# Ports wired straight to a slice pin get a buffer too, in the strip next to that pin.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# repeat the update bus
source [file dirname [info script]]/repeaters.tcl
estimate_parasitics -placement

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
