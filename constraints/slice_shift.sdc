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

# tester ports at the scan rate
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]

# The headers and scan inputs reach the slice from the engine's ports through buffers alone, so
# they take the same minimums as in the functional mode.
set_input_delay {*}$scan -min -12 [get_ports {hdr_valid hdr_start hdr_port* hdr_data*}]
set_input_delay {*}$scan -min -20 [get_ports scan_in*]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
