# Synthesis of one level

lassign $argv top out threads sources constraints boxes
puts "synthesis: $top into $out"
set_thread_count $threads

# cell libraries, LVT first
# The first threshold read gives the flops, ties and clock cells. SLVT adds faster logic
# only, and the RVT buffers are read just to model the port drivers.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*]
}
read_liberty [glob $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]

# SRAM views last, since their time unit is not the cells'
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram7_64x28.lib

# bar cells
# Flops without a scan twin (DFFHQx4, the falling-edge and reset flops) and latches are barred,
# so every register maps to DFFHQN and can be swapped to SDFH after the floorplan. Scan flops
# come only from the scan step. The small xp cells follow the platform.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
}

# Price the leaky SLVT twins at three times the default, so SLVT stays on the few paths
# that need it, far under the 25% share allowed.
set_layout_estimate -figures {leak_price 0.12}

# keep every register
# Registers keep their RTL names and polarity, also constant and equal ones, so that the layout
# and the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
if {$boxes ne ""} {
    foreach box $boxes { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$sources
foreach sdc $constraints {
    read_sdc -read_dir /opt/signoff $sdc
}

# Keep the instantiated clock gates, the always-open ones too.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Keep the instantiated tie cells, the unloaded ones too, and every net that one of them drives.
# A dont-touch net is a border that logic does not cross, so the read logic takes the revision
# bits as signals and a bit can later move to its other tie in metal alone.
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $ties] > 0} {
    set_dont_touch $ties
    foreach net [get_nets -of_objects $ties] {
        if {[llength [get_pins -of_objects $net]] > 1} {
            set_dont_touch $net
        }
    }
}

synthesize -stages $out/stages

# reports
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# counts for the run record
# Cells leave out the SRAMs and hardened blocks, and logic cells also the buffers and ties,
# as the size check counts them.
set cells [get_cells -hierarchical -filter "is_macro == false" *]
set buffers [get_cells -hierarchical -filter "is_buffer == true || ref_name =~ TIE*" *]
set flops [get_cells -hierarchical -filter "ref_name =~ DFF* || ref_name =~ SDF*" *]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set slvt [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *]
set macros [get_cells -hierarchical -filter "is_macro == true" *]
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "logic_cells [expr {[llength $cells] - [llength $buffers]}]"
puts $summary "flops [llength $flops]"
puts $summary "clock_gates [llength $gates]"
puts $summary "slvt_cells [llength $slvt]"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [llength $slvt] / [llength $cells]}]]
puts $summary "macros [llength $macros]"
close $summary

write_netlist $out/$top.v
write_register_record $out/registers.tsv
puts "synthesis: wrote $out/$top.v"
