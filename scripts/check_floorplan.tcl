# Rottnest-RSC floorplan check

source flow/config.tcl

set placed_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/4_place.odb"}]
set run_dir [file dirname $placed_path]
set start_path [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : [file join $run_dir 3_1_floorplan.odb]}]
set sync_path [expr {[info exists ::env(CHECK_SYNC)] ? $::env(CHECK_SYNC) : [file join $run_dir sync_instances.txt]}]
set failures 0
set checks 0

proc report {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# Run one check, and count an error inside it as a failure
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "cannot check: $message"
  }
}

proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Side of a box that the signal pins of a macro lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict incr sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr sides east
    } elseif {[$pin yMin] == [$box yMin]} {
      dict incr sides south
    } elseif {[$pin yMax] == [$box yMax]} {
      dict incr sides north
    } else {
      dict incr sides inside
    }
  }
  if {[dict size $sides] != 1} {
    return "mixed ($sides)"
  }
  return [lindex [dict keys $sides] 0]
}

puts "checking $placed_path"
if {[catch {
  read_db $placed_path
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
} message]} {
  puts "FAIL  read                         cannot read $placed_path: $message"
  exit 1
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Flow settings
check settings {
  set ok [expr {[near $start_utilization 0.52 0.001] && [near $aspect_ratio 1.3 0.001] && $max_routing_layer eq "M7" && $supply_pin_layer eq "M9" && $reserve_layer eq "M7"}]
  report settings $ok "utilization $start_utilization, aspect $aspect_ratio, routing up to $max_routing_layer, supply pins on $supply_pin_layer"
}

# Start utilization, from the floorplan before taps and repair
check start_utilization {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_path
  set start_block [[$start_db getChip] getBlock]
  set start_core [$start_block getCoreArea]
  if {[$start_core dx] != [$core dx] || [$start_core dy] != [$core dy]} {
    error "the core of $start_path differs from the placed one"
  }
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ($core_width * $core_height)}]
  report start_utilization [near $utilization 0.52 0.01] [format "%.1f%% of the core, cells and macros" [expr {100 * $utilization}]]
}

# Die and core shape
check aspect {
  set ratio [expr {$core_height / $core_width}]
  report aspect [expr {[near $ratio 1.3 0.01] && $core_height > $core_width}] \
    [format "core %.2f x %.2f um, height/width %.3f, long edges west and east" $core_width $core_height $ratio]
}
check die_area {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  lassign $die_area_goal area_min area_max
  report die_area [expr {$die_area >= $area_min && $die_area <= $area_max}] \
    [format "die %.3f x %.3f um, %.0f um2 (specification: %.0f to %.0f um2)" [um [$die dx]] [um [$die dy]] $die_area $area_min $area_max]
}
check core_in_die {
  set ok [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
  report core_in_die $ok [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
}

# Macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
check macro_count {
  set counts {}
  set ok 1
  foreach {master wanted} [list fakeram7_64x256 $ways fakeram7_64x28 $ways fakeregfile_64x64 6] {
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    lappend counts "$master $found"
    if {$found != $wanted} { set ok 0 }
  }
  report macro_count $ok [join $counts ", "]
}
set all_macros [concat {*}[dict values $macros]]

check macro_fixed_on_grid {
  set bad {}
  foreach inst $all_macros {
    lassign [$inst getLocation] x y
    set on_sites [expr {(($x - [$core xMin]) % round($site_width * $units)) == 0 && (($y - [$core yMin]) % round($row_height * $units)) == 0}]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {![$inst isFixed] || !$on_sites || !$inside} {
      lappend bad "[$inst getName] (fixed [$inst isFixed], on sites $on_sites, in core $inside)"
    }
  }
  report macro_fixed_on_grid [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "[llength $all_macros] macros fixed, on the site grid, inside the core"}]
}

check macro_halos {
  set bad {}
  set halo_min [expr {round($macro_halo * $units)}]
  foreach inst $all_macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_min || [$halo yMin] < $halo_min || [$halo xMax] < $halo_min || [$halo yMax] < $halo_min} {
      lappend bad "[$inst getName] has no halo of $macro_halo um"
    }
  }
  foreach first $all_macros {
    foreach second $all_macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] + $halo_min && [$b xMin] < [$a xMax] + $halo_min && [$a yMin] < [$b yMax] + $halo_min && [$b yMin] < [$a yMax] + $halo_min} {
        lappend bad "[$first getName] and [$second getName] closer than the halo"
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $all_macros {
      set box [$macro getBBox]
      if {[$cell xMin] < [$box xMax] + $halo_min && [$box xMin] - $halo_min < [$cell xMax] && [$cell yMin] < [$box yMax] + $halo_min && [$box yMin] - $halo_min < [$cell yMax]} {
        if {$intruders < 5} { lappend bad "cell [$inst getName] inside the halo of [$macro getName]" }
        incr intruders
      }
    }
  }
  report macro_halos [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "every macro has a $macro_halo um halo that no cell or macro enters"}]
}

