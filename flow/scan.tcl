# Rottnest-RSC scan flop swap

source flow/common.tcl

read_kit_lefs
read_kit_libs
read_verilog [stage_path 1_synth.v]
link_design $design_top
set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer instances that stay off the chains
set sync_prefixes {}
set fd [open [stage_path sync_instances.txt]]
foreach line [split [read $fd] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sync_prefixes "[string trim $line]."
  }
}
close $fd
puts "synchronizer instances kept plain: [llength $sync_prefixes]"

proc in_synchronizer {name} {
  global sync_prefixes
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Tie the scan inputs low until the chains are stitched, one tie cell per group of flops
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_count 0
set tie_loads $scan_tie_fanout
proc scan_tie_net {} {
  global block tie_master tie_low tie_count tie_loads scan_tie_fanout tie_net
  if {$tie_loads >= $scan_tie_fanout} {
    set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie_$tie_count]
    set tie_net [odb::dbNet_create $block scan_si_low_$tie_count]
    [$tie_inst findITerm [lindex $tie_low 1]] connect $tie_net
    incr tie_count
    set tie_loads 0
  }
  incr tie_loads
  return $tie_net
}

# Swap every plain flop for its scan twin, keeping name and connections
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} continue
  if {![dict exists $scan_twins $base]} continue
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster "[dict get $scan_twins $base]_$suffix"]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [scan_tie_net]
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] synchronizer flops kept plain, $tie_count tie cells on SI"

# Report what is left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "DFF*" [$master getName]] || [string match "DH*" [$master getName]] || [string match "DL*" [$master getName]]} {
    dict incr plain [$master getName]
  }
}
puts "sequential cells without scan: $plain"

save_stage 2_scan.odb
write_verilog [stage_path 2_scan.v]
