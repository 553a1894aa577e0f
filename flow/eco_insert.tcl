# Rottnest-RSC ECO cell insertion

# Keep the resizer, the swaps and the placer off the spare cells and their nets
proc protect_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set_dont_touch [get_cells -quiet [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set_dont_touch [get_nets -quiet [$net getName]]
    }
    incr count
  }
  puts "ECO: $count spare cells and their nets set dont_touch"
  return $count
}

# Drop the detailed router's pin access points before the global router restores its routes from the guides
# The guides were written at global route, before any access point existed, with each pin on the gcell of its shapes.
# With the access points in the database the router puts a pin on its access point's gcell instead, so that on
# 8_2_route.odb the restored routes missed over a thousand pins (EST-0026, GRT-0304) and the resizer's buffer trees
# stopped at RSZ-0074. The detailed router finds the access points again.
proc clear_access_points {} {
  set pins 0
  set accesses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[llength [$iterm getPrefAccessPoints]]} {
        $iterm clearPrefAccessPoints
        incr pins
      }
    }
    if {[$inst getPinAccessIdx] >= 0} {
      dict set accesses [[$inst getMaster] getName] [$inst getPinAccessIdx] [$inst getMaster]
    }
  }
  set count 0
  dict for {name indices} $accesses {
    dict for {index master} $indices {
      $master clearPinAccess $index
      incr count
    }
  }
  puts "ECO: access points cleared on $pins cell pins and in $count master pin accesses"
}

# Master and location of every cell, fill aside
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Pins of every signal net
proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc flavour_stem {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

# Sort the cells against a snapshot: new, resized (another layout), swapped (a flavour twin) and moved
proc cell_changes {before} {
  set changes [dict create new {} resized {} swapped {} moved {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    if {![dict exists $before $name]} {
      dict lappend changes new $inst
      continue
    }
    lassign [dict get $before $name] old_master x y
    if {$master ne $old_master} {
      if {[flavour_stem $master] eq [flavour_stem $old_master]} {
        dict lappend changes swapped $inst
      } else {
        dict lappend changes resized $inst
        continue
      }
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
      dict lappend changes moved $inst
    }
  }
  return $changes
}

# Legalize the given cells with every other cell locked, then release the locks
proc place_changed {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: placing [dict size $movable] new and resized cells, [llength $locked] cells locked"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "ECO: wires of $count of [llength $nets] touched nets destroyed"
}

proc count_markers {path} {
  set markers 0
  if {[file exists $path]} {
    set fd [open $path]
    foreach line [split [read $fd] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $fd
  }
  return $markers
}

proc signal_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Path class of the pins that a hold cell protects, through later buffers, as the hold-cell report sorts them
proc protected_class {inst} {
  set classes {}
  set frontier [list $inst]
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|HB[0-9])} $master]} {
          lappend frontier $next
        } elseif {$master in {fakeram7_64x256 fakeram7_64x28}} {
          lappend classes sram
        } elseif {$master eq "fakeregfile_64x64"} {
          lappend classes regfile
        } elseif {[[$load getMTerm] getName] eq "SI" || [string match scan_lockup_* [$next getName]]} {
          lappend classes scan
        } else {
          lappend classes rest
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        lappend classes rest
      }
    }
  }
  foreach class {sram regfile scan rest} {
    if {$class in $classes} {
      return $class
    }
  }
  return rest
}

# Buffer each input port whose own net still has a pin over its slew limit
# buffer_ports skips inputs under case analysis, so scan_mode drives the three clock muxes' selects from the port,
# and repair_design leaves that net alone; in run J it reached 338 ps at SS against the 320 ps limit.
proc buffer_slow_input_ports {report} {
  report_check_types -max_slew -violators > $report
  set fd [open $report]
  set text [read $fd]
  close $fd
  set block [ord::get_db_block]
  set buffered 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $text] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] ne "NULL" || ![llength [$net getBTerms]]} continue
    set bterm [lindex [$net getBTerms] 0]
    if {[$bterm getIoType] ne "INPUT"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name port_slew_buffer_[$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name $name
    puts "ECO: $name inserted on [$bterm getName]"
    incr buffered
  }
  return $buffered
}

# Data input ports whose net runs far from the pin to its first cell
# The timing model lumps a port net into its pin's capacitance, so a top driving a long resistive port net times it
# up to 13.9 ps apart from flat timing (buf_addr[49] in run Q, 92 um to a BUFx16f that placement's timing-driven
# repair put there before buffer_ports, which then left the port alone).
proc far_input_ports {limit} {
  set block [ord::get_db_block]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set far {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports || [string match *_rst_n [$bterm getName]]} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {[um $reach] > $limit} {
      lappend far [list $bterm $pin_x $pin_y [um $reach]]
    }
  }
  return $far
}