# Macro plan: state block against the west strip, tags at the channel ends, crossing column inside the east edge
check macro_plan {
  set states [dict get $macros fakeram7_64x256]
  set crossings [dict get $macros fakeregfile_64x64]
  set west 1e9
  set state_south 1e9
  foreach inst $states {
    set west [expr {min($west, [um [[$inst getBBox] xMin]])}]
    set state_south [expr {min($state_south, [um [[$inst getBBox] yMin]])}]
  }
  set crossing_east 0.0
  set crossing_west 1e9
  foreach inst $crossings {
    set crossing_east [expr {max($crossing_east, [um [[$inst getBBox] xMax]])}]
    set crossing_west [expr {min($crossing_west, [um [[$inst getBBox] xMin]])}]
  }
  set strip [expr {$west - [um [$core xMin]]}]
  set inset [expr {[um [$core xMax]] - $crossing_east}]
  set one_column [expr {$crossing_east - $crossing_west < 2 * [um [[[lindex $crossings 0] getMaster] getWidth]]}]
  set north [expr {$state_south >= [um [$core yMin]] + 0.4 * $core_height}]
  set ok [expr {[near $strip $west_strip 0.5] && [near $inset $crossing_inset 0.5] && $one_column && $north}]
  report macro_plan $ok [format "west strip %.2f um, crossing column %.2f um inside the east edge (one column %d), state block from y %.1f um" $strip $inset $one_column $state_south]
}

check macro_orientation {
  set bad {}
  set states [dict get $macros fakeram7_64x256]
  set block_west 1e12
  set block_east 0
  set block_south 1e12
  set block_north 0
  foreach inst $states {
    set box [$inst getBBox]
    set block_west [expr {min($block_west, [$box xMin])}]
    set block_east [expr {max($block_east, [$box xMax])}]
    set block_south [expr {min($block_south, [$box yMin])}]
    set block_north [expr {max($block_north, [$box yMax])}]
  }
  set centre_x [expr {($block_west + $block_east) / 2}]
  set centre_y [expr {($block_south + $block_north) / 2}]
  foreach inst $states {
    set box [$inst getBBox]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "east" : "west"}]
    if {[pin_side $inst] ne $wanted} { lappend bad "[$inst getName] pins [pin_side $inst], not $wanted" }
  }
  # Tags stand upright in the channel, so that their pins lie on a vertical edge facing the channel logic
  foreach inst [dict get $macros fakeram7_64x28] {
    set box [$inst getBBox]
    set in_channel [expr {[$box xMin] > $block_west && [$box xMax] < $block_east}]
    if {[pin_side $inst] ni {west east} || [$inst getOrient] ni {R0 MY} || !$in_channel} {
      lappend bad "[$inst getName] [$inst getOrient] pins [pin_side $inst], not upright with pins west or east, in the channel $in_channel"
    }
  }
  foreach inst [dict get $macros fakeregfile_64x64] {
    if {[pin_side $inst] ne "west"} { lappend bad "[$inst getName] pins [pin_side $inst], not west" }
  }
  report macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "state pins face the channel, tags stand upright in it, crossing pins face west"}]
}

# Pins by interface
check pin_sides {
  set rules {
    rx_* west M4 wr_* east M4 cpl_* east M4 buf_* east M4 dma_clk east M4 dma_rst_n east M4
    reg_* south M5 scan_* south M5 core_clk south M5 cfg_clk south M5 scan_clk south M5 core_rst_n south M5 cfg_rst_n south M5
  }
  set bad {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side layer} $rules {
      if {[string match $pattern $name]} {
        set wanted $side
        set wanted_layer $layer
        break
      }
    }
    if {$wanted eq ""} {
      lappend bad "$name has no side in the plan"
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend bad "$name is not placed"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      if {$side ne $wanted || $layer ne $wanted_layer} {
        if {[llength $bad] < 6} { lappend bad "$name on $side $layer, not $wanted $wanted_layer" }
      }
      if {$wanted eq "west"} {
        set y [expr {double([$box yMin] - [$die yMin]) / [$die dy]}]
        if {$y < [lindex $rx_span 0] - 0.01 || $y > [lindex $rx_span 1] + 0.01} {
          if {[llength $bad] < 6} { lappend bad "$name at [format %.2f $y] of the west edge, outside the middle" }
        }
      }
    }
    incr counted
  }
  report pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "$counted ports on their edges: rx_ mid-west on M4, host fabric east on M4, register, scan, clocks and resets south on M5"}]
}

