# Rottnest-RSC pair, scan shift mode

# Scan clock at its top port, feeding both copies
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold scan_mode and scan_en high on both copies, as the block's sign-off holds them in this mode
# A model pin lumps scan_en's port net, which drives SE pins directly, so its hold arcs read up to 8 ps earlier in flat
# timing at SS (run I); the view check compares those arcs with the database instead.
set_case_analysis 1 [get_ports *_scan_mode]
set_case_analysis 1 [get_ports *_scan_en]

# Derate cells by 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Drive every data input and load every output
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk dma_clk cfg_clk scan_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y -input_transition_rise 0 -input_transition_fall 0 $data_inputs
set_load 5 [all_outputs]

# Every data port has 30% of the period, counted from the block's mean scan_clk arrival, which flow/top/means.tcl
# measures on the final database
source $::env(TOP_MEANS)
set mean [dict get $mean_arrival scan_clk]
foreach copy {u0 u1} {
  set inputs [get_ports "${copy}_scan_in* ${copy}_rx_* ${copy}_wr_ready ${copy}_cpl_ready ${copy}_buf_valid ${copy}_buf_addr* ${copy}_reg_req ${copy}_reg_we ${copy}_reg_addr* ${copy}_reg_wdata*"]
  set outputs [get_ports "${copy}_scan_out* ${copy}_wr_valid ${copy}_wr_addr* ${copy}_wr_data* ${copy}_wr_strb* ${copy}_cpl_valid ${copy}_cpl_data* ${copy}_buf_ready ${copy}_reg_ack ${copy}_reg_rdata*"]
  set_input_delay -clock scan_clk -max [expr {$mean + 3000}] $inputs
  set_input_delay -clock scan_clk -min $mean $inputs
  set_output_delay -clock scan_clk -max [expr {3000 - $mean}] $outputs
  set_output_delay -clock scan_clk -min [expr {-$mean}] $outputs
}

# Resets, released by a top register on scan_clk at a zero offset, with no hold check in the block
foreach copy {u0 u1} {
  set resets [get_ports "${copy}_core_rst_n ${copy}_dma_rst_n ${copy}_cfg_rst_n"]
  set_input_delay -clock scan_clk -max $mean $resets
  set_input_delay -clock scan_clk -min $mean $resets
}
set_false_path -hold -from [get_ports *_rst_n]
