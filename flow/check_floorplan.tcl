# Floorplan and scan check

source $::env(FLOW_SETUP)
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# targets of each level
set targets [dict create lookup_slice {
  utilization {54.0 58.0}
  keep_out 1.0
  min_channel 3.0
  top_layer M6
  supply_layer M6
  max_chain 590
  edges {
    south {hdr_* scan_in*}
    north {res_* scan_out* clk}
    west {upd_* rbk_* evt_* rst_n scan_en}
  }
  centred clk
  sram fakeram_256x128
}]
set target [dict get $targets [$block getName]]

# Report one result
proc check {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  return [$::block dbuToMicrons $value]
}

# utilization outside the SRAMs
# Taps, buffers and the clock tree count as cells; fill and decap cells do not.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign [dict get $target utilization] low high
check [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% outside the SRAMs (%.0f um2 of cells over %.0f um2), target %.0f to %.0f%%" \
  $utilization $cell_area [expr {$core_area - $macro_area}] $low $high]

# keep-outs around the SRAMs
set keep_out [$block micronsToDbu [dict get $target keep_out]]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells within [dict get $target keep_out] um of an SRAM"

# SRAM orientation and channels
# Flipped (MX) or turned (R180), the address end faces south. The pin edge must face a
# channel of at least the least width, up to the next SRAM or the core edge.
set sram [dict get $target sram]
set min_channel [dict get $target min_channel]
foreach macro $macros {
  if {[[$macro getMaster] getName] ne $sram} {
    continue
  }
  set name [$macro getName]
  set orientation [$macro getOrient]
  check [expr {$orientation in {MX R180}}] "$name orientation $orientation puts the address end south"
  set box [$macro getBBox]
  if {$orientation in {R0 MX}} {
    set edge [$box xMin]
    set gap [expr {$edge - [$core xMin]}]
  } else {
    set edge [$box xMax]
    set gap [expr {[$core xMax] - $edge}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$orientation in {R0 MX} && [$other_box xMax] <= $edge} {
      set gap [expr {min($gap, $edge - [$other_box xMax])}]
    } elseif {$orientation in {R180 MY} && [$other_box xMin] >= $edge} {
      set gap [expr {min($gap, [$other_box xMin] - $edge)}]
    }
  }
  check [expr {[um $gap] >= $min_channel}] [format "%s pins face a channel %.2f um wide" $name [um $gap]]
}

# pin edges
set die [$block getDieArea]
set misplaced {}
dict for {edge patterns} [dict get $target edges] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$bterm getBBox]
    set side [dict create \
      south [expr {[$box yMin] == [$die yMin]}] \
      north [expr {[$box yMax] == [$die yMax]}] \
      west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $side $edge]} {
      lappend misplaced $name
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
foreach name [dict get $target centred] {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs([$box xCenter] - [$die xCenter]) / double([$die dx])}]
  check [expr {$offset <= 0.05}] [format "%s at the edge centre, %.1f%% off" $name [expr {100 * $offset}]]
}

# routing layers
set top_layer [$tech findLayer [dict get $target top_layer]]
set top_level [$top_layer getRoutingLevel]
lassign [split $signal_layers -] low_layer high_layer
check [expr {[[$tech findLayer $high_layer] getRoutingLevel] <= $top_level}] \
  "signal layers $signal_layers end at or below [$top_layer getName]"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
check [expr {$high_pins == 0}] "$high_pins pins above [$top_layer getName]"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires supply wires above [$top_layer getName]"

# supply pins
set supply_layer [dict get $target supply_layer]
foreach name {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $supply_layer}] "$name pins on $layers"
}

# Return the cell or port that drives a net, through cells of one input (buffers, inverters)
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [string match SDFH* [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none ""]
}

# scan chains
# Each chain is traced back from its scan_out through the SI pins to a scan_in.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set unscanned 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr unscanned
  }
}
check [expr {$unscanned == 0}] "$unscanned flops without scan"
set max_chain [dict get $target max_chain]
set chained 0
set chains [llength [get_ports scan_out*]]
for {set i 0} {$i < $chains} {incr i} {
  set length 0
  set end [source_of [[$block findBTerm scan_out\[$i\]] getNet]]
  while {[lindex $end 0] eq "cell"} {
    set inst [lindex $end 1]
    if {![string match SDFH* [[$inst getMaster] getName]] || [info exists seen([$inst getName])]} {
      break
    }
    set seen([$inst getName]) 1
    incr length
    set end [source_of [[$inst findITerm SI] getNet]]
  }
  set chained [expr {$chained + $length}]
  set start [lindex $end 1]
  if {[lindex $end 0] eq "cell"} {
    set start [$start getName]
  }
  check [expr {$end eq [list port scan_in\[$i\]] && $length > 0 && $length <= $max_chain}] \
    "chain $i from $start to scan_out\[$i\], $length flops, at most $max_chain"
}
check [expr {$chained == [llength $flops]}] "$chained of [llength $flops] scan flops in chains"
set loose 0
foreach inst $flops {
  if {[source_of [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
    incr loose
  }
}
check [expr {$loose == 0}] "$loose scan enables not on scan_en"

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
