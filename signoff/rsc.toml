include = "signoff/rsc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rsc/synth.v"
odb = "build/rsc/final.odb"
gds = "build/rsc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dma_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted into each domain's reset synchronizer and released on its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_wr_cdc.write_gray", "u_wr_cdc.read_gray", "u_cpl_fifo.write_gray", "u_cpl_fifo.read_gray", "u_cpl_fifo.read_pointer[4]", "u_buf_fifo.write_gray", "u_buf_fifo.read_gray", "u_buf_fifo.read_pointer[4]"]
reason = "Gray pointers of the write, completion and free-buffer FIFOs; the top bit of a Gray pointer equals that of the binary one, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cross_reset.hold", "u_core_cross_reset.cross_reset", "u_dma_cross_reset.hold", "u_dma_cross_reset.cross_reset", "u_cfg_cdc.u_core_cross_reset.hold", "u_cfg_cdc.u_core_cross_reset.cross_reset", "u_cfg_cdc.u_cfg_cross_reset.hold", "u_cfg_cdc.u_cfg_cross_reset.cross_reset"]
reason = "crossing reset exchange: each side's hold flag and crossing reset, seen by the other side through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.set_request", "u_cfg_cdc.set_ack", "u_cfg_cdc.count_request", "u_cfg_cdc.count_ack", "u_cfg_cdc.core_ready"]
reason = "request and acknowledge toggles of the settings transfer and the counter read, and the core-ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_cpl_fifo.g_entry[*].value", "u_buf_fifo.g_entry[*].value"]
reason = "flop FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.set_bundle", "u_cfg_cdc.count_select", "u_cfg_cdc.snapshot"]
reason = "settings, counter select and counter snapshot are held until the synchronized request or acknowledge takes them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched in layout; scan_en low selects the functional data"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; each opens on the low phase of the launching tree's clock, so the next tree captures half a cycle later"

[[allow]]
what = "unread_input"
names = ["buf_addr[0]", "buf_addr[1]", "buf_addr[2]", "buf_addr[3]", "buf_addr[4]", "buf_addr[5]", "buf_addr[6]", "buf_addr[7]", "buf_addr[8]", "buf_addr[9]", "buf_addr[10]", "buf_addr[11]"]
reason = "free buffers are 4 KB aligned, so the low 12 address bits carry no information"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 15"

[[allow]]
what = "constant_output"
names = ["wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]"]
reason = "host writes are 32-byte aligned, so the low five address bits are always zero"

# The hand-off views under views/, against the ones make views builds from the final layout; the GDS, SPEF and
# netlist are rebuilt only, for their size
[[rebuilt]]
committed = "views/rsc.lef"
built = "build/rsc/views/rsc.lef"

[[rebuilt]]
committed = "views/rsc_*.lib"
built = "build/rsc/views/rsc_*.lib"

[[rebuilt]]
committed = "views/rsc_*.sdc"
built = "build/rsc/views/rsc_*.sdc"

[[rebuilt]]
committed = "views/rsc_scan_chains.def"
built = "build/rsc/views/rsc_scan_chains.def"

[[rebuilt]]
committed = "views/rsc_*.tsv"
built = "build/rsc/views/rsc_*.tsv"
