# Rottnest-RSC scan chains regrouped by clock leaf

source flow/common.tcl

read_db [stage_path 6_cts.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set domain_order {cfg dma core}
set chain_count 8

# Find the clock domain of a clock net through tree buffers and gates up to its mux
proc clock_domain {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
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
      break
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the one scan element that a chain net reaches through scan buffers: {kind inst}
proc chain_sink {net out_buffer} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match scan_lockup_* $name]} {
      lappend found [list lockup $inst]
    } elseif {$pin eq "A" && $inst eq $out_buffer} {
      lappend found [list port $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [chain_sink [[$inst findITerm Y] getNet] $out_buffer]
      if {$next ne ""} {
        lappend found $next
      }
    }
  }
  if {[llength $found] > 1} {
    error "chain net [$net getName] reaches [llength $found] scan elements"
  }
  return [lindex $found 0]
}

# Step back from a scan input pin over the repeaters that placement repair put on its hop alone
proc entry_pin {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return $iterm
    }
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^scan_(in|hop)_buffer_} [$driver getName]] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

# Trace a chain from its scan input: sections of {domain latch flops}
proc trace_chain {chain} {
  global block
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set sections {}
  set latch ""
  set flops {}
  while {1} {
    lassign [chain_sink $net $out_buffer] kind inst
    switch -- $kind {
      flop {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      lockup {
        lappend sections [list [clock_domain [[[lindex $flops 0] findITerm CLK] getNet]] $latch $flops]
        set latch $inst
        set flops {}
        set net [[$inst findITerm Q] getNet]
      }
      port {
        lappend sections [list [clock_domain [[[lindex $flops 0] findITerm CLK] getNet]] $latch $flops]
        return $sections
      }
      default {
        error "chain $chain stops at net [$net getName]"
      }
    }
    if {$net eq "NULL"} {
      error "chain $chain stops at an unconnected output"
    }
  }
}

# Count the flop to flop hops on one leaf and the chain wire from port to port
proc chain_figures {chain sections} {
  set same 0
  set different 0
  lassign [port_center "scan_in\[$chain\]"] x y
  set wire 0
  foreach section $sections {
    set previous_leaf ""
    foreach inst [lindex $section 2] {
      lassign [center $inst] fx fy
      set wire [expr {$wire + abs($fx - $x) + abs($fy - $y)}]
      lassign [list $fx $fy] x y
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne ""} {
        if {$leaf eq $previous_leaf} {
          incr same
        } else {
          incr different
        }
      }
      set previous_leaf $leaf
    }
  }
  lassign [port_center "scan_out\[$chain\]"] ox oy
  set wire [expr {$wire + abs($ox - $x) + abs($oy - $y)}]
  return [list $same $different $wire]
}

proc report_chains {label chains} {
  set same 0
  set different 0
  set wire 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [chain_figures $chain [lindex $chains $chain]] chain_same chain_different chain_wire
    incr same $chain_same
    incr different $chain_different
    set wire [expr {$wire + $chain_wire}]
  }
  puts [format "%s: %d hops on one leaf, %d between leaves, %.0f um of chain wire" $label $same $different [um $wire]]
}

# Trace the chains as stitched before the tree
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [trace_chain $chain]
}
set traced 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr traced
  }
}
set on_chains 0
foreach sections $chains {
  foreach section $sections {
    incr on_chains [llength [lindex $section 2]]
  }
}
if {$on_chains != $traced} {
  error "the chains hold $on_chains of $traced scan flops"
}
puts "chains traced: $on_chains scan flops in $chain_count chains"
report_chains "before" $chains

# Order a list of {key x y} by nearest neighbour from a start point
proc nearest_order {items x y} {
  set result {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    lappend result $item
    set items [lreplace $items $best $best]
    lassign [lrange $item 1 2] x y
  }
  return $result
}

# Group a section by clock leaf, visit the leaves by nearest centre and the flops of each leaf by nearest neighbour
# Flops on one leaf see almost the same clock arrival, so their hops need fewer hold buffers than hops between leaves.
proc leaf_order {flops x y} {
  set groups [dict create]
  foreach inst $flops {
    lassign [center $inst] fx fy
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $fx $fy]
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  foreach centre [nearest_order $centres $x $y] {
    foreach member [nearest_order [dict get $groups [lindex $centre 0]] $x $y] {
      lappend order [lindex $member 0]
      lassign [lrange $member 1 2] x y
    }
  }
  return $order
}

set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [port_center "scan_in\[$chain\]"] x y
  set sections {}
  foreach section [lindex $chains $chain] {
    lassign $section domain latch flops
    set order [leaf_order $flops $x $y]
    if {[lsort $order] ne [lsort $flops]} {
      error "chain $chain lost flops in its $domain section"
    }
    lappend sections [list $domain $latch $order]
    lassign [center [lindex $order end]] x y
  }
  lappend new_chains $sections
}

