# Rottnest-RSC picture of a later stage: shapes for KLayout

source flow/common.tcl

set stage $::env(IMAGE_STAGE)
read_db [stage_path $stage.odb]
set block [ord::get_db_block]
set fd [open [stage_path reports/${stage}_shapes.txt] w]

# Sort the cells that a later stage adds: tree buffers, hold buffers, scan latches and port buffers, and the spare cells
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    return ""
  }
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match *clk_port_buffer $name] || [string match *clk_mux_buffer $name]} {
    return clock
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match scan_lockup* $name] || [string match scan_in_buffer* $name]} {
    return scan
  }
  return cell
}

# Write die, cells by kind, macros, pins and M7 stripes in database units
puts $fd "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $fd "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq ""} continue
  set box [$inst getBBox]
  puts $fd "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $fd "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserve_layer} {
    puts $fd "reserve [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Mark the detailed router's violations
set markers [stage_path reports/8_2_route_drc.rpt]
if {[string match 8_2* $stage] && [file exists $markers]} {
  set report [open $markers]
  foreach line [split [read $report] "\n"] {
    if {[regexp {(?:bbox|bounds)\s*[=:]\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-?\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      puts $fd "drc [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]"
    }
  }
  close $report
}
close $fd
puts "wrote [stage_path reports/${stage}_shapes.txt]"
