# Rottnest-RSC detailed route

source flow/common.tcl
set_thread_count $::env(FLOW_THREADS)

read_db [stage_path 8_1_groute.odb]
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "8_1_groute.odb holds no global routes"
}

# Route on the global route's layers
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

step "detailed route"
set violations [stage_path reports/8_2_route_drc.rpt]
detailed_route \
  -output_drc $violations \
  -drc_report_iter_step 5 \
  -verbose 1

# Count the router's violations and the antennas
set markers 0
if {[file exists $violations]} {
  set fd [open $violations]
  foreach line [split [read $fd] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $fd
}
puts "detailed route violations: $markers"
check_antennas -report_file [stage_path reports/8_2_route_antennas.rpt]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set fd [open [stage_path reports/8_2_route_summary.txt] w]
puts $fd "detailed route violations: $markers"
close $fd

step "done"
save_stage 8_2_route.odb
