# Rottnest-RSC M7 reservation

source flow/common.tcl

read_db [stage_path 3_3_pins.odb]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $reserve_layer]

# Block M7 in vertical stripes from the west core edge, clipped at the east core edge
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set covered 0.0
set stripes 0
for {set x [expr {$core_west + $reserve_offset}]} {$x < $core_east} {set x [expr {$x + $reserve_pitch}]} {
  set x_end [expr {min($x + $reserve_width, $core_east)}]
  odb::dbObstruction_create $block $layer [dbu $x] [$die yMin] [dbu $x_end] [$die yMax]
  set covered [expr {$covered + $x_end - $x}]
  incr stripes
}
puts [format "%s reserved in %d stripes, %.2f of %.2f um (%.1f%% of the core width)" \
  $reserve_layer $stripes $covered [expr {$core_east - $core_west}] [expr {100.0 * $covered / ($core_east - $core_west)}]]

save_stage 3_4_reserve.odb
