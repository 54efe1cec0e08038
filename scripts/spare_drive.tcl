# Drive of the spare cells

# read the cells of one corner
set lib $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(SPARE_CORNER)
foreach group {AO INVBUF SIMPLE} {
  read_liberty [glob $lib/asap7sc7p5t_${group}_LVT_${corner}_nldm_2*.lib.gz]
}
read_liberty $lib/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib

# one spare of each kind on an output port
set cells $::env(SPARE_CELLS)
set netlist [open $::env(SPARE_NETLIST) w]
puts $netlist "module spare_drive (input clk, input a, [join [lmap cell $cells {format "output y_%s" $cell}] {, }]);"
foreach cell $cells {
  if {[string match SDFH* $cell]} {
    puts $netlist "  ${cell}_ASAP7_75t_L u_$cell (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(y_$cell));"
    continue
  }
  set pins {}
  foreach port [get_lib_pins */${cell}_ASAP7_75t_L/*] {
    set name [get_name $port]
    if {[get_property $port direction] eq "input"} {
      lappend pins ".$name\(a)"
    } else {
      lappend pins ".$name\(y_$cell)"
    }
  }
  puts $netlist "  ${cell}_ASAP7_75t_L u_$cell ([join [lsort -unique $pins] {, }]);"
}
puts $netlist "endmodule"
close $netlist
read_verilog $::env(SPARE_NETLIST)
link_design spare_drive

# load each output with the wire and pins of a 40 um net
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 50 [get_ports {a clk}]
set_input_delay 0 -clock clk [get_ports a]
set load $::env(SPARE_LOAD_FF)
set_load $load [get_ports y_*]
foreach cell $cells {
  set pin [get_ports y_$cell]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts [format "spare drive: %-10s %s  %.0f fF  slew %6.1f ps" $cell $corner $load $slew]
}
