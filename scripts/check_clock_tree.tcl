# Clock tree insertion and skew

if {![info exists ::env(FLOW_OUT)]} {
  set ::env(FLOW_OUT) build/rsc
}
source flow/common.tcl

set name clock_tree
set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rsc/final.odb"}]
set sdc_path [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set spef_path [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set insertion_limit {core_clk 350.0 dma_clk 350.0}
set skew_limit 80.0

proc give_up {message} {
  global name
  puts "FAIL $name - cannot run: $message"
  exit 1
}

# Record every clock-path transition limit that the SDC sets
set clock_slew_limits {}
rename set_max_transition set_max_transition_unrecorded
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    lappend clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list set_max_transition_unrecorded {*}$args]
}

# Read the database at the slow corner, with clocks propagated
puts "$name: $db_path at SS, $sdc_path"
if {![file exists $db_path]} {
  give_up "$db_path is missing"
}
if {[catch {
  read_db $db_path
  read_kit_libs slow
  set ::clock_tree_built 1
  read_sdc $sdc_path
} message]} {
  give_up $message
}
if {$spef_path ne "" && [file exists $spef_path]} {
  puts "$name: parasitics from $spef_path"
  read_spef $spef_path
} else {
  puts "$name: parasitics estimated from placement, no SPEF given"
  set_flow_rc
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Collect the latency of the active edge at every register and macro clock pin, midway
# between early and late so that the symmetric 5% derate of the SDC cancels
set macro_cells [::clock_arrival::macros]
sta::worst_slack_cmd max
set sinks {}
# Add the macro clock pins that only check, such as a write clock
if {[info commands ::clock_arrival::edges] eq ""} {
  give_up "$sdc_path does not source /opt/signoff/sdc.tcl, whose latency procedures this check uses"
}
set clock_pins [sta::all_registers -clock_pins]
foreach inst [macro_insts] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] && $pin ni $clock_pins} {
      lappend clock_pins $pin
    }
  }
}
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set macro [expr {[[[$pin instance] cell] name] in $macro_cells}]
  # Take the edge of the setup check at a macro's write clock, which launches nothing
  if {$edge eq "" && $macro} {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set arc [$edges next]
      if {[$arc role] eq "setup"} {
        set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
  }
  if {$edge eq ""} continue
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    set picoseconds [sta::time_sta_ui [lindex $corners 1]]
    dict lappend sinks $clock [list $picoseconds [get_full_name $pin] $macro [get_property $pin slew_max]]
  }
}

# Judge insertion and skew in each functional domain
set failures {}
set figures {}
foreach clock {core_clk dma_clk cfg_clk} {
  if {![dict exists $sinks $clock]} {
    give_up "no register is clocked by $clock"
  }
  set list [lsort -real -index 0 [dict get $sinks $clock]]
  set count [llength $list]
  set macros 0
  set total 0.0
  foreach sink $list {
    set total [expr {$total + [lindex $sink 0]}]
    incr macros [lindex $sink 2]
  }
  set mean [expr {$total / $count}]
  lassign [lindex $list 0] earliest earliest_pin
  lassign [lindex $list end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %-8s %6d sinks (%d macro pins), insertion mean %6.1f ps, max %6.1f ps, skew %6.1f ps" \
    $name $clock $count $macros $mean $latest $skew]
  puts "$name:          earliest $earliest_pin, latest $latest_pin"
  set registers {}
  foreach sink $list {
    if {![lindex $sink 2]} {
      lappend registers [lindex $sink 0]
    }
  }
  puts [format "%s:          registers alone, macros aside: mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps" $name \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [lindex $registers 0] [lindex $registers end] \
    [expr {[lindex $registers end] - [lindex $registers 0]}]]
  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    if {$mean > $limit || $latest > $limit} {
      lappend failures [format "%s insertion %.0f/%.0f ps over %.0f" $clock $mean $latest $limit]
    }
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.0f ps over %.0f" $clock $skew $skew_limit]
  }
  lappend figures [format "%s %.0f/%.0f/%.0f" $clock $mean $latest $skew]

  # Check clock-pin slew only where the SDC limits it
  if {[llength $clock_slew_limits]} {
    set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
    set slowest [tcl::mathfunc::max {*}[lmap sink $list {lindex $sink 3}]]
    puts [format "%s: %-8s clock pin slew max %.1f ps, limit %.1f ps" $name $clock $slowest $slew_limit]
    if {$slowest > $slew_limit} {
      lappend failures [format "%s clock pin slew %.0f ps over %.0f" $clock $slowest $slew_limit]
    }
  }
}
if {![llength $clock_slew_limits]} {
  puts "$name: clock pin slew not applicable, the SDC sets no clock-path transition limit"
}

set figure "[join $figures {, }] ps (mean/max insertion/skew)"
if {[llength $failures]} {
  puts "FAIL $name $figure [join $failures {, }]"
  exit 1
}
puts "PASS $name $figure"
