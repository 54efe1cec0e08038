# Slice fill

source [file dirname [info script]]/setup.tcl
read_stage 5_3_repair

# fill every row
# Decap cells are left out, because their M1 shapes can break spacing to the routed pin access.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 6_1_fill
