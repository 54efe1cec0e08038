# Lookup slice, functional mode

source /opt/signoff/sdc.tcl

# core clock
# The period is the speed grade's, in ps: 1000 at 1.0 GHz, 909 at 1.1 GHz. Each sign-off
# configuration sets CORE_PERIOD_PS as a mode variable, and the build sets it for the flow.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: give the core clock period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold scan_en low, so the clock gates follow their stage enables and every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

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
slice_budgets::apply func core_clk
