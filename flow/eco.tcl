# Rottnest-RSC ECO on the routed database

source flow/common.tcl
source flow/timing.tcl
source flow/eco_insert.tcl
set_thread_count $::env(FLOW_THREADS)

# Work in the functional mode on the routed database at every corner, then in the shift mode on the result, one corner
# a session, and time the functional mode again at the end. The shift mode's port budgets count from the scan clock's
# mean arrival, and the register that the SDC takes as its reference depends on the corners loaded: with all three,
# r12's shift-mode hold read +2.9 ps where sign-off, one corner at a time, read -5.6 ps at SS on the same wires.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set before_spef [stage_path 8_3_eco_before.spef]
set after_spef [stage_path 8_3_eco_after.spef]
set insert [expr {![info exists ::env(ECO_INSERT)] || $::env(ECO_INSERT)}]
if {$mode eq "func"} {
  foreach old [glob -nocomplain [stage_path reports/8_3_eco_*_cells.txt] [stage_path reports/8_3_eco_*_figures.txt] \
    [stage_path reports/8_3_eco_*_wires.txt]] {
    file delete $old
  }
  read_db [stage_path 8_2_route.odb]
  set sdc $::env(FLOW_SDC)
  set corners {slow typical fast}
  set tag func
  set spef $before_spef
} elseif {$mode in {check guard}} {
  read_db [stage_path 8_3_eco.odb]
  set sdc $::env(FLOW_SDC)
  set corners {slow typical fast}
  set tag func
  set spef $after_spef
} else {
  read_db [stage_path 8_3_eco.odb]
  set sdc $::env(FLOW_SHIFT_SDC)
  set clock_names {scan_clk}
  set corners [list $::env(ECO_CORNER)]
  set tag shift_$::env(ECO_CORNER)
  set spef $after_spef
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
# detailed route of that database then sees every dropped patch as a violation, as the r08 trial did.
proc extract_in_session {db spef} {
  step "extraction of [file tail $db]"
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/extract.tcl \
    > [stage_path logs/8_3_eco_extract_[file rootname [file tail $spef]].log] 2>@1
}
if {$mode eq "func"} {
  extract_in_session [stage_path 8_2_route.odb] $before_spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
# The SDC goes in after the parasitics: its port budgets take the register nearest the mean clock arrival as
# reference, and chosen on wireless timing that register sat 11.5 ps off sign-off's in r12's shift mode at SS.
read_built_sdc $sdc

# Hold the shift mode's outputs also against the scan clock's mean arrival, which a top's budgets count from
# The SDC's reference register takes its early arrival into an output's hold check, 16.7 ps before the mean at FF in
# run Q, and there 18 outputs that kept their margin in sign-off missed hold by up to 3.9 ps in the two-copy check.
if {$mode eq "shift"} {
  set_output_delay -clock scan_clk -min [expr {-[mean_clock_arrival scan_clk]}] -add_delay [all_outputs]
}

# List the nets of the functional paths that a shift-mode hold repair must leave alone, from the functional pass's
# routed wires at every corner: those on a path whose setup slack is below the ECO's setup margin plus a hold buffer's
# delay. In run S a shift-mode hold buffer on the wr_ready port net took functional setup at SS from +11.9 ps to
# -13.2 ps, since the shift mode's SDC does not time that path.
set guard_slack 30
set guard_file [stage_path reports/8_3_eco_func_guard_nets.txt]
if {$mode eq "guard"} {
  set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $guard_slack]
  set names [dict create]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL" || $net eq ""} continue
        # The database's names, which escape a bus index, and no clock net
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
          dict set names [$db_net getName] 1
        }
      }
    }
  }
  set fd [open $guard_file w]
  puts $fd "# nets of the functional paths below $guard_slack ps of setup slack at any corner, [llength $ends] endpoints"
  foreach name [lsort [dict keys $names]] {
    puts $fd $name
  }
  close $fd
  puts [format "ECO, guard: %d endpoints below %d ps of functional setup slack, %d nets listed in %s" \
    [llength $ends] $guard_slack [dict size $names] $guard_file]
  step "done"
  exit
}
set guard_nets [dict create]
if {$mode eq "shift"} {
  set fd [open $guard_file]
  foreach line [split [read $fd] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      dict set guard_nets $line 1
    }
  }
  close $fd
  puts "ECO, $tag: [dict size $guard_nets] nets of functional paths near the setup margin are left alone"
}
proc guarded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::guard_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Time the functional mode on the final wires and leave
if {$mode eq "check"} {
  report_stage_timing 8_3_eco_func_after $corners 0
  write_figures [stage_path reports/8_3_eco_func_after_figures.txt] func $corners
  step "done"
  exit
}
report_stage_timing 8_3_eco_${tag}_before $corners 0
set figures_before [stage_path reports/8_3_eco_${tag}_before_figures.txt]
if {![file exists $figures_before]} {
  write_figures $figures_before $tag $corners
}
set spares [protect_spares]

