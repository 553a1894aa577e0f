# Rottnest-RSC timing procedures for the stages after placement

set clock_names {core_clk dma_clk cfg_clk}

# Read the Liberty of every flavour and the macros, one corner each, slow first
proc read_corner_libs {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the SDC with the tree in place, so that the port budgets count from the mean clock arrival
proc read_built_sdc {path} {
  set ::clock_tree_built 1
  read_strict_sdc $path
}

# Find a corner's scene; a session with one corner has it under the default name
proc timing_scene {corner} {
  set scenes [get_scenes *]
  if {[lsearch -exact $scenes $corner] >= 0} {
    return $corner
  }
  return [lindex $scenes 0]
}

# Worst slack, total negative slack and failing endpoints of one clock at one corner
proc slack_figures {clock corner side} {
  set scene [timing_scene $corner]
  set worst_path [find_timing_paths -path_delay $side -path_group $clock -scenes $scene -group_path_count 1]
  set worst [expr {[llength $worst_path] ? [[lindex $worst_path 0] slack] : 0.0}]
  set total 0.0
  set failing 0
  if {$worst < 0} {
    foreach path [find_timing_paths -path_delay $side -path_group $clock -scenes $scene \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [$path slack]}]
      incr failing
    }
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# Insertion delay and skew of a clock over its register clock pins, macros aside: {corner {mean min max skew pins}}
proc tree_figures {clock corners} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin values} $pins {
    foreach corner $corners {
      if {[dict exists $values $corner]} {
        dict lappend times $corner [dict get $values $corner]
      } elseif {[dict size $values] == 1} {
        dict lappend times $corner [lindex $values 1]
      }
    }
  }
  set figures {}
  dict for {corner list} $times {
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    dict set figures $corner [list [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
      [sta::time_sta_ui [expr {$high - $low}]] [llength $list]]
  }
  return $figures
}

# Write the stage's timing summary: slack per clock and corner, then the trees
proc report_stage_timing {stage corners {with_trees 1}} {
  global clock_names
  set lines {}
  foreach corner $corners {
    foreach clock $clock_names {
      lassign [slack_figures $clock $corner max] setup_worst setup_total setup_failing
      lassign [slack_figures $clock $corner min] hold_worst hold_total hold_failing
      lappend lines [format "%-8s %-8s setup WNS %8.1f TNS %10.1f fail %5d   hold WNS %8.1f TNS %10.1f fail %5d" \
        $corner $clock $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
  }
  if {$with_trees} {
    foreach clock $clock_names {
      set trees [tree_figures $clock $corners]
      foreach corner $corners {
        if {![dict exists $trees $corner]} continue
        lassign [dict get $trees $corner] mean low high skew count
        lappend lines [format "%-8s %-8s insertion mean %6.1f min %6.1f max %6.1f skew %6.1f ps over %d register clock pins" \
          $corner $clock $mean $low $high $skew $count]
      }
    }
  }
  set fd [open [stage_path reports/${stage}_summary.txt] w]
  foreach line $lines {
    puts $line
    puts $fd $line
  }
  close $fd
}

# Count standard cells by flavour, with the share of SLVT
proc flavour_share {} {
  set flavours {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      if {[string match {TAPCELL*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} continue
      dict incr flavours $flavour
      incr cells
    }
  }
  set line "cells $cells by flavour:"
  foreach flavour {L R SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    append line [format " %s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
  }
  return $line
}

# Standard-cell area in um2, taps included, fill and decap aside
proc cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {![string match $pattern [$inst getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Report the hold buffers against the standard-cell area
proc report_hold_cells {stage start_area} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  set total [cell_area]
  set hold [cell_area hold*]
  set line [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 standard-cell area (%.1f um2 before the stage)" \
    $count $hold [expr {100.0 * $hold / $total}] $total $start_area]
  puts $line
  set fd [open [stage_path reports/${stage}_summary.txt] a]
  puts $fd $line
  puts $fd [flavour_share]
  close $fd
}
