# Rottnest-RSC clock trees

source flow/common.tcl
source flow/timing.tcl
set_thread_count $::env(FLOW_THREADS)

read_db [stage_path 5_stitch.odb]
read_kit_libs slow
read_strict_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use_cells
set block [ord::get_db_block]

# Find the tree and gating of a clock net: {domain gated}
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^u_([a-z]+)_clk_mux\.u_mux$} [$inst getName] -> domain]} {
      return [list $domain $gated]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# Take the macro clock pins off their nets; the tree builder would give the macros a tree of their own
set macro_clocks {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    lassign [clock_source $net] domain gated
    if {$domain eq "" || $gated} {
      error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on an ungated tree"
    }
    lappend macro_clocks [list $iterm $domain]
    $iterm disconnect
  }
}
puts "macro clock pins taken off before the tree: [llength $macro_clocks]"

# Drive the wire from each clock pin to its mux, and from the mux to the tree, with a strong buffer
# The port's modelled driver and the mux (an AO22x2) took 160 ps over these two wires before the first tree buffer.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach domain {core dma cfg} {
  set sum_x($domain) 0.0
  set sum_y($domain) 0.0
  set sinks($domain) 0
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  lassign [clock_source [$clock_pin getNet]] domain gated
  if {$domain eq ""} continue
  lassign [$inst getLocation] x y
  set sum_x($domain) [expr {$sum_x($domain) + $x}]
  set sum_y($domain) [expr {$sum_y($domain) + $y}]
  incr sinks($domain)
}
foreach domain {core dma cfg} {
  set mux [$block findInst u_${domain}_clk_mux.u_mux]

  # Move the mux to the centre of its registers, where its tree starts
  set centre_x [expr {round($sum_x($domain) / $sinks($domain))}]
  set centre_y [expr {round($sum_y($domain) / $sinks($domain))}]
  $mux setLocation $centre_x $centre_y
  puts [format "%s mux moved to (%.1f, %.1f), the centre of %d registers" $domain [um $centre_x] [um $centre_y] $sinks($domain)]

  set port_net [[$block findBTerm ${domain}_clk] getNet]
  set box [lindex [[lindex [[$block findBTerm ${domain}_clk] getBPins] 0] getBoxes] 0]
  set port_buffer [odb::dbInst_create $block $clock_buffer ${domain}_clk_port_buffer]
  $port_buffer setLocation [$box xMin] [$box yMin]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $port_net
  set buffered [odb::dbNet_create $block ${domain}_clk_buffered]
  [$port_buffer findITerm Y] connect $buffered
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect $buffered

  set tree_net [[$mux findITerm Y] getNet]
  set mux_buffer [odb::dbInst_create $block $clock_buffer u_${domain}_clk_mux_buffer]
  $mux_buffer setLocation {*}[$mux getLocation]
  $mux_buffer setPlacementStatus PLACED
  set mux_net [odb::dbNet_create $block ${domain}_clk_mux_out]
  [$mux findITerm Y] disconnect
  [$mux findITerm Y] connect $mux_net
  [$mux_buffer findITerm A] connect $mux_net
  [$mux_buffer findITerm Y] connect $tree_net
}

# Move each clock gate to the centre of the registers that it drives, where its own tree starts
# At four ways placement put the completion FIFO's gates in the south-east corner, below words that span the core's
# height, and the tree builder then delayed every ungated register by seven buffers to match (run record r18).
# rsc keeps the gate locations of its released trees.
if {$level eq "rsc4"} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_x 0.0
    set gate_y 0.0
    set gate_count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set gate_x [expr {$gate_x + $x}]
      set gate_y [expr {$gate_y + $y}]
      incr gate_count
    }
    if {!$gate_count} continue
    $inst setLocation [expr {round($gate_x / $gate_count)}] [expr {round($gate_y / $gate_count)}]
    puts [format "%s moved to (%.1f, %.1f), the centre of %d registers" [$inst getName] \
      [um [expr {round($gate_x / $gate_count)}]] [um [expr {round($gate_y / $gate_count)}]] $gate_count]
  }
}

