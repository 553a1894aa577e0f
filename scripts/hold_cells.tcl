# Hold repair cells

if {![info exists ::env(FLOW_OUT)]} {
  set ::env(FLOW_OUT) build/rsc
}
source flow/common.tcl

set db_path $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set spef_path [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

if {![file exists $db_path]} {
  puts "hold_cells: $db_path is missing"
  exit 1
}
read_db $db_path
read_kit_libs slow
read_sdc constraints/func.sdc
set block [ord::get_db_block]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sum standard-cell area, leaving out macros, taps, fill and decaps
set cell_area 0.0
set cell_count 0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  incr cell_count
  if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
    lappend hold_cells $inst
  }
}

# Follow each hold cell through buffers to the pins it protects
proc protected_pins {inst} {
  set pins {}
  set frontier [list $inst]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[regexp {^(BUF|HB[0-9])} [[$next getMaster] getName]]} {
          lappend frontier $next
        } else {
          lappend pins [[$load getMTerm] getName]
        }
      }
    }
  }
  return $pins
}

set hold_area 0.0
set shift_area 0.0
set shift_count 0
set masters {}
foreach inst $hold_cells {
  set area [cell_area $inst]
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [[$inst getMaster] getName]
  if {"SI" in [protected_pins $inst]} {
    set shift_area [expr {$shift_area + $area}]
    incr shift_count
  }
}
puts [format "hold_cells: %d standard cells of %.1f um2 (no macros, taps, fill or decaps)" $cell_count $cell_area]
puts [format "hold_cells: %d cells named %s<n>, %.2f um2, by master: %s" [llength $hold_cells] $prefix $hold_area $masters]
puts [format "hold_cells: %d of them, %.2f um2, lie on scan paths (SI pins)" $shift_count $shift_area]

# Tell whether the clock tree is built: no net drives more than 200 clock pins then
set fanout {}
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict incr fanout [get_full_name $net]
  }
}
set widest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
set tree [expr {$widest <= 200}]
puts "hold_cells: widest clock net drives $widest register clock pins, clock tree [expr {$tree ? {built} : {not built}}]"

# Hand the netlist and parasitics to sta
file mkdir $work
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $work netlist.v]
if {$spef_path ne "" && [file exists $spef_path]} {
  file copy -force $spef_path [file join $work parasitics.spef]
  puts "hold_cells: parasitics from $spef_path"
} else {
  set_flow_rc
  estimate_parasitics -placement -spef_file [file join $work parasitics.spef]
  puts "hold_cells: parasitics estimated from placement"
}
set summary [open [file join $work cells.txt] w]
puts $summary [list cell_count $cell_count cell_area [format %.2f $cell_area] hold_count [llength $hold_cells] \
  hold_area [format %.2f $hold_area] shift_count $shift_count shift_area [format %.2f $shift_area] tree $tree]
close $summary
