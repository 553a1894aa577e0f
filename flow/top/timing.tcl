# Rottnest-RSC pair timing
# One session a way (TOP_WAY, model or flat), mode (TOP_MODE) and corner (TOP_CORNER), so that no other corner's
# figures leak in. Writes every top port's setup and hold slack by edge to TOP_TABLE.

source flow/config.tcl

set way $::env(TOP_WAY)
set mode $::env(TOP_MODE)
set top_corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS)
set started [clock seconds]
puts "top timing: $way, $mode mode, $top_corner corner"

# Read the corner's cells, all of them flat, only the inputs' driving cell with the models
set libs [corner_libs $top_corner]
if {$way eq "flat"} {
  foreach lib $libs {
    read_liberty $lib
  }
} else {
  read_liberty [lsearch -inline -glob $libs *INVBUF_LVT_*]
  set model [expr {$mode eq "func" ? "${level}_$top_corner" : "${level}_shift_$top_corner"}]
  foreach side {max min} {
    set path [file join $views ${model}_$side.lib]
    if {![file exists $path]} {
      error "no $side model $path"
    }
    read_liberty -$side $path
  }
  # A second pair under another cell name, for a copy that reads other models
  foreach side {max min} {
    set name TOP_EXTRA_[string toupper $side]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      read_liberty -$side $::env($name)
    }
  }
}

# Link the pair, flat with the block's netlist and one SPEF for each copy
if {$way eq "flat"} {
  read_verilog [file join $views $level.v]
}
read_verilog $::env(TOP_NETLIST)
link_design rsc_pair
if {$way eq "flat"} {
  # Read the top's own nets first, because the top SPEF would replace what the copies' SPEF hangs on them
  read_spef [file rootname $::env(TOP_NETLIST)].spef
  foreach copy {u0 u1} {
    read_spef -path $copy [file join $views $level.spef]
    puts "top timing: parasitics read for $copy, [expr {[clock seconds] - $started}] s"
  }
  report_parasitic_annotation
}

source [file join flow top $mode.sdc]

# Flat, add the block's own derates on wires and macros, as its sign-off applies them
if {$way eq "flat"} {
  set block_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
  set fd [open $block_sdc]
  set derates 0
  foreach line [split [read $fd] "\n"] {
    if {[regexp {^set_timing_derate .*(-net_delay|get_lib_cells)} $line]} {
      eval $line
      incr derates
    }
  }
  close $fd
  if {$derates != 4} {
    error "$block_sdc gave $derates wire and macro derates, expected 4"
  }
}

# Count the leaf loads of an input or the leaf drivers of an output. An input that the block never reads reaches no
# leaf flat, and OpenSTA then gives its port a finite slack against a zero required time, where the model's pin,
# a leaf without arcs, reads INF. A port held constant by case analysis or a tie cell reads 0, so it is written as
# untimed too.
proc leaf_connections {port direction} {
  set count 0
  set pins [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && ($direction eq "input" ? [$pin is_load] : [$pin is_driver])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Setup and hold slack of every data port, by edge
set fd [open $::env(TOP_TABLE) w]
puts $fd [join {port direction kind edge slack_ps} "\t"]
set rows 0
set constants 0
set unconnected 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk dma_clk cfg_clk scan_clk}} continue
  set direction [get_property $port direction]
  set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
  set connected [leaf_connections $port $direction]
  incr constants $constant
  incr unconnected [expr {!$connected}]
  foreach {kind side} {setup max hold min} {
    foreach edge {rise fall} {
      set slack INF
      if {$connected && !$constant} {
        set slack [get_property $port slack_${side}_$edge]
      }
      puts $fd [join [list $name $direction $kind $edge $slack] "\t"]
      incr rows
    }
  }
}
close $fd
puts "top timing: wrote $rows rows to $::env(TOP_TABLE), $constants ports held constant, $unconnected without a leaf connection"

# Worst slack over the whole design, internal paths included
foreach side {max min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no constrained $kind path"
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set pin [get_full_name [[$end vertex] pin]]
  set violations [sta::endpoint_violation_count $side]
  puts [format "top timing: worst %s %.3f ps at %s, %d endpoints below zero" $kind $slack $pin $violations]
}
puts "top timing: done in [expr {[clock seconds] - $started}] s"
