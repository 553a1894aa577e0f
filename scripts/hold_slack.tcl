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

# Judge each hold cell by the pins it protects
# A pin's hold slack less the delay of the hold cells on its buffer chain is its slack without them. The cell
# delay is the earliest arrival at the output less that at the input, so it carries the early derate; the wire
# that a cell drives is kept, as it would remain without the cell.
set class_path [file join $work hold_classes.txt]
if {![file exists $class_path]} {
  puts "hold_slack: $class_path is missing, no class figures"
  exit 1
}
set class_order {sram regfile scan_same_leaf scan_other_leaf scan_between rest}
set class_of {}
set file [open $class_path]
while {[gets $file line] >= 0} {
  lassign $line cell class
  dict set class_of $cell $class
}
close $file

proc is_buffer {cell} {
  return [regexp {^(BUF|HB[0-9])} [get_property $cell ref_name]]
}

proc early_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc early_slack {pin} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL"} {
    return ""
  }
  set slack [$path slack]
  return [expr {abs($slack) > 1e-6 ? "" : $slack * 1e12}]
}

set cell_delay {}
proc hold_delay {cell} {
  global cell_delay
  set name [get_full_name $cell]
  if {![dict exists $cell_delay $name]} {
    set input [early_arrival [get_pins $name/A]]
    set output [early_arrival [get_pins $name/Y]]
    dict set cell_delay $name [expr {$input eq "" || $output eq "" ? 0.0 : ($output - $input) * 1e12}]
  }
  return [dict get $cell_delay $name]
}

proc output_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# Sum the hold cell delays from a pin back through its buffers
set chain_delay {}
proc chain_delay {pin} {
  global chain_delay prefix
  set key [get_full_name $pin]
  if {[dict exists $chain_delay $key]} {
    return [dict get $chain_delay $key]
  }
  set total 0.0
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} break
    if {[regexp "^${prefix}\[0-9\]+\$" [get_full_name $cell]]} {
      set total [expr {$total + [hold_delay $cell]}]
    }
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
  }
  dict set chain_delay $key $total
  return $total
}

proc protected_pins {cell} {
  set pins {}
  set frontier [list $cell]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    set name [get_full_name $current]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set net [get_nets -quiet -of_objects [output_pin $current]]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} continue
      set next [get_cells -of_objects $load]
      if {[is_buffer $next]} {
        lappend frontier $next
      } else {
        lappend pins $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend pins [sta::get_port_pin $port]
      }
    }
  }
  return $pins
}

set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
foreach class $class_order {
  set class_cells($class) 0
  set class_needed($class) 0
  set class_untimed($class) 0
  set class_worst($class) ""
}
dict for {name class} $class_of {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts "hold_slack: hold cell $name is not in the netlist"
    exit 1
  }
  incr class_cells($class)
  set timed 0
  set need 0
  foreach pin [protected_pins $cell] {
    set slack [early_slack $pin]
    if {$slack eq ""} continue
    set timed 1
    if {$class_worst($class) eq "" || $slack < $class_worst($class)} {
      set class_worst($class) $slack
    }
    if {$slack - [chain_delay $pin] < 0} {
      set need 1
    }
  }
  incr class_needed($class) $need
  incr class_untimed($class) [expr {!$timed}]
}
set mode [file rootname [file tail $sdc_path]]
foreach class $class_order {
  puts [format "hold_class: %s %s %s cells %d needed %d untimed %d worst %s" $mode $corner $class $class_cells($class) \
    $class_needed($class) $class_untimed($class) [expr {$class_worst($class) eq "" ? "none" : [format %.1f $class_worst($class)]}]]
}
