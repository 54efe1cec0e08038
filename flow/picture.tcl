# Layout picture

source $::env(FLOW_SETUP)
read_def $::env(FLOW_DEF)

# draw cells and macros without the supply grid
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
puts "Wrote $::env(FLOW_IMAGE)"
