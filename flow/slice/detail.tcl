# Slice detailed placement

source [file dirname [info script]]/setup.tcl
read_stage 3_2_scan_stitch
estimate_parasitics -placement

# buffer the ports
buffer_ports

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
