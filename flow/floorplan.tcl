# Rottnest-RSC floorplan

source flow/common.tcl

read_db [stage_path 2_scan.odb]
set block [ord::get_db_block]

# Sum the cell and macro area at the start
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "start area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# The core is fixed in sites and rows; the die adds the margin on each side
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, start utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]

save_stage 3_1_floorplan.odb
