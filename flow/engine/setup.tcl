# Engine setup

set design forwarding_engine
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set slice_views $::env(FLOW_SLICE_VIEWS)
source [file dirname [info script]]/../lib.tcl

# router hook
# The make include may name a file of the router's own settings, kept with the tools. Without
# it the estimates and repairs keep their defaults.
proc keep_repairs_to_limits {} {}
proc estimate_as_extracted {} {}
proc keep_trunk_layers {nets layers} {}
proc route_first_options {nets} {
  return {}
}
proc build_clock_trees {buffers} {
  clock_tree_synthesis -buf_list $buffers
}
foreach hook {FLOW_HOOK FLOW_CLOCK_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# technology, cells and the slice
set vts {L SL}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $slice_views/lookup_slice.lef
foreach lef $lefs {
  read_lef $lef
}

# timing corners
# The port drivers of the constraints are RVT buffers. Each corner takes the slice's view of
# that corner.
if {![info exists corners]} {
  set corners SS
}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
read_libraries $corners $vts {} R
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $slice_views/lookup_slice_$corner.lib
  } else {
    read_liberty $slice_views/lookup_slice_$corner.lib
  }
}
set dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* DFFL* DFFASRHQN* ICG*DC_*}

# routing layers
# The slices take M1 to M6 under their outline, so the top crosses them on M7 alone.
set signal_layers M2-M7
set clock_layers M4-M7

# hold margins
# The global routes foretold a few scan paths into gated branches up to 20 ps better than the
# extracted wires, so the repair on them keeps 5 ps, and the routed repair pads what still misses. The routed repair times on the
# same extraction as sign-off, whose timer reads hold within 0.2 ps of the flow's at the top
# and within 0.9 ps at the slice's SRAM inputs, so it keeps 2 ps.
set hold_margin 5
set routed_hold_margin 2

# slice port budgets
# The flow holds the top's paths through these slice pins to the slice's own slack, which keeps
# them within the port budgets (doc/plan.rst, Port budgets). The window, guards and gate are
# derived there.
set budget_ports {upd_* rbk_* evt_* rst_n}
set budget_window 40.0
set budget_setup_guard 17.0
set budget_hold_guard 7.0
set budget_gate 1.0

# clock offset between the levels
# The taps are trimmed this much after the slices' mean register arrival at FF. In the two
# builds of this trunk that set it, the routed offsets with every trunk buffer at LVT averaged
# +0.9 ps with 1.0 ps here, so the placement's estimate reads the top's trees and the slices'
# registers alike slower than the routed wires. On the routed wires the top's mean must lie
# within the window of every slice copy's mean.
set tap_route_lead 0.0
set offset_window 5.0

# slice clock pins
# The route stage fails when the eight slice clock pins lie further apart than this at SS or FF
# on its extraction, 0.5 ps inside the clock pin check's 5 ps for the two extractions' readings,
# which differed by 0.3 ps on release 1.5's layout.
set trunk_window 4.5

# The trunk's balance keeps every copy's offset at FF within this, 1.5 ps inside the offset
# window for the readings of the detailed routes that follow it, where a choice can.
set trunk_offset 3.5

# north strip
# A band of rows along the north edge stays outside the group fences for the result port
# buffers and the repeaters of the strip's buses.
set port_band 2.16

# Return the slice group whose north strip takes a top register, or -1 for the east region
# Groups count from the east, and slice i belongs to group (SLICES-1-i)/2. An event bit moves
# one group east in each stage, so stage s of a slice in group g sits above group g-s.
proc strip_group {name slices} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_update_pipeline\.stage\[([0-9]+)\]\.} $name -> group]} {
    return $group
  }
  if {[regexp {^u_readback_chain\.link\[([0-9]+)\]\.} $name -> group]} {
    return $group
  }
  if {[regexp {^u_event_pipeline\.stage\[([0-9]+)\]\[([0-9]+)\]} $name -> stage bit]} {
    set group [expr {($slices - 1 - $bit / 4) / 2 - $stage}]
    return [expr {max($group, -1)}]
  }
  if {[regexp {^u_reset_pipeline\.(core_group|core_reset)\[([0-9]+)\]} $name -> register group]} {
    return $group
  }
  if {[regexp {^u_reset_pipeline\.slice_rst_n\[([0-9]+)\]} $name -> slice]} {
    return [expr {($slices - 1 - $slice) / 2}]
  }
  if {[regexp {^u_reset_pipeline\.core_half\[([0-9]+)\]} $name -> half]} {
    return [expr {2 * $half}]
  }
  return -1
}

