# Hold slack of one mode at one corner

source flow/config.tcl

set work $::env(CHECK_WORK)
set corner $::env(HOLD_CORNER)
set sdc_path $::env(HOLD_SDC)
set tree $::env(HOLD_TREE)

# Read the cells of the corner, the netlist and its parasitics
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog [file join $work netlist.v]
link_design $design_top
read_spef [file join $work parasitics.spef]

# Propagate the clocks once the tree is built
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_path
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Report the worst hold slack and the failing endpoints
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failing 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
report_checks -path_delay min -digits 1 -format end -group_path_count 5
puts [format "hold_slack: %s %s worst %.1f ps, %d failing endpoints" [file rootname [file tail $sdc_path]] $corner $worst $failing]
