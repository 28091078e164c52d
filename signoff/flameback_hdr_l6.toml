include = "signoff/flameback_hdr_l6.limits.toml"
design = "design_l6.json"

[vars]
flow = "build/l6"

[files]
synth = "$flow/1_synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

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
# The chip's bumps, 50 um apart for each rail with VDD and VSS interleaved, as scripts/bump_map.py
# writes them for this outline. Each bump feeds the M9 straps of its net under its 16 um pad,
# three straps for every bump.
[power]
workload = "test=workload,lanes=6"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [["M9", 18.200, 25.0], ["M9", 23.600, 25.0], ["M9", 29.000, 25.0], ["M9", 18.200, 75.0], ["M9", 23.600, 75.0], ["M9", 29.000, 75.0], ["M9", 18.200, 125.0], ["M9", 23.600, 125.0], ["M9", 29.000, 125.0], ["M9", 18.200, 175.0], ["M9", 23.600, 175.0], ["M9", 29.000, 175.0], ["M9", 66.800, 25.0], ["M9", 72.200, 25.0], ["M9", 77.600, 25.0], ["M9", 66.800, 75.0], ["M9", 72.200, 75.0], ["M9", 77.600, 75.0], ["M9", 66.800, 125.0], ["M9", 72.200, 125.0], ["M9", 77.600, 125.0], ["M9", 66.800, 175.0], ["M9", 72.200, 175.0], ["M9", 77.600, 175.0], ["M9", 120.800, 25.0], ["M9", 126.200, 25.0], ["M9", 131.600, 25.0], ["M9", 120.800, 75.0], ["M9", 126.200, 75.0], ["M9", 131.600, 75.0], ["M9", 120.800, 125.0], ["M9", 126.200, 125.0], ["M9", 131.600, 125.0], ["M9", 120.800, 175.0], ["M9", 126.200, 175.0], ["M9", 131.600, 175.0], ["M9", 169.400, 25.0], ["M9", 174.800, 25.0], ["M9", 180.200, 25.0], ["M9", 169.400, 75.0], ["M9", 174.800, 75.0], ["M9", 180.200, 75.0], ["M9", 169.400, 125.0], ["M9", 174.800, 125.0], ["M9", 180.200, 125.0], ["M9", 169.400, 175.0], ["M9", 174.800, 175.0], ["M9", 180.200, 175.0], ["M9", 218.000, 25.0], ["M9", 223.400, 25.0], ["M9", 228.800, 25.0], ["M9", 218.000, 75.0], ["M9", 223.400, 75.0], ["M9", 228.800, 75.0], ["M9", 218.000, 125.0], ["M9", 223.400, 125.0], ["M9", 228.800, 125.0], ["M9", 218.000, 175.0], ["M9", 223.400, 175.0], ["M9", 228.800, 175.0], ["M9", 266.600, 25.0], ["M9", 272.000, 25.0], ["M9", 277.400, 25.0], ["M9", 266.600, 75.0], ["M9", 272.000, 75.0], ["M9", 277.400, 75.0], ["M9", 266.600, 125.0], ["M9", 272.000, 125.0], ["M9", 277.400, 125.0], ["M9", 266.600, 175.0], ["M9", 272.000, 175.0], ["M9", 277.400, 175.0]]
sources.VSS = [["M9", 42.500, 50.0], ["M9", 47.900, 50.0], ["M9", 53.300, 50.0], ["M9", 42.500, 100.0], ["M9", 47.900, 100.0], ["M9", 53.300, 100.0], ["M9", 42.500, 150.0], ["M9", 47.900, 150.0], ["M9", 53.300, 150.0], ["M9", 91.100, 50.0], ["M9", 96.500, 50.0], ["M9", 101.900, 50.0], ["M9", 91.100, 100.0], ["M9", 96.500, 100.0], ["M9", 101.900, 100.0], ["M9", 91.100, 150.0], ["M9", 96.500, 150.0], ["M9", 101.900, 150.0], ["M9", 145.100, 50.0], ["M9", 150.500, 50.0], ["M9", 155.900, 50.0], ["M9", 145.100, 100.0], ["M9", 150.500, 100.0], ["M9", 155.900, 100.0], ["M9", 145.100, 150.0], ["M9", 150.500, 150.0], ["M9", 155.900, 150.0], ["M9", 193.700, 50.0], ["M9", 199.100, 50.0], ["M9", 204.500, 50.0], ["M9", 193.700, 100.0], ["M9", 199.100, 100.0], ["M9", 204.500, 100.0], ["M9", 193.700, 150.0], ["M9", 199.100, 150.0], ["M9", 204.500, 150.0], ["M9", 242.300, 50.0], ["M9", 247.700, 50.0], ["M9", 253.100, 50.0], ["M9", 242.300, 100.0], ["M9", 247.700, 100.0], ["M9", 253.100, 100.0], ["M9", 242.300, 150.0], ["M9", 247.700, 150.0], ["M9", 253.100, 150.0]]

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
