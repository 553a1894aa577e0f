# Clock tree check case: one cfg_clk register behind eight extra buffers

source flow/common.tcl

read_db $::env(CASE_IN)
read_kit_libs slow
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Pick the first flop of the cfg_clk domain
set flop ""
foreach cell [all_registers -clock [get_clocks cfg_clk] -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match "*DFF*" [[$inst getMaster] getName]] || [string match "SDF*" [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no cfg_clk flop found"
}

# Insert the buffers between its clock net and its clock pin
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set i 0} {$i < 8} {incr i} {
  set inst [odb::dbInst_create $block $buffer "case_detour_$i"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "case_detour_net_$i"]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock_detour: eight buffers in front of [$flop getName]/CLK"
write_db $::env(CASE_OUT)
