# Rottnest-RSC scan stitching

source flow/common.tcl

read_db [stage_path 4_place.odb]
read_kit_libs slow
read_strict_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock domain of a clock pin through gates and buffers up to its mux
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_([a-z]+)_clk_mux\.u_mux$} [$inst getName] -> domain]} {
      return $domain
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by domain and check their enables
set domain_order {cfg dma core}
set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach domain $domain_order {
  set flops($domain) {}
}
set wrong_enable 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {[lsearch -exact $domain_order $domain] < 0} {
    error "scan flop [$inst getName] has no known clock domain"
  }
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    incr wrong_enable
  }
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$wrong_enable} {
  error "$wrong_enable scan flops have SE off $scan_enable_port"
}
set total 0
foreach domain $domain_order {
  puts "domain $domain: [llength $flops($domain)] scan flops"
  incr total [llength $flops($domain)]
}
puts "scan flops: $total, every SE on $scan_enable_port"

# Order each domain along a Hilbert curve so that a run of flops covers a compact region
proc hilbert_index {order x y} {
  set index 0
  for {set s [expr {$order / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$order - 1 - $x}]
        set y [expr {$order - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set die [$block getDieArea]
set curve_order 1024
set cell_size [expr {max([$die dx], [$die dy]) / double($curve_order - 1)}]
set ordered {}
foreach domain $domain_order {
  set keyed {}
  foreach flop $flops($domain) {
    lassign $flop inst x y
    set hx [expr {int(($x - [$die xMin]) / $cell_size)}]
    set hy [expr {int(($y - [$die yMin]) / $cell_size)}]
    lappend keyed [list [hilbert_index $curve_order $hx $hy] $domain {*}$flop]
  }
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lrange $entry 1 end]
  }
}

# Cut the domain-ordered list into eight chains of equal length
set chain_count 8
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  lappend chains [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}

# Order a group of flops by nearest neighbour from a start point
proc nearest_order {group x y} {
  set result {}
  while {[llength $group]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $group {
      set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $group $best]
    lappend result $flop
    set group [lreplace $group $best $best]
    lassign [lrange $flop 2 3] x y
  }
  return $result
}

proc port_center {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drive a long hop from a buffer beside the flop, so that the chain wire does not load its functional output
# A flop of the bypass logic lost 100 ps of setup to a 22 fF hop on its QN.
set hop_limit [dbu 12.0]
set hop_buffers 0
proc hop_net {net from_inst distance} {
  global block buffer_master hop_limit hop_buffers
  if {$from_inst eq "" || $distance <= $hop_limit} {
    return $net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_hop_buffer_$hop_buffers]
  place_beside $buffer {*}[$from_inst getLocation]
  [$buffer findITerm A] connect $net
  set hop [odb::dbNet_create $block scan_hop_$hop_buffers]
  [$buffer findITerm Y] connect $hop
  incr hop_buffers
  return $hop
}

# Stitch each chain: port buffer, flops by domain with a lockup latch at each change of tree, port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set tie_nets {}
set lockups {}
set chain_file [open [stage_path scan_chains.def] w]
puts $chain_file "# $design_top scan chains: scan input, flops in shift order by domain ([join $domain_order {, }]), lockup latches, scan output"
set lengths {}
set wire_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  lassign [port_center $in_port] x y

  # Buffer the scan input
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  place_beside $in_buffer $x $y
  [$in_buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set previous_net [odb::dbNet_create $block scan_in_chain_$chain]
  [$in_buffer findITerm Y] connect $previous_net

  set order {}
  set sections {}
  set previous_domain ""
  set previous_inst ""
  set previous_flop ""
  set wire 0
  foreach domain $domain_order {
    set group {}
    foreach flop [lindex $chains $chain] {
      if {[lindex $flop 0] eq $domain} {
        lappend group $flop
      }
    }
    if {![llength $group]} continue
    set group [nearest_order $group $x $y]

    # Hold the previous tree's last bit in a latch that opens on the low phase of that tree's clock
    set latch ""
    if {$previous_domain ne ""} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_${previous_domain}_$domain]
      lassign [$previous_inst getLocation] lx ly
      place_beside $latch $lx $ly
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_$domain]
      [$latch findITerm Q] connect $previous_net
      set previous_flop ""
      lappend lockups [$latch getName]
    }

    set names {}
    foreach flop $group {
      lassign $flop flop_domain inst fx fy
      set si [$inst findITerm SI]
      set tie [$si getNet]
      if {$tie ne "NULL"} {
        dict set tie_nets [$tie getName] 1
        $si disconnect
      }
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      $si connect [hop_net $previous_net $previous_flop $distance]
      set previous_net [output_net $inst QN]
      set previous_flop $inst
      set wire [expr {$wire + $distance}]
      lassign [list $fx $fy] x y
      lappend names [$inst getName]
      set previous_inst $inst
    }
    lappend sections [list $domain $latch $previous_domain $names]
    set previous_domain $domain
  }

  # Drive the scan output from the last flop through the port's own buffer
  set out_net [[$block findBTerm $out_port] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  if {![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "$out_port is not driven by a port buffer"
  }
  set buffer_input [$out_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  lassign [port_center $out_port] ox oy
  $buffer_input connect [hop_net $previous_net $previous_flop [expr {abs($ox - $x) + abs($oy - $y)}]]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie_inst [[$old_net getFirstOutput] getInst]
    if {[string match TIE* [[$tie_inst getMaster] getName]]} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $old_net
    }
  }
  set wire [expr {$wire + abs($ox - $x) + abs($oy - $y)}]
  set wire_total [expr {$wire_total + $wire}]

  # Write the chain's section of the hand-off file, names without escapes
  set length 0
  puts $chain_file "\nchain $chain $in_port $out_port"
  foreach section $sections {
    lassign $section domain latch latch_domain names
    if {$latch ne ""} {
      puts $chain_file "# lockup latch on the $latch_domain tree, open while its clock is low"
      puts $chain_file "lockup [$latch getName]"
    }
    puts $chain_file "# $domain domain, [llength $names] flops"
    foreach name $names {
      puts $chain_file "flop [string map {\\ {}} $name]"
    }
    incr length [llength $names]
  }
  puts $chain_file "end"
  lappend lengths $length
  set summary {}
  foreach section $sections {
    lappend summary "[lindex $section 0] [llength [lindex $section 3]]"
  }
  puts [format "chain %d: %d flops (%s), %d lockup latches, %.0f um of chain wire" $chain $length \
    [join $summary ", "] [expr {[llength $sections] - 1}] [um $wire]]
}
close $chain_file

# Remove the tie cells that held SI low
set ties_removed 0
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != 1} {
    error "tie net $name still has loads after stitching"
  }
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
  incr ties_removed
}
puts "lockup latches: [llength $lockups], hop buffers: $hop_buffers, tie cells removed: $ties_removed"
puts [format "chain lengths %d to %d flops, %.0f um of chain wire" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [um $wire_total]]

# Check that no flop is left on a tie and that every synchronizer flop is off the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "scan flop [$inst getName] has no chain input"
    }
  } elseif {[string match DFF* $master]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach sink [$net getITerms] {
        if {[string match SI [[$sink getMTerm] getName]]} {
          error "synchronizer flop [$inst getName] drives a chain"
        }
      }
    }
  }
}

# Give every constant input a tie cell of its own beside it
# Synthesis ties each constant to one cell for the whole die, and sign-off measured 10.9 ns of slew on those nets.
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 1.0 "[lindex $tie 0]/[lindex $tie 1]"
}

# Buffer the enable and the new chain nets, which case analysis hid from placement's repair
global_connect
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "scan enable port drives $enable_loads pins after repair"

# Legalize the latches and buffers
detailed_placement
check_placement -verbose
global_connect
check_supply

save_stage 5_stitch.odb