# Buffer each such port at its pin
proc buffer_far_input_ports {ports} {
  foreach entry $ports {
    lassign $entry bterm x y reach
    set name port_buffer_[$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
      -location [list [um $x] [um $y]] -buffer_name $name
    puts [format "ECO: %s inserted on %s, whose net reached %.1f um from the pin" $name [$bterm getName] $reach]
  }
  return [llength $ports]
}

# Write the new cells with their purpose (hold class, slew, port or setup) and area
proc write_new_cells {path cells_before} {
  set fd [open $path w]
  foreach inst [dict get [cell_changes $cells_before] new] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$inst getName]
    if {[string match hold* $name]} {
      set purpose hold_[protected_class $inst]
    } elseif {[regexp {^(wire|load_slew|max_cap|fanout|port_slew_buffer)} $name]} {
      set purpose slew
    } elseif {[string match port_buffer_* $name]} {
      set purpose port
    } else {
      set purpose setup
    }
    puts $fd [format "%s %s %s %.4f" [$inst getName] [$master getName] $purpose $area]
  }
  close $fd
}

# Worst setup and hold slack of a corner over every path group
proc corner_worst {corner side} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $side -scenes [timing_scene $corner] -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

proc write_figures {path tag corners} {
  set fd [open $path w]
  foreach corner $corners {
    puts $fd [format "%s %s %.1f %.1f" $tag $corner [corner_worst $corner max] [corner_worst $corner min]]
  }
  close $fd
}

# Write the pass's changes against the snapshots as commands that flow/eco_route.tcl applies to the database the pass
# started from: removed, new, resized and moved cells, and every net whose pins changed
proc write_changes {path cells_before nets_before} {
  set block [ord::get_db_block]
  set fd [open $path w]
  set counts [dict create remove 0 create 0 master 0 place 0 net 0 drop 0]
  dict for {name entry} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      puts $fd [list remove $name]
      dict incr counts remove
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $cells_before $name]} {
      puts $fd [list create $name $master $x $y [$inst getOrient]]
      dict incr counts create
      continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y
    if {$master ne $old_master} {
      puts $fd [list master $name $master]
      dict incr counts master
    }
    if {$x != $old_x || $y != $old_y} {
      puts $fd [list place $name $x $y [$inst getOrient]]
      dict incr counts place
    }
  }
  set nets_after [net_snapshot]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      puts $fd [list net $name $pins]
      dict incr counts net
    }
  }
  dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
      puts $fd [list drop $name]
      dict incr counts drop
    }
  }
  close $fd
  puts "ECO: changes written to $path: [join [lmap {kind count} $counts {format {%s %d} $kind $count}] {, }]"
  return $counts
}

# Apply a changes file to the database in memory and return the nets to route again
proc apply_changes {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fd [open $path]
  set lines [split [string trim [read $fd]] "\n"]
  close $fd
  set touched [dict create]
  set placed {}

  # Cells first, so that every pin of a changed net exists
  foreach line $lines {
    set kind [lindex $line 0]
    switch $kind {
      create {
        lassign $line kind name master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed $inst
      }
      master {
        lassign $line kind name master
        set inst [$block findInst $name]
        set old [$inst getMaster]
        $inst swapMaster [$db findMaster $master]
        if {[$old getWidth] != [[$inst getMaster] getWidth]} {
          lappend placed $inst
        }
      }
      place {
        lassign $line kind name x y orient
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        lappend placed $inst
      }
    }
  }

  # Connect every pin of each changed net, then take out removed cells and empty nets
  foreach line $lines {
    if {[lindex $line 0] ne "net"} continue
    lassign $line kind name pins
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    dict set touched $name 1
    foreach pin $pins {
      if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
        set iterm [[$block findInst $inst_name] findITerm $mterm]
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq $name} continue
        if {$old ne "NULL"} {
          dict set touched [$old getName] 1
          $iterm disconnect
        }
        $iterm connect $net
      } else {
        set bterm [$block findBTerm $pin]
        set old [$bterm getNet]
        if {$old ne "NULL" && [$old getName] eq $name} continue
        if {$old ne "NULL"} {
          dict set touched [$old getName] 1
          $bterm disconnect
        }
        $bterm connect $net
      }
    }
  }
  foreach line $lines {
    switch [lindex $line 0] {
      remove {
        set inst [$block findInst [lindex $line 1]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
        odb::dbInst_destroy $inst
      }
    }
  }
  foreach line $lines {
    if {[lindex $line 0] eq "drop"} {
      set net [$block findNet [lindex $line 1]]
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [lindex $line 1]
        odb::dbNet_destroy $net
      }
    }
  }

  # Every net on a placed or moved cell is routed again
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] 1
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  puts "ECO: [llength $lines] changes applied, [llength $placed] cells placed, [llength $nets] nets to route again"
  return $nets
}
