# Engine without one spare cluster

# Remove the cluster nearest the middle of all clusters from a copy of the engine
# The spare report must fail on the cells that the missing cluster left beyond the distance.
source $::env(FLOW_SETUP)
source [file dirname [info script]]/../../flow/spares.tcl
set stage $::env(FLOW_STAGE)
read_db $::results/$stage.odb
set block [ord::get_db_block]

# find the cluster centres
set clusters [dict create]
foreach inst [spare_cells $block] {
  regexp {^(spare_[^_]+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster $inst
}
if {[dict size $clusters] < 2} {
  error "the engine has [dict size $clusters] spare clusters, too few to remove one"
}
set centres [dict create]
set sum_x 0.0
set sum_y 0.0
dict for {cluster insts} $clusters {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  set sum_x [expr {$sum_x + $x / [llength $insts]}]
  set sum_y [expr {$sum_y + $y / [llength $insts]}]
}
set middle_x [expr {$sum_x / [dict size $clusters]}]
set middle_y [expr {$sum_y / [dict size $clusters]}]
set victim ""
set best Inf
dict for {cluster centre} $centres {
  set distance [expr {hypot([lindex $centre 0] - $middle_x, [lindex $centre 1] - $middle_y)}]
  if {$distance < $best} {
    set victim $cluster
    set best $distance
  }
}

# remove its cells and its tie net
set insts [dict get $clusters $victim]
puts "Removing $victim: [llength $insts] cells"
foreach inst $insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set low [$block findNet ${victim}_low]
if {$low ne "NULL"} {
  odb::dbNet_destroy $low
}
file mkdir $::results/bad
write_db $::results/bad/$stage.odb
