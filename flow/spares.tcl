# Rottnest-RSC spare cells

source flow/common.tcl

read_db [stage_path 3_5_pdn.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Rows and what already stands in them: taps, macros with their halos, and the channel blockages
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_busy {row} {
  global obstacles
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  return $spans
}

# Masters of a group in the order they stand, and the group's width, for each kind of grid point
# Only the dense areas' groups hold a flip-flop: the core clock's tree reaches every spare flip-flop, and run I's
# flip-flops on the main grid, some far from any core register, took its insertion from 343 to 361 ps.
set group_masters {}
set group_widths {}
foreach kind {main dense} {
  set masters {}
  set width 0
  foreach {cell count} $spare_mix {
    if {$kind eq "main" && [string match DFF* $cell]} continue
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "spare cells: no master ${cell}_ASAP7_75t_$spare_flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list [string tolower [regsub {x[0-9]+$} $cell ""]] $master]
      incr width [$master getWidth]
    }
  }
  dict set group_masters $kind $masters
  dict set group_widths $kind $width
}

# Find a free span of the group's width in the row nearest a point, searching outward along the row
proc free_x {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set busy [row_busy $row]
  set best ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64} {
    set start [expr {$origin + (($x - $origin) / $site + $step * 4) * $site}]
    set end [expr {$start + $width}]
    if {$start < [$box xMin] || $end > [$box xMax]} continue
    set clear 1
    foreach span $busy {
      if {[lindex $span 0] < $end && [lindex $span 1] > $start} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $start
    }
  }
  return ""
}

# Grid points: the main grid, then the dense areas' points between its columns
set points {}
set pitch_x [dbu $spare_pitch_x]
set pitch_y [dbu $spare_pitch_y]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    lappend points [list $x $y main]
  }
}
foreach area $spare_dense_areas {
  lassign $area ax0 ay0 ax1 ay1
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch_x} {
      if {$x < [dbu $ax0] || $x > [dbu $ax1] || $y < [dbu $ay0] || $y > [dbu $ay1]} continue
      if {[lsearch -exact $points [list $x $y dense]] < 0} {
        lappend points [list $x $y dense]
      }
    }
  }
}

# Place each group in the row nearest its point, or a few rows away
set row_pitch [dbu $row_height]
set groups 0
set skipped 0
set spare_insts {}
set tie_net_list {}
set clock_net [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]
if {$clock_net eq "NULL"} {
  error "spare cells: no core clock net on u_core_clk_mux.u_mux/Y"
}
set report [open [stage_path reports/3_6_spares.txt] w]
foreach point $points {
  lassign $point x y kind
  set masters [dict get $group_masters $kind]
  set group_width [dict get $group_widths $kind]
  set placed ""
  for {set offset 0} {$offset <= $spare_search_rows && $placed eq ""} {incr offset} {
    foreach direction [expr {$offset ? {1 -1} : {1}}] {
      set target [expr {$y + $direction * $offset * $row_pitch}]
      # Rows under the macros are cut, so a height can hold several row segments
      foreach row $rows {
        set box [$row getBBox]
        if {$target < [$box yMin] || $target >= [$box yMax]} continue
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set start [free_x $row $x $group_width]
        if {$start ne ""} {
          set placed [list $row $start]
          break
        }
      }
      if {$placed ne ""} break
    }
  }
  if {$placed eq ""} {
    incr skipped
    continue
  }
  lassign $placed row start
  set group [format "g%03d" $groups]
  incr groups

  # Create the group's cells side by side, fixed, in the row's orientation
  set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
  $tie_net setSigType SIGNAL
  set left $start
  set row_y [lindex [$row getOrigin] 1]
  set counts {}
  foreach entry $masters {
    lassign $entry kind_name master
    dict incr counts $kind_name
    set inst [odb::dbInst_create $block $master spare_${group}_${kind_name}_[dict get $counts $kind_name]]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    # FIRM is DEF's FIXED
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    lappend spare_insts $inst

    # Tie every input low and leave every output open; the flip-flops hang on the core clock's root
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "OUTPUT" && [string match TIELO* [$master getName]]} {
        $iterm connect $tie_net
      }
    }
  }

  lappend tie_net_list $tie_net
  lappend obstacles [list $start [lindex [$row getOrigin] 1] $left [expr {[lindex [$row getOrigin] 1] + $row_pitch}]]
  puts $report [format "%s %-5s (%.3f, %.3f) to (%.3f, %.3f)" $group $kind [um $start] [um $row_y] [um $left] [um [expr {$row_y + $row_pitch}]]]
}

# Count the spare cells by master and their share of the cells so far
set by_master {}
set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr cells
}
set flops [llength [lsearch -all [lmap inst $spare_insts {[$inst getMaster] getName}] DFF*]]
set line [format "spare cells: %d groups, %d with a flip-flop, %d cells (%.2f%% of the %d other cells before placement), %.1f um2; %d grid points left out for lack of room" \
  $groups $flops [llength $spare_insts] [expr {100.0 * [llength $spare_insts] / $cells}] $cells $area $skipped]
puts $line
puts $report $line
dict for {name count} $by_master {
  puts $report "  $name $count"
}
close $report
if {$groups == 0} {
  error "spare cells: no group placed"
}

global_connect
check_supply

# Keep the resizer off the spare cells and their tie nets; a dont-touch flip-flop would stop the tree builder
foreach inst $spare_insts {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_net_list {
  $net setDoNotTouch 1
}
step "done"
save_stage 3_6_spares.odb
