# Rottnest-RSC four-way derivative (rsc4) sign-off limits

kind = "block"
kit = "asap7"

# ceiling at twice the planned 48,000 cells of the four-way design
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "dma_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# MAC stream
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

# host fabric
[[timing.port]]
name = ["wr_*", "cpl_*", "buf_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 1.2
macro_mw.fakeregfile_64x64 = 2.5

# sustained input rate of the workload run
[[goal]]
figure = "bench_rx_gbps"
min = 239.5

# outline: 1.3:1, long edges west and east, at 52% start utilization of the four-way design
# (estimate 36,335 um2: the three-way design's occupied area in r17 plus the four-way increment measured in r02)
[[goal]]
figure = "die_area_um2"
min = 35900
max = 36800