# Repair only where the routed wires miss a margin, every failing endpoint for setup
# The margins cover the difference between this extraction and sign-off's.
set setup_margin 5
set hold_margin 5
# Shift-mode setup at the scan clock's 10 ns is left to sign-off
set setup_worst [expr {$mode eq "func" ? [sta::time_sta_ui [sta::worst_slack_cmd max]] : 1e6}]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
# Slew is repaired in the functional mode only, since both modes share the wires
set slew_misses [expr {$mode eq "func" ? [sta::max_slew_violation_count] : 0}]
# Port nets are buffered in the functional mode only, before any repair
set port_reach 25
set far_ports [expr {$mode eq "func" ? [far_input_ports $port_reach] : {}}]
puts [format "ECO, %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d pins over their slew limit on the routed wires, %d input ports whose net reaches more than %d um from the pin" \
  $tag $setup_worst $hold_worst $slew_misses [llength $far_ports] $port_reach]
set cell_area_start [cell_area]
# Swap threshold-voltage flavours on the failing paths first: the flavours share their layout, so no wire changes
proc flavour_twin {inst faster} {
  global dont_use_cells
  if {[string match spare_* [$inst getName]]} {
    return ""
  }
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
set inserted 0
# A second pass on the same corner adds its line to the first pass's
set changes_access [expr {[info exists ::env(ECO_AGAIN)] && $::env(ECO_AGAIN) ? "a" : "w"}]
if {$setup_worst < $setup_margin || $hold_worst < $hold_margin || $slew_misses || [llength $far_ports]} {
  step "flavour swaps"
  set repaired 1
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]

  # Take fill out, though none is in yet, and give the router the stored routes, which the database's callbacks
  # expect once cells change
  remove_fillers
  clear_access_points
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
        if {[on_clock_net $inst] || [guarded $inst]} continue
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

  # Insert buffers where the swaps left a path below its margin, then place them and route their nets
  # Setup is repaired in the functional mode only, and hold repair keeps the setup margin there.
  set setup_left [expr {$mode eq "func" ? [sta::time_sta_ui [sta::worst_slack_cmd max]] : 1e6}]
  set hold_left [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$insert && ($setup_left < $setup_margin || $hold_left < $hold_margin || $slew_misses || [llength $far_ports])} {
    step "repair with new cells"
    set failed [catch {
      if {[llength $far_ports]} {
        buffer_far_input_ports $far_ports
        set setup_left [sta::time_sta_ui [sta::worst_slack_cmd max]]
      }
      # Split the nets whose routed wires slow their transitions past the limit, first, since the buffers change
      # setup and hold. In run I a placement buffer drove 186 loads at 385 ps at SS against the 320 ps limit.
      if {$slew_misses} {
        repair_design -slew_margin 5
        puts "ECO, $tag: [sta::max_slew_violation_count] pins over their slew limit after repair_design"
        if {[sta::max_slew_violation_count]} {
          buffer_slow_input_ports [stage_path reports/8_3_eco_${tag}_slew.rpt]
          puts "ECO, $tag: [sta::max_slew_violation_count] pins over their slew limit after the port buffers"
        }
        set setup_left [sta::time_sta_ui [sta::worst_slack_cmd max]]
      }
      if {$setup_left < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -verbose
      }
      # Aim a picosecond above the hold margin for the difference between the estimated and the routed new wires
      if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        if {$mode eq "func"} {
          repair_timing -hold -hold_margin [expr {$hold_margin + 1}] -setup_margin $setup_margin -verbose
        } else {
          # The repair buffers no listed net. Where a miss is left, it runs again on every net, to a picosecond above
          # zero, since a shift-mode hold miss fails sign-off whatever functional setup loses.
          set guarded_nets {}
          foreach name [dict keys $guard_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
              $net setDoNotTouch 1
              lappend guarded_nets $net
            }
          }
          puts "ECO, $tag: [llength $guarded_nets] listed nets found and set dont_touch for the repair"
          repair_timing -hold -hold_margin [expr {$hold_margin + 1}] -verbose
          foreach net $guarded_nets {
            $net setDoNotTouch 0
          }
          if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
            puts [format "ECO, %s: hold %.1f ps with the listed nets left alone, repaired again on every net" \
              $tag [sta::time_sta_ui [sta::worst_slack_cmd min]]]
            repair_timing -hold -hold_margin 1 -verbose
          }
        }
      }
      report_stage_timing 8_3_eco_${tag}_repaired $corners 0
      write_new_cells [stage_path reports/8_3_eco_${tag}_cells.txt] $cells_before
      set inserted [llength [dict get [cell_changes $cells_before] new]]
      step "placement of the changes"
      set changes [cell_changes $cells_before]
      set cells [concat [dict get $changes new] [dict get $changes resized]]
      if {[llength $cells]} {
        place_changed $cells
      }
    } message]
    # Fall back to the flavour swaps alone, from the routed database, if the repair or the route fails
    if {$failed} {
      puts "ECO, $tag: the repair with new cells failed ($message), the pass runs again with flavour swaps only"
      file delete [stage_path reports/8_3_eco_${tag}_cells.txt]
      if {$mode eq "func"} {
        set ::env(ECO_INSERT) 0
        exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/eco.tcl \
          > [stage_path logs/8_3_eco_swaps_only.log] 2>@1
        puts "ECO: the stage ran with flavour swaps only, log in [stage_path logs/8_3_eco_swaps_only.log]"
        exit
      }
      error "ECO, $tag: $message"
    }
  }
  set fd [open [stage_path reports/8_3_eco_${tag}_changes.txt] $changes_access]
  puts $fd "ECO, $tag: $swaps_setup flavour swaps for setup, $swaps_hold for hold, $inserted new cells,\
    $slew_misses pins over the slew limit before"
  close $fd
} else {
  puts "ECO, $tag: no miss on the routed wires, the database passes on unchanged"
  set fd [open [stage_path reports/8_3_eco_${tag}_changes.txt] $changes_access]
  puts $fd "ECO, $tag: no miss on the routed wires, nothing changed"
  close $fd
}
report_hold_cells 8_3_eco_$tag $cell_area_start
if {$mode ne "func"} {
  write_figures [stage_path reports/8_3_eco_${tag}_after_figures.txt] $tag $corners
}

