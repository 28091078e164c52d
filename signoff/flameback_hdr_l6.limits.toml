# Flameback-HDR six-lane derivative, flat ASAP7 block: the specification's limits
kind = "block"
kit = "asap7"
cells = 180000                 # ceiling: twice the six-lane estimate of 90,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

[power]
corner = "SS"                  # targets at SS, 0.63 V, 100 C
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x128 = 2.0, fakeram_256x64 = 1.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889              # 1.125 GHz core clock

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0                # 200 MHz configuration clock

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]    # hold, setup

# PORTS
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["pyr_*", "mos_*"]
modes = ["func"]
input_ns = [0.0, 0.355]        # front end abuts the west edge
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["flow_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["flow_out_*", "bayer_*"]
modes = ["func"]
input_ns = [0.0, 0.445]        # distant write DMA
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_lanes"         # the derivative runs six lanes
min = 6
max = 6

[[goal]]
figure = "iteration_overhead_cycles"    # cycles per iteration beyond one pixel per lane per cycle
value = "bench_iteration_cycles - 2048 / bench_lanes"
max = 16

# OUTLINE
[[goal]]
figure = "die_area_um2"        # 3:2 at 52% utilization of the six-lane RTL: 302.4 x 201.7 um
max = 61020
