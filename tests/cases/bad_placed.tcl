# Bad placed slice

# Break a placed slice for the placed design check
# The check must fail on an overlapping macro, an open supply pin, a name that matches
# nothing and an output without a budget.
source $::env(FLOW_SETUP)
read_db $::results/3_3_place.odb
set block [ord::get_db_block]

# Move the trunk SRAM onto the map
set trunk [lindex [get_cells -filter "ref_name == fakeram7_64x28" *] 0]
set map [$block findInst u_fabric_map.u_map.u_macro]
set trunk_inst [$block findInst [get_full_name $trunk]]
set box [$map getBBox]
$trunk_inst setPlacementStatus PLACED
$trunk_inst setLocation [$box xMin] [$box yMin]

# Open one supply pin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}
write_db $::results/bad/3_3_place.odb

# Copy the port budgets beside the bad constraints, which source their reader from their own folder
set sdc [lindex $::env(FLOW_SDC) 0]
foreach name {slice_budgets.tcl slice_budgets.toml} {
  file copy -force [file join [file dirname $sdc] $name] $::results/bad/$name
}

# Write constraints with a name that matches nothing and no budget on the results
# The reader refuses a budget file that leaves a port without a budget, so the results' output
# delays are removed after it has set them.
set in [open $sdc]
set text [read $in]
close $in
append text "\nunset_output_delay -clock core_clk \[get_ports {res_valid res_desc*}\]\n"
append text "set_input_delay 100 -clock core_clk \[get_ports no_such_port\]\n"
set out [open $::results/bad/bad.sdc w]
puts $out $text
close $out