# Remove the repeaters that repair put on a hop, from its end pin back to the previous element
# They drive only the hop, which gets a new source; a hop buffer of the stitch stage goes later.
set hop_repeaters 0
proc drop_repeaters {iterm} {
  global hop_repeaters
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^scan_(in|hop)_buffer_} [$driver getName]] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr hop_repeaters
    set net $upstream
  }
}

# Take the chains apart: SI pins, lockup latch inputs, scan output buffers and every hop buffer
set in_nets {}
set out_entries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend in_nets [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set out_entry [entry_pin [$out_buffer findITerm A]]
  if {$out_entry ne [$out_buffer findITerm A]} {
    puts "scan_out\[$chain\] keeps its repeaters from [[$out_entry getInst] getName]"
  }
  $out_entry disconnect
  lappend out_entries $out_entry
  foreach section [lindex $chains $chain] {
    lassign $section domain latch flops
    if {$latch ne ""} {
      drop_repeaters [$latch findITerm D]
      [$latch findITerm CLK] disconnect
    }
    foreach inst $flops {
      drop_repeaters [$inst findITerm SI]
    }
  }
}
set old_hop_buffers 0
foreach inst [$block getInsts] {
  if {![string match scan_hop_buffer_* [$inst getName]]} continue
  set hop [[$inst findITerm Y] getNet]
  if {$hop ne "NULL"} {
    if {[llength [$hop getITerms]] > 1} {
      error "hop buffer [$inst getName] still drives [expr {[llength [$hop getITerms]] - 1}] pins"
    }
    odb::dbNet_destroy $hop
  }
  odb::dbInst_destroy $inst
  incr old_hop_buffers
}
puts "hop buffers removed: $old_hop_buffers, repeaters removed from hops: $hop_repeaters"

# Drive a long hop from a buffer beside the flop, so that the chain wire does not load its functional output
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set hop_limit [dbu 12.0]
set hop_buffers 0
proc hop_net {net from_inst distance} {
  global block buffer_master hop_limit hop_buffers
  if {$from_inst eq "" || $distance <= $hop_limit} {
    return $net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_hop_buffer_$hop_buffers]
  $buffer setLocation {*}[$from_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set hop [odb::dbNet_create $block scan_hop_$hop_buffers]
  [$buffer findITerm Y] connect $hop
  incr hop_buffers
  return $hop
}

# Stitch each chain again in the new order
# Each lockup latch moves beside the flop that now ends its section and takes that flop's leaf.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [port_center "scan_in\[$chain\]"] x y
  set previous_net [lindex $in_nets $chain]
  set previous_flop ""
  foreach section [lindex $new_chains $chain] {
    lassign $section domain latch flops
    if {$latch ne ""} {
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [[$latch findITerm Q] getNet]
      set previous_flop ""
    }
    foreach inst $flops {
      lassign [center $inst] fx fy
      [$inst findITerm SI] connect [hop_net $previous_net $previous_flop [expr {abs($fx - $x) + abs($fy - $y)}]]
      set previous_net [[$inst findITerm QN] getNet]
      set previous_flop $inst
      lassign [list $fx $fy] x y
    }
  }
  set out_entry [lindex $out_entries $chain]
  lassign [center [$out_entry getInst]] ox oy
  set distance [expr {abs($ox - $x) + abs($oy - $y)}]
  puts [format "chain %d: %.1f um from its last flop to [[$out_entry getInst] getName]" $chain [um $distance]]
  $out_entry connect [hop_net $previous_net $previous_flop $distance]
}
puts "hop buffers made: $hop_buffers"

# Check the new chains against the order wanted
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[trace_chain $chain] ne [lindex $new_chains $chain]} {
    error "chain $chain does not trace as stitched"
  }
}
report_chains "after" $new_chains

# Write the chain definition in the stitch stage's format, names without escapes
set chain_file [open [stage_path scan_chains.def] w]
puts $chain_file "# $design_top scan chains: scan input, flops in shift order by domain ([join $domain_order {, }]), lockup latches, scan output"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $chain_file "\nchain $chain scan_in\[$chain\] scan_out\[$chain\]"
  set previous_domain ""
  foreach section [lindex $new_chains $chain] {
    lassign $section domain latch flops
    if {$latch ne ""} {
      puts $chain_file "# lockup latch on the $previous_domain tree, open while its clock is low"
      puts $chain_file "lockup [$latch getName]"
    }
    puts $chain_file "# $domain domain, [llength $flops] flops"
    foreach inst $flops {
      puts $chain_file "flop [string map {\\ {}} [$inst getName]]"
    }
    set previous_domain $domain
  }
  puts $chain_file "end"
}
close $chain_file
puts "wrote [stage_path scan_chains.def]"

# Legalize the latches and hop buffers
detailed_placement
check_placement -verbose
global_connect
check_supply

save_stage 6_2_restitch.odb
