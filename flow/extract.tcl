# Extraction of a routed stage

# read the stage
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# set the cut resistances
# The platform's values are in the units of the kit's Liberty, so one file of it is read first.
read_liberty $::env(EXTRACT_UNITS_LIBERTY)
source $::env(PLATFORM_DIR)/setRC.tcl

# extract with the rules' only model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
