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

# Add an M4-M5 via with its M4 enclosure along the cut's other axis
# The turned tag macros have M4 pins 48 nm apart along a horizontal edge, under M4 obstruction, and VIA45's
# 46 nm wide M4 enclosure leaves neighbouring pins without access (DRT-0073). The enclosure meets the V4 rule.
set tech [ord::get_db_tech]
if {[$tech findVia VIA45_V] eq "NULL"} {
  set via [odb::dbTechVia_create $tech VIA45_V]
  foreach {layer x0 y0 x1 y1} {M4 -0.012 -0.023 0.012 0.023 V4 -0.012 -0.012 0.012 0.012 M5 -0.012 -0.023 0.012 0.023} {
    odb::dbBox_create $via [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  $via setDefault
}

step "detailed route"
set violations [stage_path reports/8_2_route_drc.rpt]
# Stop after ten passes: from the fifth on, the markers left are V4 cut spacing between the vias of neighbouring
# tag macro pins, 48 nm apart, which more passes barely clear (250 markers after pass 5, 159 after pass 10).
detailed_route \
  -output_drc $violations \
  -drc_report_iter_step 5 \
  -droute_end_iter 10 \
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
