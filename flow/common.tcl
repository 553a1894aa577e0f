# Rottnest-RSC flow procedures

source flow/config.tcl

set out $::env(FLOW_OUT)
set_thread_count $flow_threads

proc stage_path {name} {
  global out
  return [file join $out $name]
}

proc read_kit_lefs {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
}

proc read_kit_libs {{corner slow}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

proc set_dont_use_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# Give each cut layer the kit's resistance per cut before extraction
# The technology LEF has none, so the extractor would count the vias as free; the kit's RC script gives them in
# kilohm for estimates, and the extractor takes ohm.
proc set_cut_resistances {} {
  global platform_dir
  set fd [open $platform_dir/setRC.tcl]
  set text [read $fd]
  close $fd
  set count 0
  foreach {line layer kilohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 31 "the kit's RC script names cut layer $layer, which the technology lacks"
    }
    $tech_layer setResistance [expr {$kilohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 32 "no cut resistance found in $platform_dir/setRC.tcl"
  }
  puts "cut resistances: $count layers from the kit's RC script"
}

# Estimate parasitics with the kit's layer values and clock wires at M5
# The kit gives M8 and M9 no resistance, so take the extraction rules' values to avoid PSM-0021.
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Read the SDC with every unmatched name as an error
proc read_strict_sdc {path} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg] || [string match "*matches nothing*" $msg]} {
      utl::error STA $id "$msg (in the SDC)"
    }
    ::sta::sta_warn_lenient $id $msg
  }
  set code [catch {read_sdc -echo $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$code} {
    error "reading $path failed: $message"
  }
}

# Fail on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  set problems [sta::check_timing_cmd 0 0 0 1 1 1 0]
  foreach problem $problems {
    puts "constraint problem: [lindex $problem 0]"
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
  if {[llength $problems]} {
    error "the design has [llength $problems] kinds of constraint problems"
  }
  puts "constraints: every endpoint constrained, every register clocked, no loop"
}

# Fail on any instance whose supply pins are not on VDD and VSS
proc check_supply {} {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$floating < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are unconnected"
  }
  puts "supply: every supply pin of [llength [$block getInsts]] instances is connected"
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc save_stage {name} {
  write_db [stage_path $name]
  puts "wrote [stage_path $name]"
}

# Print each step with the time since the stage started
set stage_start [clock seconds]
proc step {text} {
  global stage_start
  puts [format "== %4d s  %s" [expr {[clock seconds] - $stage_start}] $text]
}

# Fail on a macro that is loose, off the site grid, outside the core or inside another's halo
proc check_macros {} {
  global site_width row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [macro_insts]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {($x - [$core xMin]) % [dbu $site_width] || ($y - [$core yMin]) % [dbu $row_height]} {
      error "macro $name is off the site grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set halo [$first getHalo]
      set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
      if {[$a xMin] < [$b xMax] + $margin && [$b xMin] < [$a xMax] + $margin && [$a yMin] < [$b yMax] + $margin && [$b yMin] < [$a yMax] + $margin} {
        error "macros [$first getName] and [$second getName] overlap within their halos"
      }
    }
  }
  puts "macros: [llength $macros] fixed on the site grid, inside the core, apart by their halos"
}
