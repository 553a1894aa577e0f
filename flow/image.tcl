# Rottnest-RSC placement picture: shapes for KLayout

source flow/common.tcl

read_db [stage_path 4_place.odb]
set block [ord::get_db_block]
set fd [open [stage_path reports/4_place_shapes.txt] w]

# Write die, cells, spare cells, macros with their pin edges, pins and M7 stripes in database units
puts $fd "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $fd "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([string match spare_* [$inst getName]] ? "spare" : "cell")}]
  puts $fd "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {$kind eq "macro"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      puts $fd "macro_pin [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
    }
  }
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
close $fd
puts "wrote [stage_path reports/4_place_shapes.txt]"
