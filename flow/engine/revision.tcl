# Revision field edit

# Put each bit of the revision field on the tie cell of its value
# Each bit has a tie-high and a tie-low cell side by side, and its net is moved from one to the
# other by metal alone. The nets that move are marked as changed and as having lost a pin.
# Returns the bits that moved.
proc set_revision {block value} {
  set ties [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} $name -> bit level]} {
      dict set ties $bit $level $inst
    }
  }
  if {[dict size $ties] != 16} {
    error "revision: found [dict size $ties] revision bits, not 16"
  }
  set moved {}
  dict for {bit pair} $ties {
    set high [[dict get $pair high] findITerm H]
    set low [[dict get $pair low] findITerm L]
    set net [$high getNet]
    set from $high
    set to $low
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      set net [$low getNet]
      set from $low
      set to $high
    }
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      error "revision: bit $bit drives nothing"
    }
    set wanted [expr {($value >> $bit) & 1 ? $high : $low}]
    if {$wanted eq $from} {
      continue
    }

    # The ties and the bit's net are dont-touch, which the database also holds against a change
    # of connection, so the mark is lifted for the edit and put back.
    set kept [list [$high getInst] [$low getInst] $net]
    foreach object $kept {
      $object setDoNotTouch 0
    }

    # The two ties swap nets, so the tie that the bit leaves keeps a net without loads.
    set spare [$to getNet]
    if {$spare eq "NULL"} {
      set spare [odb::dbNet_create $block [string map {. _ \\ {} [ _ ] _} [[$from getInst] getName]]_open]
    }
    $spare setDoNotTouch 0
    $to disconnect
    $from disconnect
    $to connect $net
    $from connect $spare
    mark_changed $net
    dict set ::eco_opened [$net getName] 1
    foreach object $kept {
      $object setDoNotTouch 1
    }
    lappend moved $bit
    puts "revision: bit $bit now on [[$to getInst] getName]"
  }
  puts [format "revision: field set to 0x%04X, %d bits moved" $value [llength $moved]]
  return $moved
}
