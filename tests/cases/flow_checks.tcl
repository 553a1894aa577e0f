# Flow check cases: each broken input must stop the flow

source flow/common.tcl

read_db [stage_path 3_5_pdn.odb]
read_kit_libs slow
set block [ord::get_db_block]
set failures 0
set passes 0

proc expect_error {name body} {
  global failures passes
  if {[catch {uplevel 1 $body} message]} {
    puts "PASS  $name stopped the flow: [lindex [split $message \n] 0]"
    incr passes
  } else {
    puts "FAIL  $name did not stop the flow"
    incr failures
  }
}

# Write a copy of the SDC with one line changed
proc broken_sdc {name from to} {
  set fd [open $::env(FLOW_SDC)]
  set text [read $fd]
  close $fd
  if {[string first $from $text] < 0} {
    error "the SDC has no line '$from' to break"
  }
  set path [stage_path tests/$name.sdc]
  file mkdir [file dirname $path]
  set fd [open $path w]
  puts $fd [string map [list $from $to] $text]
  close $fd
  return $path
}

# Check a name that matches nothing
expect_error unmatched_name {
  read_strict_sdc [broken_sdc unmatched "set_load 5 \[all_outputs\]" "set_load 5 \[get_ports no_such_port\]"]
}

# Check an output without its delay
expect_error unconstrained_endpoint {
  read_strict_sdc [broken_sdc unconstrained "get_ports {reg_ack reg_rdata*}" "get_ports {reg_rdata*}"]
  check_constraints
}

# Check a loose macro
set macro [lindex [macro_insts] 0]
$macro setPlacementStatus PLACED
expect_error loose_macro {
  check_macros
}
$macro setPlacementStatus FIRM

# Check a macro off the site grid
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 10}] $y
$macro setPlacementStatus FIRM
expect_error macro_off_grid {
  check_macros
}

# Check a cell with a floating supply pin
set cell ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell $inst
    break
  }
}
[$cell findITerm VDD] disconnect
expect_error floating_supply {
  check_supply
}

puts "flow checks: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
