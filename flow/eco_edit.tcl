# ECO netlist edits

# Return a net of the base by name
proc base_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the base database"
  }
  return $net
}

# Return a net of the patch, made on first use, or a net of the base
proc patch_net {name} {
  if {[string match "eco_net_*" $name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  return [base_net $name]
}

# Remember every net on an instance as touched
proc touch_instance {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
}

# Apply the patch's removals, gates, registers and reconnections
# The patch is shared by the layout and the reference netlist, so both take the same edits. A new
# register takes the clock net of the register named beside it, and its scan enable net where
# its cell has one. The new cells are left in ::added and the registers in ::flops.
proc apply_eco_patch {} {
  set block $::block
  set db $::db

  # remove the gates that the patch leaves without loads
  foreach name $::eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: cell $name to remove is not in the base database"
    }
    touch_instance $inst
    odb::dbInst_destroy $inst
  }
  puts "ECO: removed [llength $::eco_removed] cells"

  # add the cone gates
  set ::added {}
  foreach cell $::eco_cells {
    lassign $cell name master_name pins
    if {[$block findInst $name] ne "NULL"} {
      error "ECO: cell $name is already in the base database"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend ::added $inst
  }

  # add the flag registers beside their priority registers
  set ::flops {}
  foreach flop $::eco_flops {
    lassign $flop name master_name data output neighbour_name
    set neighbour [$block findInst $neighbour_name]
    if {$neighbour eq "NULL"} {
      error "ECO: register $neighbour_name is not in the base database"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "ECO: register $name is already in the base database"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    [$inst findITerm D] connect [patch_net $data]
    [$inst findITerm QN] connect [patch_net $output]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    if {[$inst findITerm SE] ne "NULL"} {
      [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    }
    puts "ECO: $name on clock net [[[$neighbour findITerm CLK] getNet] getName] beside $neighbour_name"
    lappend ::added $inst
    lappend ::flops $inst
  }

  # move the changed register inputs onto the patch
  foreach reconnection $::eco_reconnections {
    lassign $reconnection name pin net
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set ::touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect [patch_net $net]
    puts "ECO: $name/$pin now on $net"
  }

  # drop nets that the removed gates leave empty
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset ::touched $name
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset ::touched $name
    }
  }
}