# Apply the pass's changes to the database it started from and route them there, in sessions of their own
# On DRT-1231 the router is started again with the named pin's nets routed again too, up to three times. A router
# ended by a signal is started again as it was: in run N the kernel killed it for memory (14 GB resident, beside a
# second level's ECO), and the stage then went on with flavour swaps only and a worse layout. Each attempt keeps a log
# of its own, and the pass with flavour swaps only writes its logs under _swaps.
proc ended_by_signal {options} {
  set code [dict get $options -errorcode]
  return [expr {[lindex $code 0] eq "CHILDKILLED" || ([lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] > 128)}]
}
proc route_session {tag base changes} {
  set pins {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log [stage_path logs/8_3_eco_${tag}[expr {$::insert ? "" : "_swaps"}]_route_$attempt.log]
    set ::env(ECO_BASE) $base
    set ::env(ECO_CHANGES) $changes
    set ::env(ECO_TAG) $tag
    set ::env(ECO_EXTRA_PINS) [join $pins " "]
    if {![catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/eco_route.tcl > $log 2>@1} \
      message options]} {
      puts "ECO, $tag: changes routed, log in $log"
      return 1
    }
    if {[ended_by_signal $options]} {
      puts "ECO, $tag: attempt $attempt ended by a signal ([dict get $options -errorcode]), log in $log; the router starts again"
      if {$attempt == 3} {
        error "ECO, $tag: the router was ended by a signal in three attempts"
      }
      continue
    }
    set fd [open $log]
    set text [read $fd]
    close $fd
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      puts "ECO, $tag: routing the changes failed, log in $log"
      return 0
    }
    lappend pins $pin
    puts "ECO, $tag: attempt $attempt stopped at $pin without an access point"
  }
  return 0
}

