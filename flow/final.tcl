# Rottnest-RSC final database, netlist, DEF and report

source flow/common.tcl
source flow/timing.tcl

read_db [stage_path 8_4_fill.odb]
read_corner_libs {slow typical fast}
set_flow_rc
set block [ord::get_db_block]

# Write the views before extraction, which drops the router's patches
write_verilog [stage_path final.v]
write_def [stage_path final.def]
write_db [stage_path final.odb]
puts "wrote [stage_path final.odb], final.v and final.def"

# Extract the routed wires and read them at every corner
step "extraction"
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [stage_path final.spef]
write_spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
# The SDC goes in after the parasitics: its port budgets take the register nearest the mean clock arrival as
# reference, and chosen on wireless timing that register sat 11.5 ps off sign-off's in r12's shift mode at SS.
read_built_sdc $::env(FLOW_SDC)

step "timing report"
report_stage_timing 9_final {slow typical fast}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [stage_path reports/9_final_setup.rpt]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > [stage_path reports/9_final_hold.rpt]
report_hold_cells 9_final [cell_area]
report_design_area
step "done"
