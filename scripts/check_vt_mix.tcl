# Threshold voltage mix

if {![info exists ::env(FLOW_OUT)]} {
  set ::env(FLOW_OUT) build/rsc
}
source flow/common.tcl

set name vt_mix
set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rsc/final.odb"}]
set limit_pct 25.0

if {![file exists $db_path]} {
  puts "FAIL $name - cannot run: $db_path is missing"
  exit 1
}
puts "$name: $db_path"
read_db $db_path
read_kit_libs slow
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Count every logic cell by flavour, clock cells included, taps, fill and decaps left out
set flavours {L 0 R 0 SL 0}
set cells 0
set slvt_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "FAIL $name - cannot run: [$inst getName] is a [$master getName], of no known flavour"
    exit 1
  }
  dict incr flavours $flavour
  incr cells
  if {$flavour eq "SL"} {
    lappend slvt_cells $inst
  }
}
if {$cells == 0} {
  puts "FAIL $name - cannot run: the database has no standard cells"
  exit 1
}

# Find the SLVT cells that drive a clock
sta::worst_slack_cmd max
set clock_slvt 0
foreach inst $slvt_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
      incr clock_slvt
      break
    }
  }
}

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
dict for {flavour count} $flavours {
  puts [format "%s: %-2s %6d cells, %5.1f%%" $name $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "$name: $clock_slvt of the SLVT cells drive clocks"
set figure [format "SLVT %.1f%% (%d of %d cells, %d on clocks)" $share [dict get $flavours SL] $cells $clock_slvt]
if {$share > $limit_pct} {
  puts "FAIL $name $figure over $limit_pct%"
  exit 1
}
puts "PASS $name $figure"