# Return the slices in slice order
proc find_slices {block} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lookup_slice"} {
      regexp {slice\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index
      lappend slices [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
}

# Return the group of a cell's pins in one direction, or -1 when they are not all in one group
# A pin counts by the cells at the other end of its net, ports and slices being outside.
proc pins_group {inst direction members} {
  upvar $members member
  set group ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne $direction
        || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return -1
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other getIoType] eq $direction} {
        continue
      }
      set cell [$other getInst]
      if {![info exists member($cell)] || ($group ne "" && $member($cell) != $group)} {
        return -1
      }
      set group $member($cell)
    }
  }
  return [expr {$group eq "" ? -1 : $group}]
}

# Return a dict from group to the instances of that group's north strip cells
# Registers go by name. Unnamed logic joins a group when all of its loads, or all of its
# drivers, are in that group: the read-back merge gates, the valid and enable logic of each
# stage, and the inverters behind the registers' inverted outputs.
proc strip_cells {block} {
  set slices [llength [find_slices $block]]
  foreach inst [$block getInsts] {
    set group [strip_group [$inst getName] $slices]
    if {$group >= 0} {
      set member($inst) $group
    }
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set added {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[info exists member($inst)] || [$master isBlock] || [$master isSequential]
          || [$master getType] ne "CORE"} {
        continue
      }
      set group [pins_group $inst OUTPUT member]
      if {$group < 0} {
        set group [pins_group $inst INPUT member]
      }
      if {$group >= 0} {
        lappend added $inst $group
      }
    }
    if {[llength $added] == 0} {
      break
    }
    foreach {inst group} $added {
      set member($inst) $group
    }
  }
  set groups [dict create]
  foreach inst [array names member] {
    dict lappend groups $member($inst) $inst
  }
  return $groups
}

# Return the slices' mean insertion delay at a clock slew, in ps
# The view gives only the latest clock tree path, which ends at an SRAM about 15 ps after the
# registers' mean at FF. The slice's view stage notes the registers' mean at a sharp clock edge,
# and the view's table gives how much later it comes at the pin's slew.
proc slice_insertion {corner slew} {
  set file [open $::slice_views/lookup_slice_$corner.mean]
  set mean [string trim [read $file]]
  close $file
  return [expr {$mean + [slice_latest_path $corner $slew] - [slice_latest_path $corner 0.0]}]
}

# Return the slices' latest clock tree path from their timing view at a clock slew, in ps
proc slice_latest_path {corner slew} {
  set file [open $::slice_views/lookup_slice_$corner.lib]
  set text [read $file]
  close $file
  regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]*)"\)} $text -> index
  regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values
  set index [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Return a pin's rising slew at FF, the earlier of the two that the report gives, in ps
proc fast_slew {pin} {
  with_output_to_variable text [list report_slews $pin]
  if {![regexp {\^\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin]: $text"
  }
  return $early
}

# Return a slice copy's mean register arrival at FF, in ps: its clock pin's arrival and its mean
# insertion at the pin's slew
proc slice_mean_arrival {inst} {
  set pin [get_pins [$inst getName]/clk]
  set arrival [clock_pin_arrival $pin FF]
  if {$arrival eq ""} {
    error "no clock reaches [get_full_name $pin] at FF"
  }
  return [expr {$arrival + [slice_insertion FF [fast_slew $pin]]}]
}

# Return the slice's own worst slack of each port in one table (SS, FF or shift_FF), as a dict
# of {direction max min} by port, each slack in ps or - where the port is on no timed path. The
# tables lie beside the slice's views, or in FLOW_SLICE_PORTS.
proc slice_port_slacks {name} {
  set folder $::slice_views
  if {[info exists ::env(FLOW_SLICE_PORTS)] && $::env(FLOW_SLICE_PORTS) ne ""} {
    set folder $::env(FLOW_SLICE_PORTS)
  }
  set path $folder/lookup_slice_$name.ports
  set file [open $path]
  if {[gets $file] ne "port\tdirection\tkind\tbudget_max_ps\tbudget_min_ps\tslack_max_ps\tslack_min_ps"} {
    error "$path has no header"
  }
  set slacks {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7 || [lindex $fields 2] ni {timed untimed constant}} {
      error "$path: line not understood: $line"
    }
    lassign $fields port direction kind budget_max budget_min max min
    if {$kind ne "timed"} {
      set max -
      set min -
    }
    dict set slacks $port [list $direction $max $min]
  }
  close $file
  return $slacks
}

# Return a pin's worst slack in ps on one side over every scene, or - where none times it
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return $value
}

