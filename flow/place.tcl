# Rottnest-RSC placement

source flow/common.tcl

read_db [stage_path 3_5_pdn.odb]
read_kit_libs slow
read_strict_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use_cells
check_constraints
set block [ord::get_db_block]

# Check the macros and the supply before placing cells
foreach inst [macro_insts] {
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
}
check_supply

# Place globally, timing driven at the slow corner
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Give each scan input its own tie cell, next to its flop
repair_tie_fanout -separation $tie_separation [join $tie_low /]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# Report timing at the slow corner
estimate_parasitics -placement
set reports [stage_path reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports 4_place_setup.rpt]
report_checks -path_delay min -group_path_count 3 -digits 1 > [file join $reports 4_place_hold.rpt]
set summary [open [file join $reports 4_place_summary.txt] w]
foreach clock {core_clk dma_clk cfg_clk} {
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] 0]
  set line [format "%-8s worst setup slack %8.1f ps" $clock [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]]
  puts $line
  puts $summary $line
}
puts $summary "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $summary
report_tns -digits 1
report_wns -digits 1
report_design_area
report_cell_usage

save_stage 4_place.odb
