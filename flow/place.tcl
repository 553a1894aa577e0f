# Rottnest-RSC placement

source flow/common.tcl

read_db [stage_path 3_6_spares.odb]
read_kit_libs slow
read_strict_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use_cells
check_constraints
set block [ord::get_db_block]

# Check the macros and the supply before placing cells
check_macros
check_supply

# Place globally, timing driven at the slow corner
step "global placement"
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Buffer the ports and repair slew, capacitance and fanout
step "repair design"
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup at the slow corner, mostly by swapping flavours and sizes
step "repair timing"
repair_timing -setup

# Legalize
step "detailed placement"
detailed_placement
# Mirror cells to shorten wires at rsc only
# This OpenROAD build orders tied nets by pointer hash when it mirrors, so the flips changed between runs at four
# threads (run record r18), and the next detailed placement drops them anyway. rsc keeps the step: its signed-off
# layout (run record r20) was built with it, and there it repeated in the runs of r20.
if {$level eq "rsc"} {
  optimize_mirroring
}
check_placement -verbose
global_connect
check_supply

# Report timing at the slow corner
step "timing report"
estimate_parasitics -placement
set reports [stage_path reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports 4_place_setup.rpt]
report_checks -path_delay min -group_path_count 3 -digits 1 > [file join $reports 4_place_hold.rpt]
set summary [open [file join $reports 4_place_summary.txt] w]
foreach clock {core_clk dma_clk cfg_clk} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0.0}]
  set total 0.0
  set failing 0
  foreach path $paths {
    if {[$path slack] < 0} {
      set total [expr {$total + [$path slack]}]
      incr failing
    }
  }
  set line [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  failing endpoints %5d of %6d" $clock \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [llength $paths]]
  puts $line
  puts $summary $line
}

# Count cells by flavour; SLVT must stay a small share
set flavours {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
set line "cells $cells by flavour:"
dict for {flavour count} $flavours {
  append line [format " %s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
}
puts $line
puts $summary $line
close $summary
report_tns -digits 1
report_wns -digits 1
report_design_area
report_cell_usage

step "done"
save_stage 4_place.odb
