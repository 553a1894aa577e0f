# Rottnest-RSC hold repair in scan shift

source flow/common.tcl
source flow/timing.tcl

read_db [stage_path 7_repair.odb]
read_corner_libs {slow typical fast}
set_flow_rc
set_dont_use_cells
set cell_area_start [cell_area]

# Time the shift paths: chains, lockup latches and paths between trees, all on scan_clk
set clock_names {scan_clk}
step "timing before repair"
estimate_parasitics -placement
# The SDC goes in after the parasitics: its port budgets take the register nearest the mean clock arrival as
# reference, and chosen on wireless timing that register sat 11.5 ps off sign-off's in r12's shift mode at SS.
read_built_sdc $::env(FLOW_SHIFT_SDC)
report_stage_timing 7_2_shift_before {slow typical fast}

# Repair hold at every corner with the functional margin
step "repair hold"
repair_timing -hold -hold_margin 12 -verbose

# Legalize
step "detailed placement"
detailed_placement
check_placement -verbose
global_connect
check_supply

step "timing report"
estimate_parasitics -placement
report_stage_timing 7_2_shift {slow typical fast}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > [stage_path reports/7_2_shift_hold.rpt]
report_hold_cells 7_2_shift $cell_area_start

step "done"
save_stage 7_2_shift.odb
