# Rottnest-RSC scan shift mode

# Scan clock at its port, passed by every clock mux
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold scan_mode high so that every mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every scan flop takes SI and every clock gate opens
set_case_analysis 1 [get_ports scan_en]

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

# Scan ports, 30% of the scan_clk period
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports, 30% of the scan_clk period while the chains shift
set data_inputs [get_ports {rx_* wr_ready cpl_ready buf_valid buf_addr* reg_req reg_we reg_addr* reg_wdata*}]
set data_outputs [get_ports {wr_valid wr_addr* wr_data* wr_strb* cpl_valid cpl_data* buf_ready reg_ack reg_rdata*}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# Resets
set reset_ports [get_ports {core_rst_n dma_rst_n cfg_rst_n}]
# Resets assert asynchronously, so bound each one into its synchronizer and drop the hold check
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
