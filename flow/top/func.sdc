# Rottnest-RSC pair, functional mode

# Clocks at the top ports, each feeding both copies
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name dma_clk -period 1000.0 [get_ports dma_clk]
create_clock -name cfg_clk -period 8000.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks dma_clk]
set_clock_uncertainty -setup 240 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk dma_clk cfg_clk}]

# Tie scan_mode and scan_en low on both copies
set_case_analysis 0 [get_ports {*_scan_mode *_scan_en}]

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

# The budgets count from the block's mean clock arrival, which the clock ports reach that much later than the
# top's registers at a zero offset; flow/top/means.tcl measures it on the final database
source $::env(TOP_MEANS)

proc port_budget {clock ports {input_max {}} {output_max {}}} {
  global mean_arrival
  set mean [dict get $mean_arrival $clock]
  if {$input_max ne ""} {
    set_input_delay -clock $clock -max [expr {$mean + $input_max}] $ports
    set_input_delay -clock $clock -min $mean $ports
  }
  if {$output_max ne ""} {
    set_output_delay -clock $clock -max [expr {$output_max - $mean}] $ports
    set_output_delay -clock $clock -min [expr {-$mean}] $ports
  }
}

foreach copy {u0 u1} {
  # MAC stream
  port_budget core_clk [get_ports ${copy}_rx_*] 430

  # Host writes, completions and free buffers
  port_budget dma_clk [get_ports "${copy}_wr_ready ${copy}_cpl_ready ${copy}_buf_valid ${copy}_buf_addr*"] 500
  port_budget dma_clk [get_ports "${copy}_wr_valid ${copy}_wr_addr* ${copy}_wr_data* ${copy}_wr_strb* ${copy}_cpl_valid ${copy}_cpl_data* ${copy}_buf_ready"] {} 550

  # Register port
  port_budget cfg_clk [get_ports "${copy}_reg_req ${copy}_reg_we ${copy}_reg_addr* ${copy}_reg_wdata*"] 3600
  port_budget cfg_clk [get_ports "${copy}_reg_ack ${copy}_reg_rdata*"] {} 3600

  # Scan ports, each at its end of the chain
  port_budget cfg_clk [get_ports ${copy}_scan_in\[0\]] 4000
  port_budget dma_clk [get_ports ${copy}_scan_in\[1\]] 500
  port_budget dma_clk [get_ports ${copy}_scan_out\[0\]] {} 500
  port_budget core_clk [get_ports [lmap bit {2 3 4 5 6 7} {string cat ${copy}_scan_in\[$bit\]}]] 530
  port_budget core_clk [get_ports [lmap bit {1 2 3 4 5 6 7} {string cat ${copy}_scan_out\[$bit\]}]] {} 530

  # Resets, released by a top register on the reset's own clock at a zero offset
  port_budget core_clk [get_ports ${copy}_core_rst_n] 0
  port_budget dma_clk [get_ports ${copy}_dma_rst_n] 0
  port_budget cfg_clk [get_ports ${copy}_cfg_rst_n] 0
}

# The block checks no hold on its resets
set_false_path -hold -from [get_ports *_rst_n]

# Crossings inside the block, bounded as the block's sign-off bounds them
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {dma_clk cfg_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {dma_clk cfg_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {dma_clk cfg_clk}]
set_false_path -hold -from [get_clocks {dma_clk cfg_clk}] -to [get_clocks core_clk]

# Scan chain 0's hop from the cfg_clk tree into the dma_clk tree through a lockup latch, which the block bounds in
# the functional mode and times in the shift mode; no path runs from dma_clk into cfg_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dma_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dma_clk]