# Build the trees from the muxes with SLVT buffers and clock wires estimated at M5
step "clock tree synthesis"
# Build and repair the tree to 45 ps of slew at the slow corner: routing loaded one leaf 5 ps past the 60 ps clock pin
# limit at the typical corner in run record r07, against the tree's own estimate
set_max_transition 45 -clock_path [get_clocks {core_clk dma_clk cfg_clk}]
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Hang each macro clock pin on a buffer of its own, above the nearest free leaf of its own ungated register tree, one
# macro to a leaf. Two macros on one leaf left ten register clock pins at 68 ps of slew at TT after routing (run
# record r10).
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    lassign [clock_source $net] domain gated
    if {$domain eq "" || $gated} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $net $domain $x $y]
  }
  return $leaves
}
set leaves [leaf_nets]
set macro_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm domain
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net leaf_domain x y
    if {$leaf_domain ne $domain || [info exists macro_leaf([$net getName])]} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $domain leaf for [[$iterm getInst] getName]"
  }
  set macro_leaf([$best getName]) 1

  # Give the macro a buffer of its own, above the leaf's buffer
  # At four ways a two-clock macro's 25 fF write clock on a leaf slowed that leaf to 58 ps of slew, and the macro and the
  # leaf's registers arrived 60 to 70 ps after the domain's mean, past the 80 ps skew limit (run record r18). At three
  # ways, hung on the nearest free leaf itself, a crossing macro's write clock found its leaf 67.5 um away and arrived
  # 59 ps after the mean, 85.8 ps of skew after routing (run record r22). A buffer takes about 70 ps
  # into a macro's pin at SS, a leaf about 30 ps into its registers, so in the core tree the macro's buffer hangs on
  # the net that drives the leaf buffer's driver. The dma tree's upper levels are shorter, and there one level above
  # the leaf matched its registers' arrivals (run record r18).
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$domain eq "core"} {
    set branch_buffer [$parent getFirstOutput]
    if {$branch_buffer eq "NULL"} {
      error "no buffer drives [$leaf_buffer getName]"
    }
    set parent [[[$branch_buffer getInst] findITerm A] getNet]
  }
  set name clkbuf_macro_[incr macro_buffers]
  set buffer [odb::dbInst_create $block $macro_clock_buffer $name]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/%s on %s, above %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name \
    [$leaf_buffer getName] [um $best_distance]]
}

# Buffer a register that its leaf reaches only over a long wire, beside the register, from the net above the leaf
# At four ways the tree builder put a lone dma synchronizer 81 um from its leaf's buffer, and its clock pin reached
# 72.8 ps of slew at TT after routing, past the 60 ps limit. Its buffer hangs one level up, so that the buffer's own
# delay does not make it the domain's latest sink (run record r18).
set sink_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set far_limit [dbu 40.0]
set sink_buffers 0
foreach leaf [leaf_nets] {
  lassign $leaf net leaf_domain x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $far_limit} continue
    set name clkbuf_far_[incr sink_buffers]
    set buffer [odb::dbInst_create $block $sink_buffer $name]
    $buffer setLocation $sx $sy
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm Y] connect $far_net
    $iterm connect $far_net
    puts [format "%s on %s beside %s, %.1f um from %s" $name [$net getName] [$inst getName] \
      [um [expr {abs($sx - $x) + abs($sy - $y)}]] [[[$net getFirstOutput] getInst] getName]]
  }
}
puts "far clock sinks buffered: $sink_buffers"

# Repair the slew of the leaves that took a macro clock pin
estimate_parasitics -placement
repair_clock_nets

# Legalize the tree buffers
step "detailed placement"
detailed_placement
check_placement -verbose
global_connect
check_supply

# Read the SDC again so that the port budgets follow the tree
step "timing report"
estimate_parasitics -placement
read_built_sdc $::env(FLOW_SDC)
report_clock_skew -digits 1
report_stage_timing 6_cts {slow}

# Count the tree cells
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_cells
  }
}
puts "tree cells: $tree_cells"
puts [flavour_share]

step "done"
save_stage 6_cts.odb
