# Scan flop swap

source $::env(FLOW_SETUP)
read_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every DFFHQN for the SDFH of the same drive
# The instance keeps its name, so the registers still match the RTL's.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      error "[$inst getName]: $master has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

# connect supplies of the new cells
global_connect

save_stage 2_scan_swap