if {$repaired} {
  set start_db [stage_path [expr {$mode eq "func" ? "8_2_route.odb" : "8_3_eco.odb"}]]
  set changes_file [stage_path 8_3_eco_${tag}_changes.tcl]
  set counts [write_changes $changes_file $cells_before $nets_before]
  step "changes applied to [file tail $start_db] and routed"
  if {![route_session $tag $start_db $changes_file]} {
    if {!$insert} {
      error "ECO, $tag: the flavour swaps alone could not be applied"
    }
    puts "ECO, $tag: the route of the new cells failed, the pass runs again with flavour swaps only"
    file delete [stage_path reports/8_3_eco_${tag}_cells.txt]
    set ::env(ECO_INSERT) 0
    if {$mode eq "func"} {
      exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/eco.tcl \
        > [stage_path logs/8_3_eco_swaps_only.log] 2>@1
      puts "ECO: the stage ran with flavour swaps only, log in [stage_path logs/8_3_eco_swaps_only.log]"
      exit
    }
    error "ECO, $tag: the route of the new cells failed"
  }
  if {[dict get $counts net] || [dict get $counts create] || [dict get $counts place]} {
    set fd [open [stage_path reports/8_3_eco_${tag}_wires.txt] w]
    puts $fd "changes routed: [join [lmap {kind count} $counts {format {%s %d} $kind $count}] {, }]"
    close $fd
  }
} else {
  step "done"
  save_stage 8_3_eco.odb
}
if {$mode ne "func"} {
  exit
}

# Run a pass of this script in a session of its own
proc eco_session {mode corner log} {
  set ::env(ECO_MODE) $mode
  set ::env(ECO_CORNER) $corner
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/eco.tcl > $log 2>@1
}

# Extract the new wires, or take the old parasitics where no wire changed
proc refresh_parasitics {tag} {
  global before_spef after_spef
  set marker [stage_path reports/8_3_eco_${tag}_wires.txt]
  if {[file exists $marker]} {
    extract_in_session [stage_path 8_3_eco.odb] $after_spef
    file delete $marker
  } elseif {![file exists $after_spef] || [file mtime $after_spef] < [file mtime $before_spef]} {
    file copy -force $before_spef $after_spef
  }
}