# Hold the top's paths through the slice pins of the budget classes to the slice's own slack
# A pin whose slack in the top comes within budget_window of the slice's own gets a path delay
# at which its slack reads the excess less the guard: in the functional mode a maximum to an
# input or through an output at the period less the setup slack at SS, and a minimum at the hold
# slack at FF, and in shift mode a minimum at the shift hold slack. A pin held once stays held
# at the same delay for the session. The top's slack is the worst over every scene, so a pin is
# taken up for either mode's minimum by the larger of the two.
proc hold_slice_budgets {} {
  set tables [dict create max [slice_port_slacks SS] min [slice_port_slacks FF] shift [slice_port_slacks shift_FF]]
  set_mode func
  set period [get_property [get_clocks core_clk] period]
  if {![info exists ::budget_held]} {
    set ::budget_held {}
  }
  set added 0
  set untimed {}
  foreach inst [find_slices [ord::get_db_block]] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set port [get_property $pin lib_pin_name]
      set matched 0
      foreach pattern $::budget_ports {
        set matched [expr {$matched || [string match $pattern $port]}]
      }
      if {!$matched} {
        continue
      }
      foreach {side table index} {max max 1 min min 2 min shift 2} {
        if {![dict exists $tables $table $port]} {
          error "the slice's $table port table has no row for $port"
        }
        set row [dict get $tables $table $port]
        set own [lindex $row $index]
        set key [list [get_full_name $pin] $side $table]
        if {$own eq "-" || [dict exists $::budget_held $key]} {
          continue
        }
        if {$own < 0} {
          error "the slice alone misses its $table $side budget at $port by [expr {-$own}] ps"
        }
        set top [pin_slack $pin $side]
        if {$top eq "-"} {
          lappend untimed "[get_full_name $pin] $side"
          continue
        }
        if {$top - $own >= $::budget_window} {
          continue
        }
        if {$side eq "max"} {
          set delay [expr {$period - $own - $::budget_setup_guard}]
        } else {
          set delay [expr {$own + $::budget_hold_guard}]
        }
        dict set ::budget_held $key [list [lindex $row 0] $delay]
        incr added
      }
    }
  }
  if {[llength $untimed]} {
    error "[llength $untimed] slice pins that the slice alone times have no timed path in the top, such as [lindex $untimed 0]"
  }
  dict for {key value} $::budget_held {
    lassign $key name side table
    lassign $value direction delay
    set_mode [expr {$table eq "shift" ? "shift" : "func"}]
    set_${side}_delay [expr {$direction eq "input" ? "-to" : "-through"}] [get_pins $name] $delay
  }
  set_mode func
  puts "Slice budgets: $added pins taken up, [dict size $::budget_held] held"
}

# Report the worst excess of the held pins over the slice's own slack on each side, and with
# strict set fail where one lies more than budget_gate below its guard or a held pin reads no
# slack
proc report_slice_budgets {stage {strict 0}} {
  foreach side {max min} {
    set worst ""
    set where -
    dict for {key value} $::budget_held {
      lassign $key name found
      if {$found ne $side} {
        continue
      }
      set slack [pin_slack [get_pins $name] $side]
      if {$slack eq "-"} {
        error "$stage: the held slice pin $name reads no $side slack"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where $name
      }
    }
    if {$where eq "-"} {
      puts "$stage: slice budgets: no pin held at $side, every one $::budget_window ps or more above the slice's own slack"
      continue
    }
    set guard [expr {$side eq "max" ? $::budget_setup_guard : $::budget_hold_guard}]
    set excess [expr {$worst + $guard}]
    puts [format "%s: slice budgets: worst %s excess over the slice's own slack %.1f ps at %s, guard %.1f ps" \
      $stage $side $excess $where $guard]
    if {$strict && $excess < $guard - $::budget_gate} {
      error [format "%s: the top's path through %s keeps %.1f ps over the slice's own %s slack, below %.1f ps" \
        $stage $where $excess $side [expr {$guard - $::budget_gate}]]
    }
  }
}
