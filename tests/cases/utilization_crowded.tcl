# Utilization check case: extra cells past the placement density

source flow/common.tcl

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]

# Add unconnected buffers worth 15% of the core, and fill that must not count
set count [expr {int(0.15 * $core_area / $cell_area)}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master "case_crowd_$i"
}
set fill [[ord::get_db] findMaster FILLER_ASAP7_75t_R]
for {set i 0} {$i < 1000} {incr i} {
  odb::dbInst_create $block $fill "case_fill_$i"
}
puts [format "utilization_crowded: %d buffers (%.1f um2) and 1000 fill cells added" $count [expr {$count * $cell_area}]]
write_db $::env(CASE_OUT)
