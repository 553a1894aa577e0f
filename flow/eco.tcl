# Rottnest-RSC ECO on the routed database

source flow/common.tcl
source flow/timing.tcl
set_thread_count $::env(FLOW_THREADS)

read_db [stage_path 8_2_route.odb]
read_corner_libs {slow typical fast}
read_built_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use_cells
set block [ord::get_db_block]

# Use the global route stage's layers and track reserve for the nets routed again
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

# Extract the routed wires in a session of its own and time them at every corner
# Extraction drops the router's min-area patches from the wires it reads (124,886 on r11's routed database), and a
# detailed route of that database then sees every dropped patch as a violation, as the r08 trial did.
step "extraction"
set spef [stage_path 8_3_eco_before.spef]
set ::env(EXTRACT_DB) [stage_path 8_2_route.odb]
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/extract.tcl > [stage_path logs/8_3_eco_extract.log] 2>@1
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
report_stage_timing 8_3_eco_before {slow typical fast} 0

# Repair only where the routed wires miss a margin, every failing endpoint for setup
# The margins cover the difference between this extraction and sign-off's.
set setup_margin 5
set hold_margin 5
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps on the routed wires" $setup_worst $hold_worst]
set cell_area_start [cell_area]
set repaired 0
if {$setup_worst < $setup_margin || $hold_worst < $hold_margin} {
  step "repair"

  # Note each cell's place and master, so that only new and changed cells move
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair on placement estimates, under an incremental global route
  # Estimates from the global routes stopped the repair on a net whose route missed three of its pins (RSZ-0074 in run
  # E, with the stored and with fresh routes), and a repair without an incremental route crashed in the router's
  # callback. A repair that fails leaves the routed database unchanged.
  global_route -congestion_report_file [stage_path reports/8_3_eco_congestion.rpt]
  global_route -start_incremental
  estimate_parasitics -placement
  set failed [catch {
    if {$setup_worst < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
      repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    }
  } message]
  if {$failed} {
    puts "ECO: the repair failed ($message), so the routed database passes on unchanged"
    set fd [open [stage_path reports/8_3_eco_changes.txt] w]
    puts $fd "ECO: the repair failed ($message); the routed database passes on unchanged"
    close $fd
    file copy -force [stage_path 8_2_route.odb] [stage_path 8_3_eco.odb]
    exit 0
  }
  set repaired 1
}
if {$repaired} {
  # Legalize the new and resized cells around locked unchanged ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route every net again on its global route
  # Dropping only the wires of the changed nets left pins of untouched neighbours without an access point, and
  # the detailed router stopped on each of them (DRT-1231, twice in one trial on r11's database).
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
  }
  global_route -end_incremental -congestion_report_file [stage_path reports/8_3_eco_congestion.rpt]
  repair_antennas -iterations 3
  check_placement -verbose
  global_connect
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: $changed new, resized or moved cells; $rerouted nets lose their wires and keep their global routes"

  step "detailed route"
  set violations [stage_path reports/8_3_eco_drc.rpt]
  detailed_route -output_drc $violations -drc_report_iter_step 5 -verbose 1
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
  puts "ECO: detailed route violations: $markers"
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }
  check_antennas -report_file [stage_path reports/8_3_eco_antennas.rpt]

  set fd [open [stage_path reports/8_3_eco_changes.txt] w]
  puts $fd "ECO: $changed new, resized or moved cells, $rerouted nets routed again, $markers detailed route violations"
  close $fd
} else {
  puts "ECO: no miss on the routed wires, the database passes on unchanged"
  set fd [open [stage_path reports/8_3_eco_changes.txt] w]
  puts $fd "ECO: no miss on the routed wires, nothing changed"
  close $fd
}
report_hold_cells 8_3_eco $cell_area_start

step "done"
save_stage 8_3_eco.odb
