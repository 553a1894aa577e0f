# Hold cell check case: hold buffers worth more than 10% of the cell area

source flow/common.tcl

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]

# Sum the cell area the hold check counts
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]]} {
    lappend flops $inst
  }
}

# Put a hold-named buffer in front of the D pin of enough flops to pass 12%
set count [expr {int(ceil(0.12 * $cell_area / (0.88 * $buffer_area)))}]
if {$count > [llength $flops]} {
  error "only [llength $flops] flops for $count buffers"
}
foreach flop [lrange $flops 0 [expr {$count - 1}]] {
  set pin [$flop findITerm D]
  set net [$pin getNet]
  $pin disconnect
  set inst [odb::dbInst_create $block $buffer "hold[expr {900000 + [$flop getId]}]"]
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set padded [odb::dbNet_create $block "case_hold_net_[$flop getId]"]
  [$inst findITerm Y] connect $padded
  $pin connect $padded
}
global_connect
puts [format "hold_padding: %d BUFx16f hold buffers, %.1f um2, in front of D pins" $count [expr {$count * $buffer_area}]]
write_db $::env(CASE_OUT)