# Repeat for hold in the shift mode, in a session of its own for each corner
# A pass that inserts cells changes wires, so the corner is timed again on a fresh extraction.
refresh_parasitics func
step "functional paths that the shift mode leaves alone"
eco_session guard "" [stage_path logs/8_3_eco_guard.log]
foreach corner {slow typical fast} {
  set log [stage_path logs/8_3_eco_shift_$corner.log]
  step "shift mode at the $corner corner"
  set failed [catch {eco_session shift $corner $log} message options]
  if {$failed && [ended_by_signal $options]} {
    puts "ECO: shift mode at the $corner corner ended by a signal ([dict get $options -errorcode]), started again"
    set log [stage_path logs/8_3_eco_shift_${corner}_2.log]
    set failed [catch {eco_session shift $corner $log}]
  }
  if {$failed} {
    puts "ECO: shift mode at the $corner corner failed with new cells, again with flavour swaps only"
    set ::env(ECO_INSERT) 0
    eco_session shift $corner [stage_path logs/8_3_eco_shift_${corner}_swaps_only.log]
    set ::env(ECO_INSERT) $insert
  }
  puts "ECO: shift mode at the $corner corner done, log in $log"
  if {[file exists [stage_path reports/8_3_eco_shift_${corner}_wires.txt]]} {
    refresh_parasitics shift_$corner
    set ::env(ECO_INSERT) 0
    set ::env(ECO_AGAIN) 1
    eco_session shift $corner [stage_path logs/8_3_eco_shift_${corner}_again.log]
    set ::env(ECO_AGAIN) 0
    set ::env(ECO_INSERT) $insert
  }
}

# Time the functional mode on the final wires
step "functional timing after the ECO"
eco_session check "" [stage_path logs/8_3_eco_check.log]

# Summarize slack before and after by mode and corner, and the new cells by purpose
proc read_figures {pattern} {
  set figures [dict create]
  foreach path [glob -nocomplain [stage_path reports/$pattern]] {
    set fd [open $path]
    foreach line [split [string trim [read $fd]] "\n"] {
      lassign $line tag corner setup hold
      regsub {_(slow|typical|fast)$} $tag {} mode_name
      dict set figures "$mode_name $corner" [list $setup $hold]
    }
    close $fd
  }
  return $figures
}
set before [read_figures 8_3_eco_*_before_figures.txt]
set after [read_figures 8_3_eco_*_after_figures.txt]
set lines [list [format "%-6s %-8s %12s %12s %12s %12s" mode corner "setup before" "setup after" "hold before" "hold after"]]
foreach mode_name {func shift} {
  foreach corner {slow typical fast} {
    set key "$mode_name $corner"
    lassign [expr {[dict exists $before $key] ? [dict get $before $key] : {nan nan}}] setup_before hold_before
    lassign [expr {[dict exists $after $key] ? [dict get $after $key] : {nan nan}}] setup_after hold_after
    lappend lines [format "%-6s %-8s %12s %12s %12s %12s" $mode_name $corner $setup_before $setup_after $hold_before $hold_after]
  }
}
lappend lines "" "slack in ps, worst over every path group; the shift mode's setup is against the scan clock's 10 ns"
set added [dict create]
foreach path [glob -nocomplain [stage_path reports/8_3_eco_*_cells.txt]] {
  set pass [regsub {^8_3_eco_(.*)_cells\.txt$} [file tail $path] {\1}]
  set fd [open $path]
  foreach line [split [string trim [read $fd]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master purpose area
    dict update added $purpose entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
      set entry [list [incr count] [expr {$total + $area}]]
    }
  }
  close $fd
}
lappend lines "" [format "%-14s %6s %10s" "new cells" count "area um2"]
set count_all 0
set area_all 0.0
foreach purpose [lsort [dict keys $added]] {
  lassign [dict get $added $purpose] count area
  lappend lines [format "%-14s %6d %10.2f" $purpose $count $area]
  incr count_all $count
  set area_all [expr {$area_all + $area}]
}
lappend lines [format "%-14s %6d %10.2f" total $count_all $area_all]
foreach path [lsort [glob -nocomplain [stage_path reports/8_3_eco_*_changes.txt]]] {
  set fd [open $path]
  lappend lines [string trim [read $fd]]
  close $fd
}
lappend lines [format "stage time %d s" [expr {[clock seconds] - $stage_start}]]
set fd [open [stage_path reports/8_3_eco_summary.txt] w]
foreach line $lines {
  puts $line
  puts $fd $line
}
close $fd
step "done"
