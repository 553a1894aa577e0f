# Rottnest-RSC ECO on the routed database

source flow/common.tcl
source flow/timing.tcl
set_thread_count $::env(FLOW_THREADS)

# Work in the functional mode on the routed database at every corner, then in the shift mode on the result, one corner
# a session. The shift mode's port budgets count from the scan clock's mean arrival, and the register that the SDC
# takes as its reference depends on the corners loaded: with all three, r12's shift-mode hold read +2.9 ps where
# sign-off, one corner at a time, read -5.6 ps at SS on the same wires.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set spef [stage_path 8_3_eco_before.spef]
if {$mode eq "func"} {
  read_db [stage_path 8_2_route.odb]
  set sdc $::env(FLOW_SDC)
  set corners {slow typical fast}
  set tag func
} else {
  read_db [stage_path 8_3_eco.odb]
  set sdc $::env(FLOW_SHIFT_SDC)
  set clock_names {scan_clk}
  set corners [list $::env(ECO_CORNER)]
  set tag shift_$::env(ECO_CORNER)
}
read_corner_libs $corners
set_flow_rc
set_dont_use_cells
set block [ord::get_db_block]

# Use the global route stage's layers and track reserve
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

# Extract the routed wires in a session of its own and time them at every corner
# Extraction drops the router's min-area patches from the wires it reads (124,886 on r11's routed database), and a
# detailed route of that database then sees every dropped patch as a violation, as the r08 trial did. Flavour swaps
# change no wire, so the shift-mode pass reads the same parasitics.
if {$mode eq "func"} {
  step "extraction"
  set ::env(EXTRACT_DB) [stage_path 8_2_route.odb]
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/extract.tcl > [stage_path logs/8_3_eco_extract.log] 2>@1
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
# The SDC goes in after the parasitics: its port budgets take the register nearest the mean clock arrival as
# reference, and chosen on wireless timing that register sat 11.5 ps off sign-off's in r12's shift mode at SS.
read_built_sdc $sdc
report_stage_timing 8_3_eco_${tag}_before $corners 0

# Repair only where the routed wires miss a margin, every failing endpoint for setup
# The margins cover the difference between this extraction and sign-off's.
set setup_margin 5
set hold_margin 5
# Shift-mode setup at the scan clock's 10 ns is left to sign-off
set setup_worst [expr {$mode eq "func" ? [sta::time_sta_ui [sta::worst_slack_cmd max]] : 1e6}]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO, %s: worst setup slack %.1f ps, worst hold slack %.1f ps on the routed wires" $tag $setup_worst $hold_worst]
set cell_area_start [cell_area]
# Swap threshold-voltage flavours on the failing paths: the flavours share their layout, so no wire changes
# The resizer's repair with new buffers stopped on a net whose global route missed three of its pins (RSZ-0074 in
# run D, with stored routes, fresh routes and placement estimates alike), so the stage keeps to swaps.
proc flavour_twin {inst faster} {
  global dont_use_cells
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $name]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($faster ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set twin "$stem[lindex $order $index]"
  foreach pattern $dont_use_cells {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return [[ord::get_db] findMaster $twin]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Cells on a path, launching register and endpoint aside
proc path_insts {path_end} {
  set insts {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end-1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && $inst ne "" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

set slvt_limit 0.24
set swaps_setup 0
set swaps_hold 0
set repaired 0
if {$setup_worst < $setup_margin || $hold_worst < $hold_margin} {
  step "flavour swaps"
  set repaired 1

  # Give the router its routes, which the database's callbacks expect once cells change
  global_route -congestion_report_file [stage_path reports/8_3_eco_congestion.rpt]
  global_route -start_incremental

  # Speed up the cells of the failing setup paths, worst first, inside the SLVT limit
  for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if {![llength $ends]} break
    set swapped 0
    # Take every path's cells before the first swap, which clears the timer's paths
    set cell_lists [lmap path_end $ends {path_insts $path_end}]
    foreach insts $cell_lists {
      foreach inst $insts {
        if {[on_clock_net $inst]} continue
        set twin [flavour_twin $inst 1]
        if {$twin eq "" || $twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
      }
    }
    set share [slvt_share]
    incr swaps_setup $swapped
    puts [format "ECO: setup round %d, %d paths below the margin, %d cells made faster, worst %.1f ps, SLVT %.1f%%" \
      $round [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {100 * $share}]]
    if {!$swapped || $share > $slvt_limit} break
  }

  # Slow down a cell of each failing hold path where setup keeps its margin
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    if {![llength $ends]} break
    set swapped 0
    # Take every path's cells before the first swap: a swap and the setup test after it clear the timer's paths, and
    # reading a cleared path crashed the session (r12's shift mode at SS, sta::Path::vertex)
    set cell_lists [lmap path_end $ends {path_insts $path_end}]
    foreach insts $cell_lists {
      foreach inst [lreverse $insts] {
        if {[on_clock_net $inst]} continue
        set twin [flavour_twin $inst 0]
        if {$twin eq "" || $twin eq "NULL"} continue
        set setup_before [sta::worst_slack_cmd max]
        set master [$inst getMaster]
        $inst swapMaster $twin
        # Keep the swap if setup keeps its margin or gets no worse. In the shift mode the worst setup path, from a port
        # at 3 ns of the scan clock's 10 ns, runs through the same port buffers as the hold misses, so a test for any
        # loss at all rejected every swap there (r12's buf_addr paths).
        set setup_after [sta::worst_slack_cmd max]
        if {$setup_after < $setup_before && [sta::time_sta_ui $setup_after] < $setup_margin} {
          $inst swapMaster $master
          continue
        }
        incr swapped
        break
      }
    }
    incr swaps_hold $swapped
    puts [format "ECO: hold round %d, %d paths below the margin, %d cells made slower, worst hold %.1f ps" \
      $round [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {!$swapped} break
  }
  report_stage_timing 8_3_eco_${tag}_swapped $corners 0
  set fd [open [stage_path reports/8_3_eco_${tag}_changes.txt] w]
  puts $fd "ECO, $tag: $swaps_setup flavour swaps for setup, $swaps_hold for hold, no wire changed"
  close $fd
} else {
  puts "ECO, $tag: no miss on the routed wires, the database passes on unchanged"
  set fd [open [stage_path reports/8_3_eco_${tag}_changes.txt] w]
  puts $fd "ECO, $tag: no miss on the routed wires, nothing changed"
  close $fd
}
report_hold_cells 8_3_eco_$tag $cell_area_start

step "done"
save_stage 8_3_eco.odb

# Repeat for hold in the shift mode, in a session of its own for each corner
if {$mode eq "func"} {
  set ::env(ECO_MODE) shift
  foreach corner {slow typical fast} {
    set ::env(ECO_CORNER) $corner
    set log [stage_path logs/8_3_eco_shift_$corner.log]
    exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/eco.tcl > $log 2>@1
    puts "ECO: shift mode at the $corner corner done, log in $log"
  }
}
