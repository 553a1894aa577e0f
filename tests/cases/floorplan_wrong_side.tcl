# Floorplan check case: crossing macro and MAC pin on the wrong side, die too wide, a spare flop wired

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Mirror the first crossing macro so that its pins face east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "mirrored [$inst getName]"
    break
  }
}

# Move rx_tvalid to the east edge
set die [$block getDieArea]
set x [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
set y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron] / 2}]
place_pin -pin_name rx_tvalid -layer M4 -location [list $x $y] -pin_size {0.024 0.024} -force_to_die_boundary
puts "moved rx_tvalid to the east edge"

# Widen the die by 10 um, past the specification's area
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * [$block getDbUnitsPerMicron]}] [$die yMax]]
puts "widened the die by 10 um"

# Wire a spare flop's output to its own data input
set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_*_dffhqn_* [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "no spare flop"
}
set net [odb::dbNet_create $block spare_case_loop]
[[$spare findITerm D] getNet] setDoNotTouch 0
[$spare findITerm D] disconnect
[$spare findITerm D] connect $net
[$spare findITerm QN] connect $net
puts "wired [$spare getName]/QN to its data input"

write_db $::env(CASE_OUT)
