# Rottnest-RSC functional mode

# Clocks at the ports, each through its own clock mux
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name dma_clk -period 1000.0 [get_ports dma_clk]
create_clock -name cfg_clk -period 8000.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks dma_clk]
set_clock_uncertainty -setup 240 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk dma_clk cfg_clk}]

# Hold scan_mode low so that every mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every scan flop takes D and every clock gate its enable
set_case_analysis 0 [get_ports scan_en]

# Derate cells and wires by 5%, and the macros, which have a typical view only, by 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeregfile_64x64}]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# MAC stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 430 [get_ports rx_*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_*]

# Host writes, completions and free buffers
set dma_outside [at_mean_arrival dma_clk]
set host_inputs [get_ports {wr_ready cpl_ready buf_valid buf_addr*}]
set host_outputs [get_ports {wr_valid wr_addr* wr_data* wr_strb* cpl_valid cpl_data* buf_ready}]
set_input_delay {*}$dma_outside -max 500 $host_inputs
set_input_delay {*}$dma_outside -min 0 $host_inputs
set_output_delay {*}$dma_outside -max 550 $host_outputs
set_output_delay {*}$dma_outside -min 0 $host_outputs

# Register port
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 3600 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_outside -max 3600 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports, which only the shift mode uses; each meets the domain at its end of the chain, with half a period
# each side. Chain 0 starts in cfg_clk and ends in dma_clk, chain 1 starts in dma_clk, the rest are core_clk alone.
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$dma_outside -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$dma_outside -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$core_outside -max 530 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$dma_outside -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$dma_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -max 530 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Resets
set reset_ports [get_ports {core_rst_n dma_rst_n cfg_rst_n}]
# Resets assert asynchronously, so bound each one into its synchronizer and drop the hold check
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between core_clk and dma_clk
# Gray pointers and held words cross into dma_clk: bound their skew to one dma_clk period, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dma_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dma_clk]
# Gray pointers and held words cross back into core_clk: the same bound, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dma_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dma_clk] -to [get_clocks core_clk]

# Crossings between cfg_clk and core_clk
# The settings handshake and its held word cross into core_clk: bounded, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge and the counter reads cross into cfg_clk: bounded, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Crossing from cfg_clk into dma_clk
# No functional path joins them. Scan chain 0 passes from the cfg tree into the dma tree through a lockup latch,
# and the kit's scan flops keep their scan-data checks with scan_en low, so bound that hop like the other crossings
# and drop its hold check: the shift mode times it. No path runs from dma_clk into cfg_clk, so that direction has
# no exception, which sign-off would refuse as matching nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dma_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dma_clk]
