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

# budgets count from the mean clock arrival
set core [at_mean_arrival core_clk]

# header from the ingress parser
# The header and result budgets are the engine's plus the top's buffers, the offset of the top's
# mean clock arrival from the slice's and the derate spread of the top's tree above
# the slice's clock pin, none of which the slice sees alone. They are in ps at both speed grades
# and checked on the layout (make check-port-budgets). The minimums lie below 0 by more than that
# spread at FF, so the slice pads its own short header paths and the top pads none.
set header [get_ports {hdr_valid hdr_start hdr_port* hdr_data*}]
set_input_delay {*}$core -max 480 $header
set_input_delay {*}$core -min -12 $header

# result to the queue manager
set result [get_ports {res_valid res_desc*}]
set_output_delay {*}$core -max 580 $result
set_output_delay {*}$core -min -20 $result

# table updates from the broadcaster
set update [get_ports {upd_valid upd_op* upd_table* upd_row* upd_data*}]
set_input_delay {*}$core -max 500 $update
set_input_delay {*}$core -min 0 $update

# read-back and events to the engine's north strip
set reply [get_ports {rbk_valid rbk_data* evt_*}]
set_output_delay {*}$core -max 500 $reply
set_output_delay {*}$core -min 0 $reply

# reset and scan pins
# The scan inputs, like the headers, reach the slice from the engine's ports through buffers
# alone, so they take a minimum below 0 for the same reason.
set control [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 500 $control
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min -20 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
