# Lookup slice, scan shift mode

source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold scan_en high, so every clock gate is open and the flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# output loads
set_load 10 [get_ports {res_valid res_desc*}]
set_load 5 [get_ports {rbk_valid rbk_data* evt_* scan_out*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# port budgets
# The budgets of both modes stand in slice_budgets.toml, which sign-off also reads as its port limits.
source [file join [file dirname [info script]] slice_budgets.tcl]
slice_budgets::apply shift scan_clk
