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

# Size the core for the start utilization, 1.3 times as tall as wide
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [expr {sqrt($core_target / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]

# Snap the width to the site and the height to whole rows
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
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