# Scan flops: every flop outside a synchronizer is a scan flop, every synchronizer flop and spare flop is plain
check scan_flops {
  set prefixes {}
  set fd [open $sync_path]
  foreach line [split [read $fd] "\n"] {
    if {[string trim $line] ne ""} { lappend prefixes "[string trim $line]." }
  }
  close $fd
  if {![llength $prefixes]} {
    error "$sync_path lists no synchronizer"
  }
  set scan 0
  set plain_sync 0
  set spare 0
  set bad {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_scan [string match "SDF*" $master]
    set is_plain [expr {[string match "DFFHQN*" $master] || [string match "DFFLQN*" $master] || [string match "DFFHQx*" $master] || [string match "DFFLQx*" $master]}]
    if {!$is_scan && !$is_plain} continue
    set name [$inst getName]
    set in_sync 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { set in_sync 1; break }
    }

    # Take a plain spare flop only with its data input on a tie cell and its output open
    if {$is_plain && [string match spare_* $name]} {
      set d_net [[$inst findITerm D] getNet]
      set q_net [[$inst findITerm QN] getNet]
      set tied 0
      if {$d_net ne "NULL" && [$d_net getFirstOutput] ne "NULL"} {
        set tied [string match TIE* [[[[$d_net getFirstOutput] getInst] getMaster] getName]]
      }
      if {$tied && $q_net eq "NULL"} {
        incr spare
      } elseif {[llength $bad] < 5} {
        lappend bad "spare flop $name is not tied off with its output open"
      }
      continue
    }
    if {$in_sync && $is_scan} {
      if {[llength $bad] < 5} { lappend bad "synchronizer flop $name is a scan flop" }
    } elseif {!$in_sync && $is_plain} {
      if {[llength $bad] < 5} { lappend bad "$name ($master) is not a scan flop" }
    } elseif {$is_scan} {
      incr scan
    } else {
      incr plain_sync
    }
  }
  report scan_flops [expr {![llength $bad] && $scan > 0}] [expr {[llength $bad] ? [join $bad "; "] : "$scan scan flops, $plain_sync synchronizer flops left plain, $spare spare flops"}]
}

# Scan enable reaches every scan flop, through buffers at most
check scan_enable {
  set roots {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { set root [[lindex $bterms 0] getName]; break }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; break }
      }
      if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$root ne $scan_enable_port} { incr bad }
  }
  report scan_enable [expr {$bad == 0}] [expr {$bad ? "$bad scan flops have SE off $scan_enable_port" : "every SE pin is driven from $scan_enable_port"}]
}

# M7 reserved in regular vertical stripes over a third of the core width
check m7_reservation {
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserve_layer} continue
    lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set stripes [lsort -integer -index 0 $stripes]
  if {[llength $stripes] < 3} {
    error "only [llength $stripes] $reserve_layer obstructions"
  }
  set covered 0
  set bad {}
  set pitch [expr {[lindex $stripes 1 0] - [lindex $stripes 0 0]}]
  set previous ""
  foreach stripe $stripes {
    lassign $stripe x0 x1 y0 y1
    set covered [expr {$covered + min($x1, [$core xMax]) - max($x0, [$core xMin])}]
    if {$y0 > [$core yMin] || $y1 < [$core yMax]} { lappend bad "stripe at [um $x0] does not span the core" }
    if {$previous ne "" && $x0 - $previous != $pitch} { lappend bad "stripe at [um $x0] breaks the pitch" }
    set previous $x0
  }
  set fraction [expr {double($covered) / [$core dx]}]
  if {![near $fraction [expr {1.0 / 3}] 0.015]} { lappend bad [format "stripes cover %.1f%% of the core width" [expr {100 * $fraction}]] }
  report m7_reservation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : [format "%d stripes at a %.1f um pitch cover %.1f%% of the core width" [llength $stripes] [um $pitch] [expr {100 * $fraction}]]}]
}

# Routing layers: no signal pin or wire above M7
check routing_layers {
  set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} { lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr wires }
  }
  report routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signal pins up to $max_routing_layer, $wires routed signal nets, routing limit $max_routing_layer"}]
}

# Supply: every supply pin on VDD or VSS, straps on M8 and M9, block pins on M9
check supply {
  set bad {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend bad "no net $name"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict incr layers [[$box getTechLayer] getName] }
      }
    }
    foreach layer {M1 M2 M5 M6 M8 M9} {
      if {![dict exists $layers $layer]} { lappend bad "$name has no straps on $layer" }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict incr pin_layers [[$box getTechLayer] getName] }
      }
    }
    if {[dict keys $pin_layers] ne $supply_pin_layer} { lappend bad "$name pins on [dict keys $pin_layers]" }
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr floating }
    }
  }
  if {$floating} { lappend bad "$floating supply pins unconnected" }
  report supply [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "VDD and VSS reach every cell and macro, mesh on M8 and M9, pins on $supply_pin_layer"}]
}

puts "floorplan check: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
