# Forwarding engine, functional mode

source /opt/signoff/sdc.tcl

# core clock
# The period is the speed grade's, in ps: 1000 at 1.0 GHz, 909 at 1.1 GHz. Each sign-off
# configuration sets CORE_PERIOD_PS as a mode variable, and the build sets it for the flow.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: give the core clock period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports clk]

# control clock
set control_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_control_clock*]
set control_clock_pin [get_pins -of_objects $control_gate -filter "direction == output"]
# The control clock gate opens for one high phase of clk in two, so its output rises at the first and
# fifth edges of core_clk and falls at the second: the divide-by-2 control clock, high for half a core period.
create_generated_clock -name ctrl_clk -source [get_ports clk] -master_clock core_clk -edges {1 2 5} $control_clock_pin

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en low, so the clock gates follow their enables and every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# output loads
set_load 10 [get_ports {res_valid* res_desc*}]
set_load 5 [get_ports {axi_*ready axi_bvalid axi_bresp* axi_rvalid axi_rdata* axi_rresp* irq ctrl_phase scan_out*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# budgets count from the mean clock arrival
set core [at_mean_arrival core_clk]
set control [at_mean_arrival ctrl_clk]

# headers from the ingress parser
set header [get_ports {hdr_valid* hdr_start* hdr_port* hdr_data*}]
set_input_delay {*}$core -max 400 $header
set_input_delay {*}$core -min 0 $header

# results to the queue manager
set result [get_ports {res_valid* res_desc*}]
set_output_delay {*}$core -max 500 $result
set_output_delay {*}$core -min 0 $result

# AXI4-Lite slave and interrupt on the control clock
set_input_delay {*}$control -max 1000 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$control -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$control -max 1000 [get_ports {axi_* irq} -filter "direction == output"]
set_output_delay {*}$control -min 0 [get_ports {axi_* irq} -filter "direction == output"]

# control clock phase, a core register
set_output_delay {*}$core -max 500 [get_ports ctrl_phase]
set_output_delay {*}$core -min 0 [get_ports ctrl_phase]

# resets and scan pins
set control_pins [get_ports {rst_n ctrl_rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 500 $control_pins
set_input_delay {*}$core -min 0 $control_pins
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
