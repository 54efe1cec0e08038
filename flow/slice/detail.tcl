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

# keep the scan enable buffers
# Later repairs see scan_en as a constant and took its buffers out, so that one scan enable net
# grew from 10 to 50 loads.
set block [ord::get_db_block]
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_buffers 0
while {[llength $scan_nets] > 0} {
  set scan_nets [lassign $scan_nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend scan_nets [[$inst findITerm Y] getNet]
      incr scan_buffers
    }
  }
}
puts "Kept $scan_buffers scan enable buffers"

# legalize
detailed_placement
improve_placement
check_placement -verbose

# report setup at SS
estimate_parasitics -placement
report_stage 3_3_place

save_stage 3_3_place
write_verilog $results/3_3_place.v
