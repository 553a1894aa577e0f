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

proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_hold {inst} {
  global prefix
  return [regexp "^${prefix}\[0-9\]+\$" [$inst getName]]
}

# Follow each hold cell through buffers to the pins and ports it protects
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
        if {[is_buffer $next]} {
          lappend frontier $next
        } else {
          lappend pins $load
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend pins $bterm
      }
    }
  }
  return $pins
}

# Trace a pin back through buffers to what launches it: a register, latch, macro, port or logic
# Returns the launching object and the hold cells passed on the way.
proc launch_of {iterm} {
  set holds {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $holds]
        }
      }
      return [list none "" $holds]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      set master [[$inst getMaster] getName]
      if {[string match scan_lockup_* [$inst getName]]} {
        return [list lockup $inst $holds]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        return [list register $inst $holds]
      } elseif {[[$inst getMaster] isBlock]} {
        return [list macro $inst $holds]
      }
      return [list logic $inst $holds]
    }
    if {[is_hold $inst]} {
      lappend holds $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $holds]
}

# Find the clock tree of a register from the root of its clock pin net: the clock mux or a port
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set source [$driver getInst]
    if {[regexp {^u_([a-z]+)_clk_mux\.u_mux$} [$source getName] -> domain]} {
      return ${domain}_clk
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Sort a scan hop into an SI pin by its scan predecessor
proc scan_hop {si} {
  lassign [launch_of $si] kind source holds
  set flop [$si getInst]
  if {$kind eq "lockup"} {
    return [list scan_between $holds]
  }
  if {$kind eq "port"} {
    return [list scan_port $holds]
  }
  if {$kind ne "register"} {
    return [list scan_unknown $holds]
  }
  set tree [clock_tree $flop]
  set source_tree [clock_tree $source]
  if {$tree eq "" || $source_tree eq ""} {
    return [list scan_unknown $holds]
  }
  if {$tree ne $source_tree} {
    return [list scan_between $holds]
  }
  if {[clock_leaf $flop] eq [clock_leaf $source]} {
    return [list scan_same_leaf $holds]
  }
  return [list scan_other_leaf $holds]
}

# Give each protected pin its path class
set sram_masters {fakeram7_64x256 fakeram7_64x28}
set regfile_masters {fakeregfile_64x64}
set class_order {sram regfile scan_same_leaf scan_other_leaf scan_between rest}
proc pin_class {pin} {
  global sram_masters regfile_masters
  if {[string match *dbBTerm* $pin]} {
    return rest
  }
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  set name [[$pin getMTerm] getName]
  if {$master in $sram_masters} {
    return sram
  }
  if {$master in $regfile_masters} {
    return regfile
  }
  if {[string match scan_lockup_* [$inst getName]] && $name eq "D"} {
    return scan_between
  }
  if {$name eq "SI"} {
    set class [lindex [scan_hop $pin] 0]
    if {$class eq "scan_port"} {
      return rest
    }
    return $class
  }
  return rest
}

set hold_area 0.0
set shift_area 0.0
set shift_count 0
set masters {}
set unknown_pins 0
set mixed_cells 0
set mixed_kinds {}
foreach class $class_order {
  set class_count($class) 0
  set class_area($class) 0.0
}
set class_file [open [file join $work hold_classes.txt] w]
foreach inst $hold_cells {
  set area [cell_area $inst]
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [[$inst getMaster] getName]
  set pins [protected_pins $inst]
  set names {}
  set classes {}
  foreach pin $pins {
    if {[string match *dbBTerm* $pin]} continue
    lappend names [[$pin getMTerm] getName]
    set class [pin_class $pin]
    if {$class eq "scan_unknown"} {
      incr unknown_pins
      set class rest
    }
    if {$class ni $classes} {
      lappend classes $class
    }
  }
  if {"SI" in $names} {
    set shift_area [expr {$shift_area + $area}]
    incr shift_count
  }

  # Count the cell under its first class in the list
  set first ""
  foreach class $class_order {
    if {$class in $classes} {
      set first $class
      break
    }
  }
  if {$first eq ""} {
    set first rest
  }
  if {[llength $classes] > 1} {
    incr mixed_cells
    dict incr mixed_kinds [join [lsort $classes] +]
  }
  incr class_count($first)
  set class_area($first) [expr {$class_area($first) + $area}]
  puts $class_file "[$inst getName] $first"
}
close $class_file

puts [format "hold_cells: %d standard cells of %.1f um2 (no macros, taps, fill or decaps)" $cell_count $cell_area]
puts [format "hold_cells: %d cells named %s<n>, %.2f um2, by master: %s" [llength $hold_cells] $prefix $hold_area $masters]
puts [format "hold_cells: %d of them, %.2f um2, lie on scan paths (SI pins)" $shift_count $shift_area]

# Report the hold cells by path class
set class_title {
  sram "SRAM inputs (fakeram7_64x256, fakeram7_64x28)"
  regfile "two-clock macro ports (fakeregfile_64x64)"
  scan_same_leaf "scan hops in one tree, same clock leaf net"
  scan_other_leaf "scan hops in one tree, different leaf nets"
  scan_between "scan hops between trees (lockup latches)"
  rest "functional paths and scan input ports"
}
set table [open [file join $work classes.tsv] w]
puts $table "section\tclass\tcells\tarea_um2\tshare_pct"
puts [format "hold_cells: %-16s %7s %10s %8s  %s" class cells "area um2" share "protected pins"]
set counted 0
foreach class $class_order {
  set share [expr {100.0 * $class_area($class) / $cell_area}]
  puts [format "hold_cells: %-16s %7d %10.2f %7.2f%%  %s" $class $class_count($class) $class_area($class) $share [dict get $class_title $class]]
  puts $table [format "class\t%s\t%d\t%.2f\t%.3f" $class $class_count($class) $class_area($class) $share]
  incr counted $class_count($class)
}
close $table
if {$counted != [llength $hold_cells]} {
  puts "hold_cells: error: $counted of [llength $hold_cells] hold cells got a class"
  exit 1
}
puts "hold_cells: $mixed_cells cells protect pins of more than one class and count under the first in the list: [expr {$mixed_cells ? $mixed_kinds : {none}}]"
if {$unknown_pins} {
  puts "hold_cells: $unknown_pins SI pins have a scan predecessor whose clock tree is not found; they count as rest"
}

# Sort every scan hop of the design and count the hold cells on it
foreach group {scan_same_leaf scan_other_leaf scan_between scan_port scan_unknown} {
  set hops($group) 0
  set hop_holds($group) 0
  set hop_area($group) 0.0
  set hops_with($group) 0
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [scan_hop [$inst findITerm SI]] group holds
  incr hops($group)
  incr hop_holds($group) [llength $holds]
  if {[llength $holds]} {
    incr hops_with($group)
  }
  foreach hold $holds {
    set hop_area($group) [expr {$hop_area($group) + [cell_area $hold]}]
  }
}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  lassign [launch_of [$inst findITerm D]] kind source holds
  incr hops(scan_between)
  incr hop_holds(scan_between) [llength $holds]
  if {[llength $holds]} {
    incr hops_with(scan_between)
  }
  foreach hold $holds {
    set hop_area(scan_between) [expr {$hop_area(scan_between) + [cell_area $hold]}]
  }
}
if {$hops(scan_same_leaf) + $hops(scan_other_leaf) == 0} {
  puts "hold_cells: error: no scan hop between flops of one tree found"
  exit 1
}
puts "hold_cells: scan hops by clock leaf, every SI pin and lockup latch input, hold cells counted on the buffer chain back to the scan predecessor"
puts [format "hold_cells: %-16s %7s %10s %10s %10s %12s" group hops "with hold" "hold cells" "per hop" "um2 per hop"]
set table [open [file join $work hops.tsv] w]
puts $table "section\tgroup\thops\thops_with_hold\thold_cells\tcells_per_hop\tarea_per_hop_um2"
foreach group {scan_same_leaf scan_other_leaf scan_between scan_port scan_unknown} {
  if {$group eq "scan_unknown" && !$hops($group)} continue
  set per [expr {$hops($group) ? double($hop_holds($group)) / $hops($group) : 0.0}]
  set per_area [expr {$hops($group) ? $hop_area($group) / $hops($group) : 0.0}]
  puts [format "hold_cells: %-16s %7d %10d %10d %10.3f %12.4f" $group $hops($group) $hops_with($group) $hop_holds($group) $per $per_area]
  puts $table [format "hops\t%s\t%d\t%d\t%d\t%.4f\t%.5f" $group $hops($group) $hops_with($group) $hop_holds($group) $per $per_area]
}
close $table
set same_per [expr {double($hop_holds(scan_same_leaf)) / max(1, $hops(scan_same_leaf))}]
set other_per [expr {double($hop_holds(scan_other_leaf)) / max(1, $hops(scan_other_leaf))}]
puts [format "hold_cells: hops in one tree take %.3f hold cells on the same leaf net and %.3f across leaf nets" $same_per $other_per]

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
