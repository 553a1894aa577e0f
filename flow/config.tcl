# Rottnest-RSC flow settings

set design_top rsc
set flow_threads 4

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set macro_masters {fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64}

# Cell flavours, primary first
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc flavour_libs {corner flavour} {
  global lib_dir vt_names
  set vt [dict get $vt_names $flavour]
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
    [seq_lib asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]]
}

# A run-time copy of a sequential Liberty file, written once under the build folder
# The kit gives each clock gate's CLK-to-GCLK arcs the condition "(ENA) + (!ENA * SE)". OpenSTA drops an arc whose
# condition it cannot evaluate under case analysis, so in the shift mode, with SE held at 1, no clock edge passed
# the gates and every register behind one went untimed: r12's shift-mode hold misses on the free-buffer FIFO's
# words (behind a gate each) were invisible to the flow. Sign-off times those arcs unconditionally; the copy drops
# the condition on the gates' CLK-to-GCLK timing arcs only; their power tables and other arcs keep theirs.
proc seq_lib {name} {
  global lib_dir
  set dir [expr {[info exists ::env(FLOW_OUT)] ? [file join $::env(FLOW_OUT) kit_libs] : "build/kit_libs"}]
  set copy [file join $dir $name]
  # Written again in every session, so that a build folder kept from an earlier flow never holds a stale copy
  file mkdir $dir
  set fd [open [file join $lib_dir $name]]
  set lines [split [read $fd] "\n"]
  close $fd
  set kept {}
  set cell ""
  set pin ""
  set depth 0
  set timing_depth -1
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name_seen]} {
      set cell $name_seen
    }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name_seen]} {
      set pin $name_seen
    }
    if {$timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth $depth
    }
    if {$timing_depth >= 0 && [string match ICG* $cell] && $pin eq "GCLK" && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
  }
  if {$dropped == 0} {
    error "seq_lib: no clock-gate arc condition found in $name"
  }
  set temp "$copy.[pid]"
  set fd [open $temp w]
  puts -nonewline $fd [join $kept "\n"]
  close $fd
  file rename -force $temp $copy
  puts "seq_lib: $copy written, $dropped clock-gate arc conditions dropped"
  return $copy
}

proc corner_libs {corner} {
  global vt_flavours lib_dir macro_masters
  set libs {}
  foreach flavour $vt_flavours {
    lappend libs {*}[flavour_libs $corner $flavour]
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}

proc cell_lefs {} {
  global lef_dir vt_flavours macro_masters
  set lefs {}
  foreach flavour $vt_flavours {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $lef_dir/$master.lef
  }
  return $lefs
}

# Synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# Scan twins by flip-flop master
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set sync_modules {rsc_sync rsc_rst_sync}
set scan_enable_port scan_en
set scan_tie_fanout 16

# Level: rsc (three ways) or the four-way derivative rsc4, from the Makefile
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "rsc"}]
if {$level ni {rsc rsc4}} {
  error "unknown level $level"
}

# Floorplan. Each level's die is fixed in sites and rows around a margin of
# 2.16 um, at the outline that its design got at 52% start utilization and
# 1.3:1; the start utilization is then a result of the netlist, which the
# floorplan check reports against the plan.
# rsc: 158.382 x 204.66 um (32,414 um2), a core of 2,853 sites by 742 rows (runs r09 to r11).
# rsc4: 167.508 x 216.54 um (36,272 um2), a core of 3,022 sites by 786 rows, sized from its first
# synthesis after the scan swap (run record r18); its spare areas are rsc's scaled to the outline.
set start_utilization 0.52
set aspect_ratio 1.3
set core_margin 2.16
set site_width 0.054
set row_height 0.27
if {$level eq "rsc"} {
  set core_sites 2853
  set core_rows 742
  set die_area_goal {32000 32500}
} else {
  set core_sites 3022
  set core_rows 786
  set die_area_goal {35900 36800}
}

# Ways of the context store, as the level's WAYS; the macro scripts expect this many tag and state macros
set ways [dict get {rsc 3 rsc4 4} $level]

# Macro plan, distances in um from the core edges
set macro_halo 1.8
set west_strip 18.0
set central_channel 30.0
# The crossing column stands where an M7 supply strap pair crosses every macro. At rsc4's first inset of 12 um none
# did, and the six macros' static drop rose from rsc's 13.7 mV to 21.5 mV, past the 3% limit (run record r18).
set crossing_inset [dict get {rsc 12.0 rsc4 10.0} $level]
set state_row_gap 3.6
# Space between the halos of the two stacked tag macros
set tag_gap 0.0

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set rx_span {0.25 0.75}

# M7 reserved for the NIC top, measured from the west core edge
set reserve_layer M7
set reserve_pitch 15.0
set reserve_width 5.0
set reserve_offset 5.0
set max_routing_layer M7
set supply_pin_layer M9

# Placement
set place_density 0.62

# Spare cells, one group at each point of a grid over the rows, with a second grid between the first one's columns
# over the packer, the flush unit and the context store (x0 y0 x1 y1 in um from the die origin)
set spare_mix {
  INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 DFFHQNx1 1 TIEHIx1 1 TIELOx1 1
}
set spare_flavour L
set spare_pitch_x 18.9
set spare_pitch_y 18.9
if {$level eq "rsc"} {
  set spare_dense_areas {
    {16.0 18.0 122.0 118.0}
    {20.0 40.0 92.0 152.0}
  }
} else {
  set spare_dense_areas {
    {16.9 19.0 129.0 124.8}
    {21.2 42.3 97.3 160.8}
  }
}
set spare_search_rows 4
