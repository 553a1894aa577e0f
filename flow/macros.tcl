# Rottnest-RSC macro placement

source flow/common.tcl

read_db [stage_path 3_1_floorplan.odb]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# Find the macros by master, in instance name order
proc macros_of {master_name} {
  set found {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}
set states [macros_of fakeram7_64x256]
set tags [macros_of fakeram7_64x28]
set crossings [macros_of fakeregfile_64x64]
foreach {kind list count} [list state $states $ways tag $tags $ways crossing $crossings 6] {
  if {[llength $list] != $count} {
    error "expected $count $kind macros, found [llength $list]"
  }
}

# Snap x to sites and to M5 tracks, y to rows and to M4 tracks
set x_grid 0.432
set y_grid 2.16
proc snap_x {x} {
  global core_west x_grid
  return [expr {$core_west + floor(($x - $core_west) / $x_grid + 1e-6) * $x_grid}]
}
proc snap_y {y} {
  global core_south y_grid
  return [expr {$core_south + floor(($y - $core_south) / $y_grid + 1e-6) * $y_grid}]
}

# Tell whether the signal pins of a placed macro sit on M4 or M5 tracks
proc pins_on_tracks {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin] || [$pin xMax] == [$box xMax]} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set layer M4
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set layer M5
    }
    set offset [dict get {M4 0.012 M5 0.012} $layer]
    set pitch [dict get {M4 0.048 M5 0.048} $layer]
    if {([expr {$centre - [dbu $offset]}] % [dbu $pitch]) != 0} {
      return 0
    }
  }
  return 1
}

# Place on the site grid with pins on tracks, then fix
proc place_on_grid {inst x y orient} {
  global site_width
  set name [$inst getName]
  for {set step 0} {$step < 8} {incr step} {
    set want_x [expr {$x + $step * $site_width}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $want_x $y] -orientation $orient -allow_overlap
    set got [$inst getLocation]
    if {abs([um [lindex $got 0]] - $want_x) < 0.0005 && abs([um [lindex $got 1]] - $y) < 0.0005 && [pins_on_tracks $inst]} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no grid point near ($x, $y) puts the pins of $name on tracks"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# State block: west column mirrored, pins of both columns face the central channel
lassign [macro_size [lindex $states 0]] state_width state_height
set west_column [snap_x [expr {$core_west + $west_strip}]]
set east_column [snap_x [expr {$west_column + $state_width + $central_channel}]]
set channel_west [expr {$west_column + $state_width}]
set channel_east $east_column
set north_row [snap_y [expr {$core_north - $state_height}]]
set south_row [snap_y [expr {$north_row - $state_row_gap - $state_height}]]
# Fill the north row first, west before east, so that three ways leave the south-east quarter to logic; four fill the block
set slots [list [list $west_column $north_row MY] [list $east_column $north_row R0] \
  [list $west_column $south_row MY] [list $east_column $south_row R0]]
foreach inst $states slot [lrange $slots 0 [expr {[llength $states] - 1}]] {
  place_on_grid $inst {*}$slot
}

# Tag macros upright in the channel, centred, with their pin edges (west for R0, east for MY) facing the channel logic
# Turned by 90 degrees, a tag's M4 pins lie 48 nm apart along a horizontal edge, and the router reached them only with a
# via whose cuts broke the V4 spacing rule (run record r06). Two stand stacked at the north end, one at the south row.
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set channel_centre [expr {($channel_west + $channel_east) / 2.0}]
set tag_x [snap_x [expr {$channel_centre - $tag_width / 2.0}]]
set tag_top [snap_y [expr {$core_north - $tag_height}]]
set tag_second [snap_y [expr {$tag_top - $tag_gap - 2 * $macro_halo - $tag_height}]]
set tag_south [snap_y [expr {$south_row + ($tag_width - $tag_height) / 2.0}]]
set slots [list [list $tag_x $tag_top R0] [list $tag_x $tag_second MY] [list $tag_x $tag_south R0]]

# With four ways the south pair mirrors the north pair at the channel's south end
if {$ways == 4} {
  set tag_south $south_row
  set slots [lrange $slots 0 1]
  lappend slots [list $tag_x [expr {$tag_south + $tag_top - $tag_second}] R0] [list $tag_x $tag_south MY]
}
foreach inst $tags slot [lrange $slots 0 [expr {[llength $tags] - 1}]] {
  place_on_grid $inst {*}$slot
}

# Crossing macros in one column inside the east edge, pins facing west
lassign [macro_size [lindex $crossings 0]] crossing_width crossing_height
set crossing_x [snap_x [expr {$core_east - $crossing_inset - $crossing_width}]]
set core_height [expr {$core_north - $core_south}]
set crossing_pitch [expr {min(($core_height - $crossing_height) / 5.0, $crossing_height + 2 * $macro_halo + 2.0)}]
if {$crossing_pitch < $crossing_height + 2 * $macro_halo} {
  error [format "the core (%.1f um tall) is too short for six crossing macros with halos" $core_height]
}
set column_height [expr {5 * $crossing_pitch + $crossing_height}]
set crossing_top [expr {$core_south + ($core_height + $column_height) / 2.0}]
set index 0
foreach inst $crossings {
  set y [snap_y [expr {$crossing_top - $crossing_height - $index * $crossing_pitch}]]
  place_on_grid $inst $crossing_x $y R0
  incr index
}

# Give every macro its halo, stored as margins on each side
set halo [dbu $macro_halo]
foreach inst [macro_insts] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Check the macros lie in the core, on the grid and apart
check_macros
set boxes {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Block the narrow channels between macros softly: rows of a column and macros side by side
set narrow 12.0
set blockages 0
foreach first $boxes {
  foreach second $boxes {
    if {[lindex $first 0] eq [lindex $second 0]} continue
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$x1 > $x0 && $by0 >= $ay1 && [um [expr {$by0 - $ay1}]] < $narrow} {
      set blockage [odb::dbBlockage_create $block $x0 $ay1 $x1 $by0]
      $blockage setSoft
      incr blockages
    }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$y1 > $y0 && $bx0 >= $ax1 && [um [expr {$bx0 - $ax1}]] < $narrow} {
      set blockage [odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1]
      $blockage setSoft
      incr blockages
    }
  }
}
puts "soft placement blockages between macros: $blockages"

# Cut rows under the macros and their halos, then add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts [format "%-40s %-18s %-5s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
save_stage 3_2_macros.odb
