# Rottnest-RSC pin placement

source flow/common.tcl

read_db [stage_path 3_2_macros.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [um [$die dy]]

# Sort the ports onto the edges by name
set sides {
  west  {rx_*}
  east  {wr_* cpl_* buf_* dma_clk dma_rst_n}
  south {reg_* scan_* core_clk cfg_clk scan_clk core_rst_n cfg_rst_n}
}
set placed {}
dict for {side patterns} $sides {
  set names {}
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        incr matched
      }
    }
    if {!$matched} {
      error "pin pattern $pattern matches no port"
    }
  }
  dict set placed $side [lsort -unique $names]
  puts "$side edge: [llength [dict get $placed $side]] pins"
}
set assigned [concat {*}[dict values $placed]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $assigned [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}

# Keep the MAC stream over the middle of the west edge
lassign $rx_span low high
set rx_region [format "left:%.3f-%.3f" [expr {$low * $die_height}] [expr {$high * $die_height}]]
set_io_pin_constraint -pin_names [dict get $placed west] -region $rx_region
set_io_pin_constraint -pin_names [dict get $placed east] -region right:*
set_io_pin_constraint -pin_names [dict get $placed south] -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

save_stage 3_3_pins.odb
