# Slice port budgets

namespace eval slice_budgets {
  variable file [file join [file dirname [info script]] slice_budgets.toml]
}

# Return the [[timing.port]] entries of the budget file as dicts, failing on any line not understood
proc slice_budgets::entries {} {
  variable file
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set entries {}
  set count 0
  foreach line $lines {
    incr count
    set text [string trim $line]
    set where "$file line $count"
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {$text eq {[[timing.port]]}} {
      lappend entries {}
      continue
    }
    if {![regexp {^([a-z_]+)\s*=\s*(.*)$} $text -> key value]} {
      error "port budgets: $where is not understood: $text"
    }
    if {![llength $entries]} {
      error "port budgets: $where stands before the first \[\[timing.port\]\] entry"
    }
    set entry [lindex $entries end]
    if {[dict exists $entry $key]} {
      error "port budgets: $where gives $key a second time"
    }
    switch -- $key {
      name - modes {
        if {![regexp {^\[\s*"[^"]+"(\s*,\s*"[^"]+")*\s*\]$} $value]} {
          error "port budgets: $where does not hold a list of names: $text"
        }
        set parsed [lmap {quoted item} [regexp -all -inline {"([^"]+)"} $value] {set item}]
      }
      input_ns - output_ns {
        if {![regexp "^\\\[\\s*($number)\\s*,\\s*($number)\\s*\\\]\$" $value -> low high] || $low > $high} {
          error "port budgets: $where does not hold \[min, max\] in ns: $text"
        }
        set parsed [list $low $high]
      }
      load_ff {
        if {![regexp "^$number\$" $value]} {
          error "port budgets: $where does not hold a load in fF: $text"
        }
        set parsed $value
      }
      default {
        error "port budgets: $where sets $key, which these constraints do not apply"
      }
    }
    dict set entry $key $parsed
    lset entries end $entry
  }
  foreach entry $entries {
    if {![dict exists $entry name] || !([dict exists $entry input_ns] || [dict exists $entry output_ns])} {
      error "port budgets: $file has an entry without a name or a delay: $entry"
    }
  }
  return $entries
}

# Set the budgets of a mode on the ports, in ps from the clock's mean arrival
# As in sign-off, the first entry that names a port binds its input or output delay.
proc slice_budgets::apply {mode clock} {
  variable file
  set reference [at_mean_arrival $clock]
  set candidates {}
  foreach port [all_inputs -no_clocks] {
    dict set candidates input_ns [get_full_name $port] 1
  }
  foreach port [all_outputs] {
    dict set candidates output_ns [get_full_name $port] 1
  }

  # apply each entry of the mode to the ports that no earlier entry binds
  set bound {}
  set used 0
  foreach entry [entries] {
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    incr used
    foreach {key command} {input_ns set_input_delay output_ns set_output_delay} {
      if {![dict exists $entry $key]} {
        continue
      }
      set ports {}
      foreach pattern [dict get $entry name] {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
          error "port budgets: $pattern in $file names no port"
        }
        foreach port $found {
          set name [get_full_name $port]
          if {[dict exists $candidates $key $name] && ![dict exists $bound $key $name]} {
            dict set bound $key $name 1
            lappend ports $port
          }
        }
      }
      if {![llength $ports]} {
        error "port budgets: the $mode entry for [dict get $entry name] in $file binds no port's $key"
      }
      lassign [dict get $entry $key] low high
      $command {*}$reference -max [format %.3f [expr {$high * 1000.0}]] $ports
      $command {*}$reference -min [format %.3f [expr {$low * 1000.0}]] $ports
    }
  }
  if {!$used} {
    error "port budgets: $file has no entry for the mode $mode"
  }

  # every data port takes a budget
  foreach key {input_ns output_ns} {
    set missing [lmap name [dict keys [dict get $candidates $key]] {
      if {[dict exists $bound $key $name]} continue
      set name
    }]
    if {[llength $missing]} {
      error "port budgets: $file gives no $mode $key to [llength $missing] ports, such as [lindex $missing 0]"
    }
  }
}
