# Worst setup path into each endpoint class of the context store, at the slow corner, on one stage database
# Usage: CLASS_DB=<odb> CLASS_PARASITICS=<spef, or "global_route" to route the database again> CLASS_OUT=<report>
#        openroad -exit scripts/class_paths.tcl
# Classes are the SEL stage's context register, the CHK stage's write-back buffer and flag registers, and the
# registers that the SEL stage's early flags and compares load.

source flow/common.tcl
source flow/timing.tcl

set classes {
  "SEL: context state"           {u_ctx.ctx_state*}
  "SEL: way and hit"             {u_ctx.ctx_way* u_ctx.ctx_hit* u_ctx.ctx_evict*}
  "CHK: write-back state"        {u_ctx.wb_state*}
  "CHK: write-back compares"     {u_ctx.s2_wb_tag_eq* u_ctx.s2_wb_live*}
  "CHK: early SEL flags"         {u_ctx.s2_valid* u_ctx.s2_tree*}
  "CHK: valid, age, pseudo-LRU"  {u_ctx.valid_q* u_ctx.age_q* u_ctx.plru_q*}
  "CHK: undo record"             {u_ctx.undo_*}
}

read_db $::env(CLASS_DB)
read_corner_libs {slow}
set_flow_rc
if {$::env(CLASS_PARASITICS) eq "global_route"} {
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $::env(CLASS_PARASITICS)
}
read_built_sdc $::env(FLOW_SDC)

set fd [open $::env(CLASS_OUT) w]
puts $fd "# Worst setup path by class, slow corner, $::env(CLASS_DB), parasitics: $::env(CLASS_PARASITICS)"
puts $fd [format "%-30s %9s %6s  %s" class "slack_ps" "ends<0" "worst path"]
set worst_paths {}
foreach {label patterns} $classes {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      set d [get_pins -quiet -of_objects $inst -filter "direction == input"]
      foreach pin $d {
        if {[get_property $pin name] eq "D"} {
          lappend pins $pin
        }
      }
    }
  }
  if {![llength $pins]} {
    # A class that this RTL does not have (the early SEL flags before a393f80)
    puts $fd [format "%-30s %9s %6s  %s" $label - - "no such register in this netlist"]
    continue
  }
  set ends [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {![llength $worst]} {
    utl::error FLW 42 "class '$label' has no timed path"
  }
  set path [lindex $worst 0]
  puts $fd [format "%-30s %9.1f %6d  %s -> %s" $label [sta::time_sta_ui [$path slack]] [llength $ends] \
    [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
  lappend worst_paths $label [get_full_name [$path pin]]
}
foreach {label pin} $worst_paths {
  puts $fd "\n## $label"
  close $fd
  report_checks -path_delay max -through [get_pins $pin] -fields {slew cap fanout} -digits 1 >> $::env(CLASS_OUT)
  set fd [open $::env(CLASS_OUT) a]
}
puts $fd "\n## Worst setup paths of the design, whatever their class"
close $fd
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(CLASS_OUT)
puts "class_paths: wrote $::env(CLASS_OUT)"
