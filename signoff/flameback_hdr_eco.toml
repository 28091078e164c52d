# Release 1.1: the functional ECO of eco/ on the routed database of release 1.0, judged with the
# same limits. The design is the patched copy of the RTL that make writes, and files.synth is its
# synthesis, the reference of the change.
include = "signoff/flameback_hdr.limits.toml"
name = "flameback_hdr-eco"
design = "$flow/design.json"

[vars]
flow = "build/eco"
release = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# FROZEN
# The layout, pins and clock tree of release 1.0 stay. The ECO moves the clock pins of the flow
# and mosaic packet gates, and the inputs of the four window memories' own clock buffers, from the
# frame tree to the tree of the warp and merge unit gate, and removes the frame-tree buffers that
# are left driving nothing.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change moves 86 register clock sinks and the inputs of the four window memories' clock buffers between two gated branches of the tree, and two leaf buffers of the frame branch lose every sink"
except = ["clkbuf_leaf_29__018320_", "clkbuf_leaf_33__018320_", "sram_clkbuf5484", "sram_clkbuf5485", "sram_clkbuf5486", "sram_clkbuf5487", "u_warp_merge.u_flow_gate.*", "u_warp_merge.u_mos_gate.*"]

# ECO SIZE
# Bounds from the plan of the change (Partial-load power ECO, ECO size): the 90 clock sinks, the
# hold buffers that their later clock needs, the threshold swaps, and no start cell moved.
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 5500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# MACROS
# The Liberty copies keep the kit's timing and drop its power groups, so that only the stated macro power is counted.
[[macro]]
name = "fakeram7_256x256"
lib = { slow = "$flow/lib/fakeram7_256x256.lib", typical = "$flow/lib/fakeram7_256x256.lib", fast = "$flow/lib/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { slow = "$flow/lib/fakeram_256x128.lib", typical = "$flow/lib/fakeram_256x128.lib", fast = "$flow/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "$flow/lib/fakeram_256x64.lib", typical = "$flow/lib/fakeram_256x64.lib", fast = "$flow/lib/fakeram_256x64.lib" }

# POWER
# The chip's bumps, 50 um apart for each rail with VDD and VSS interleaved. Each bump feeds the M9
# straps of its net under its 16 um pad, three straps for every bump.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [["M9", 18.200, 25.0], ["M9", 23.600, 25.0], ["M9", 29.000, 25.0], ["M9", 18.200, 75.0], ["M9", 23.600, 75.0], ["M9", 29.000, 75.0], ["M9", 18.200, 125.0], ["M9", 23.600, 125.0], ["M9", 29.000, 125.0], ["M9", 18.200, 175.0], ["M9", 23.600, 175.0], ["M9", 29.000, 175.0], ["M9", 72.200, 25.0], ["M9", 77.600, 25.0], ["M9", 83.000, 25.0], ["M9", 72.200, 75.0], ["M9", 77.600, 75.0], ["M9", 83.000, 75.0], ["M9", 72.200, 125.0], ["M9", 77.600, 125.0], ["M9", 83.000, 125.0], ["M9", 72.200, 175.0], ["M9", 77.600, 175.0], ["M9", 83.000, 175.0], ["M9", 120.800, 25.0], ["M9", 126.200, 25.0], ["M9", 131.600, 25.0], ["M9", 120.800, 75.0], ["M9", 126.200, 75.0], ["M9", 131.600, 75.0], ["M9", 120.800, 125.0], ["M9", 126.200, 125.0], ["M9", 131.600, 125.0], ["M9", 120.800, 175.0], ["M9", 126.200, 175.0], ["M9", 131.600, 175.0], ["M9", 169.400, 25.0], ["M9", 174.800, 25.0], ["M9", 180.200, 25.0], ["M9", 169.400, 75.0], ["M9", 174.800, 75.0], ["M9", 180.200, 75.0], ["M9", 169.400, 125.0], ["M9", 174.800, 125.0], ["M9", 180.200, 125.0], ["M9", 169.400, 175.0], ["M9", 174.800, 175.0], ["M9", 180.200, 175.0], ["M9", 218.000, 25.0], ["M9", 223.400, 25.0], ["M9", 228.800, 25.0], ["M9", 218.000, 75.0], ["M9", 223.400, 75.0], ["M9", 228.800, 75.0], ["M9", 218.000, 125.0], ["M9", 223.400, 125.0], ["M9", 228.800, 125.0], ["M9", 218.000, 175.0], ["M9", 223.400, 175.0], ["M9", 228.800, 175.0]]
sources.VSS = [["M9", 42.500, 50.0], ["M9", 47.900, 50.0], ["M9", 53.300, 50.0], ["M9", 42.500, 100.0], ["M9", 47.900, 100.0], ["M9", 53.300, 100.0], ["M9", 42.500, 150.0], ["M9", 47.900, 150.0], ["M9", 53.300, 150.0], ["M9", 96.500, 50.0], ["M9", 101.900, 50.0], ["M9", 107.300, 50.0], ["M9", 96.500, 100.0], ["M9", 101.900, 100.0], ["M9", 107.300, 100.0], ["M9", 96.500, 150.0], ["M9", 101.900, 150.0], ["M9", 107.300, 150.0], ["M9", 145.100, 50.0], ["M9", 150.500, 50.0], ["M9", 155.900, 50.0], ["M9", 145.100, 100.0], ["M9", 150.500, 100.0], ["M9", 155.900, 100.0], ["M9", 145.100, 150.0], ["M9", 150.500, 150.0], ["M9", 155.900, 150.0], ["M9", 193.700, 50.0], ["M9", 199.100, 50.0], ["M9", 204.500, 50.0], ["M9", 193.700, 100.0], ["M9", 199.100, 100.0], ["M9", 204.500, 100.0], ["M9", 193.700, 150.0], ["M9", 199.100, 150.0], ["M9", 204.500, 150.0], ["M9", 242.300, 50.0], ["M9", 247.700, 50.0], ["M9", 253.100, 50.0], ["M9", 242.300, 100.0], ["M9", 247.700, 100.0], ["M9", 253.100, 100.0], ["M9", 242.300, 150.0], ["M9", 247.700, 150.0], ["M9", 253.100, 150.0]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flameback_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flameback_hdr_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port clears only the first stage of its domain's two-flop reset synchronizer, and the registers take the reset from the second stage, on the clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_*"]
to = ["u_cfg_cdc.*stage1"]
reason = "request and acknowledge of the configuration and status handshakes, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_*"]
reason = "the configuration and status hold registers are stable while the acknowledge is high and are copied only on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of the cfg_clk stretch of a scan chain for half a cycle so that the chain crosses between the clock trees safely in shift"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "pyr_tdata[120]", "pyr_tdata[121]", "pyr_tdata[122]", "pyr_tdata[123]", "pyr_tdata[124]", "pyr_tdata[125]", "pyr_tdata[126]", "pyr_tdata[127]", "mos_tdata[120]", "mos_tdata[121]", "mos_tdata[122]", "mos_tdata[123]", "mos_tdata[124]", "mos_tdata[125]", "mos_tdata[126]", "mos_tdata[127]"]
reason = "the interface ignores these bits: register addresses are word-aligned byte addresses, no register field lies above bit 26, and bits 127:120 of the pyramid and mosaic beats are unused"
