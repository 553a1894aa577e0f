# Rottnest-RSC global route

source flow/common.tcl
source flow/timing.tcl
set_thread_count $::env(FLOW_THREADS)

read_db [stage_path 7_2_shift.odb]
read_corner_libs {slow typical fast}
set_flow_rc
set_dont_use_cells
set block [ord::get_db_block]

# Route signals on M2 to M7, with M1 left to the cell pins and rails, and clocks from M4 up as estimated
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Keep a quarter of each layer's tracks free, as the kit does, for pin access and vias in detailed routing
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

step "global route"
set congestion [stage_path reports/8_1_groute_congestion.rpt]
global_route -congestion_report_file $congestion -verbose

# Report timing on the global routes
step "timing on global routes"
estimate_parasitics -global_routing
# The SDC goes in after the parasitics: its port budgets take the register nearest the mean clock arrival as
# reference, and chosen on wireless timing that register sat 11.5 ps off sign-off's in r12's shift mode at SS.
read_built_sdc $::env(FLOW_SDC)
report_stage_timing 8_1_groute {slow typical fast}

# Repair slew, setup and hold on the global routes, then route the changed nets again
# Setup is repaired here too: the routes cost the core paths about 90 ps against the tree stage's placement estimate.
# The margins cover detailed routing, after which r10 lost 1.5 ps of setup and 12 data pins passed the 320 ps slew limit.
step "repair on global routes"
set cell_area_start [cell_area]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 0 -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing 8_1_groute_repaired {slow typical fast}
report_hold_cells 8_1_groute_repaired $cell_area_start

# Repair antennas by the technology's rules
step "antennas"
repair_antennas -iterations 3
check_antennas -report_file [stage_path reports/8_1_groute_antennas.rpt]

step "done"
save_stage 8_1_groute.odb
