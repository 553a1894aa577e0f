# Start and end utilization

source flow/config.tcl

set name utilization
set start_path [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/rsc/3_1_floorplan.odb"}]
set end_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rsc/final.odb"}]
set start_tolerance 0.01

# Count cells, taps and macros over the core, leaving out fill and decaps
proc utilization {path} {
  global name
  if {![file exists $path]} {
    puts "FAIL $name - cannot run: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  set count [dict create cells 0 taps 0 macros 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
      set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      set kind fill
    } else {
      set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    dict incr count $kind
  }
  set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
  set share [expr {$used / $core_area}]
  puts [format "%s: %s core %.1f um2, cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2), fill and decaps %d (%.1f um2, not counted)" \
    $name $path $core_area [dict get $count cells] [dict get $area cells] [dict get $count taps] [dict get $area taps] \
    [dict get $count macros] [dict get $area macros] [dict get $count fill] [dict get $area fill]]
  puts [format "%s: %s utilization %.2f%%" $name [file tail $path] [expr {100 * $share}]]
  odb::dbDatabase_destroy $db
  return $share
}

set start [utilization $start_path]
set end [utilization $end_path]

# Judge the start against the plan and the end against the placement density
set figure [format "start %.1f%%, end %.1f%%" [expr {100 * $start}] [expr {100 * $end}]]
set failures {}
if {abs($start - $start_utilization) > $start_tolerance} {
  lappend failures [format "start is not within %.0f%% of the planned %.0f%%" [expr {100 * $start_tolerance}] [expr {100 * $start_utilization}]]
}
if {$end > $place_density} {
  lappend failures [format "end is over the placement density of %.0f%%" [expr {100 * $place_density}]]
}
if {[llength $failures]} {
  puts "FAIL $name $figure [join $failures {, }]"
  exit 1
}
puts "PASS $name $figure (cells, taps and macros over the core; fill and decaps left out)"
