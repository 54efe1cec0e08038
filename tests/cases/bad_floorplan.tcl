# Bad floorplan for the floorplan check

source $::env(FLOW_SETUP)
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# turn the first SRAM back to R0
set sram [lindex [get_cells -filter "ref_name == fakeram_256x128" *] 0]
set inst [$block findInst [get_full_name $sram]]
$inst setPlacementStatus PLACED
$inst setOrient R0
puts "Turned [$inst getName] to R0"

# move a header pin to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm hdr_data\[0\]] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $width}] [$die yMax]
puts "Moved hdr_data\[0\] to the north edge"

# cut a chain at one flop
set flop [$block findInst [get_full_name [lindex [get_cells -filter "ref_name =~ SDFH*" *] end]]]
[$flop findITerm SI] disconnect
puts "Cut a chain at [$flop getName]"

# put a cell into the keep-out of the SRAM
set cell [lindex [get_cells -filter "ref_name =~ SDFH*" *] 0]
set box [$inst getBBox]
[$block findInst [get_full_name $cell]] setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 10000}]
puts "Moved [get_full_name $cell] beside the SRAM"

write_def $::env(FLOW_BAD_DEF)
