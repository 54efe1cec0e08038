# Layout picture

source $::env(FLOW_SETUP)
read_def $::env(FLOW_DEF)

# highlight the spare cells
set spares [select -type Inst -name spare_* -highlight 1]
puts "Highlighted $spares spare cells"

# draw the die with its pins, without the supply grid
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [$block micronsToDbu 2]
set area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
  [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] {$block dbuToMicrons $value}]

# write the image
# The GUI only warns when it writes no image, so the old one is removed first.
file delete $::env(FLOW_IMAGE)
save_image -area $area -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
if {![file exists $::env(FLOW_IMAGE)]} {
  error "no image written to $::env(FLOW_IMAGE)"
}
puts "Wrote $::env(FLOW_IMAGE)"
