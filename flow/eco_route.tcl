# Rottnest-RSC ECO changes applied to a routed database and routed

source flow/common.tcl
source flow/eco_insert.tcl
set_thread_count $::env(FLOW_THREADS)

# Start from the pass's own start, whose pins keep the detailed router's access points
# A database whose access points were cleared for the global router (RSZ-0074) routed with DRT-1231 on pins of
# untouched nets that the router ripped up, so the pass's own session never routes.
read_db $::env(ECO_BASE)
read_kit_libs slow
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

step "changes"
global_route -start_incremental
set nets [apply_changes $::env(ECO_CHANGES)]
global_connect
check_supply
check_placement -verbose

# Route the changed nets again, and the net of each pin that an earlier attempt found without an access point
# The router computes access points for the pins of unrouted nets only, so such a pin's net is routed afresh, and
# every net of its cell if the same pin fails twice.
set extra {}
set seen {}
foreach pin [split [string trim $::env(ECO_EXTRA_PINS)] " "] {
  if {$pin eq ""} continue
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
    error "ECO: no pin in $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
    error "ECO: no pin $pin"
  }
  if {$pin in $seen} {
    lappend extra {*}[signal_nets [list $inst]]
  } elseif {[[$inst findITerm $mterm] getNet] ne "NULL"} {
    lappend extra [[$inst findITerm $mterm] getNet]
  }
  lappend seen $pin
}
if {[llength $extra]} {
  puts "ECO: [llength $extra] nets of pins without an access point routed again"
}
if {![llength $nets] && ![llength $extra]} {
  puts "ECO: no wire changed"
  step "done"
  save_stage 8_3_eco.odb
  exit
}
destroy_wires [concat $nets $extra]
global_route -end_incremental -congestion_report_file [stage_path reports/8_3_eco_$::env(ECO_TAG)_congestion.rpt]

step "detailed route"
set violations [stage_path reports/8_3_eco_$::env(ECO_TAG)_drc.rpt]
detailed_route -output_drc $violations -drc_report_iter_step 5 -verbose 1
set markers [count_markers $violations]
puts "ECO: detailed route violations: $markers"
if {$markers} {
  error "ECO: $markers detailed route violations"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
step "done"
save_stage 8_3_eco.odb
