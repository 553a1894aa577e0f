# Rottnest-RSC timing repair after the tree, functional mode

source flow/common.tcl
source flow/timing.tcl

read_db [stage_path 6_2_restitch.odb]
read_corner_libs {slow typical fast}
set_flow_rc
set_dont_use_cells
set block [ord::get_db_block]
set cell_area_start [cell_area]

# Report the tree at every corner before repair
step "timing after the tree"
estimate_parasitics -placement
# The SDC goes in after the parasitics: its port budgets take the register nearest the mean clock arrival as
# reference, and chosen on wireless timing that register sat 11.5 ps off sign-off's in r12's shift mode at SS.
read_built_sdc $::env(FLOW_SDC)
report_stage_timing 6_cts_corners {slow typical fast}

# Repair slew and capacitance on the tree's loads, then setup with a margin for routing
# Repair the worst paths only: on the bypass paths the TNS phase undid the WNS gains, from -28 ps back to -134 ps.
step "repair design"
repair_design
step "repair setup"
repair_timing -setup -setup_margin 10 -repair_tns 0 -verbose

# Repair hold at every corner with a margin; a plain buffer is the only delay cell allowed
step "repair hold"
repair_timing -hold -hold_margin 12 -verbose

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

step "timing report"
estimate_parasitics -placement
report_stage_timing 7_repair {slow typical fast}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [stage_path reports/7_repair_setup.rpt]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > [stage_path reports/7_repair_hold.rpt]
report_hold_cells 7_repair $cell_area_start
puts [flavour_share]
report_design_area

step "done"
save_stage 7_repair.odb
