# Scan chains stitched in scratch for the shift simulation

source flow/common.tcl

set case_in $::env(CASE_IN)
set case_out $::env(CASE_OUT)
set chain_count 8

read_db $case_in
read_kit_libs slow
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops of each domain in serpentine order, 10 um rows
set order {}
foreach clock {core_clk dma_clk cfg_clk} {
  set rows {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int([um $y] / 10.0)}] [list $x $inst $clock]
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set flops [lsort -integer -index 0 [dict get $rows $row]]
    if {$row % 2} {
      set flops [lreverse $flops]
    }
    foreach flop $flops {
      lappend order [lrange $flop 1 2]
    }
  }
  puts "stitch: $clock has [llength [all_registers -clock [get_clocks $clock] -edge_triggered -cells]] registers"
}
set total [llength $order]
puts "stitch: $total scan flops into $chain_count chains"

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {new old} {
  lassign [$old getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
}

# Stitch each chain, with a lockup latch where the domain changes
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set definition [open $::env(CASE_CHAINS) w]
puts $definition "# chain index, scan_in port, scan_out port, then each cell in shift order"
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  puts $definition "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach item [lrange $order $first $last] {
    lassign $item inst clock
    if {$previous ne "" && $clock ne [lindex $previous 1]} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      place_beside $latch $launch
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      puts $definition "lockup [$latch getName]"
      incr latches
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    puts $definition "flop [$inst getName]"
    set net [output_net $inst QN]
    set previous $item
  }
  puts $definition "end"

  # Drive scan_out from the last flop through its port buffer
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
}
close $definition
puts "stitch: $latches lockup latches, chains written to $::env(CASE_CHAINS)"

write_db $case_out
write_verilog [file rootname $case_out].v
puts "stitch: wrote $case_out and [file rootname $case_out].v"
