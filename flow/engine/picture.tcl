# Engine layout picture

source $::env(FLOW_SETUP)
read_def $::env(FLOW_DEF)

# draw cells and slices without the supply grid
# The engine is seven times as wide as it is tall, so the picture is wider than the slice's.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
puts "Wrote $::env(FLOW_IMAGE)"
