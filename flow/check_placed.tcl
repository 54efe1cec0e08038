# Placed design check

source $::env(FLOW_SETUP)
set stage $::env(FLOW_STAGE)
puts "Checking $stage"
read_db $::results/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Read the constraints, counting names that match nothing
# OpenSTA reports an unmatched name as a warning and goes on, so the warnings are counted here.
set unmatched 0
foreach sdc $::env(FLOW_SDC) {
  sta::redirect_string_begin
  read_sdc $sdc
  set text [sta::redirect_string_end]
  puts -nonewline $text
  incr unmatched [regexp -all -line {not found} $text]
}
check [expr {$unmatched == 0}] "constraints: $unmatched names match nothing"

# Look for unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  puts $text
}
check [expr {$text eq ""}] "timing setup: [llength [split $text \n]] lines of warnings"

# Check the macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check [expr {$inside && $on_grid && $fixed}] "macro $name inside the core, on grid and fixed"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "macros: $overlaps overlapping pairs"

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr {$open_supplies == 0}] "supply pins: $open_supplies not connected"
foreach net {VDD VSS} {
  check [expr {[catch {check_power_grid -net $net} message] == 0}] "grid $net connected"
}

# Check the placement
check [expr {[catch {check_placement -verbose} message] == 0}] "placement legal"

if {$failures > 0} {
  puts "PLACED CHECK FAIL: $failures failures"
  exit 1
}
puts "PLACED CHECK PASS"
