# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a single typical view that stands in at every corner, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# Functional mode holds the scan enable and the scan mode low, which closes every clock gate's test enable and puts the reset synchronizers back in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg_clk [at_mean_arrival cfg_clk]

# PYRAMID AND MOSAIC IN
set west_in [get_ports {pyr_tdata* pyr_tvalid pyr_tlast pyr_tuser* mos_tdata* mos_tvalid mos_tlast mos_tuser*}]
set west_out [get_ports {pyr_tready mos_tready}]
set_input_delay {*}$at_clk -max 355 $west_in
set_input_delay {*}$at_clk -min 0 $west_in
set_output_delay {*}$at_clk -max 355 $west_out
set_output_delay {*}$at_clk -min 0 $west_out

# FLOW IN
set flow_in [get_ports {flow_in_tdata* flow_in_tvalid flow_in_tlast flow_in_tuser* flow_in_tdest}]
set_input_delay {*}$at_clk -max 400 $flow_in
set_input_delay {*}$at_clk -min 0 $flow_in
set_output_delay {*}$at_clk -max 400 [get_ports flow_in_tready]
set_output_delay {*}$at_clk -min 0 [get_ports flow_in_tready]

# FLOW OUT AND BAYER OUT
set dma_out [get_ports {flow_out_tdata* flow_out_tvalid flow_out_tlast flow_out_tuser* bayer_tdata* bayer_tvalid bayer_tlast bayer_tuser*}]
set dma_in [get_ports {flow_out_tready bayer_tready}]
set_output_delay {*}$at_clk -max 445 $dma_out
set_output_delay {*}$at_clk -min 0 $dma_out
set_input_delay {*}$at_clk -max 445 $dma_in
set_input_delay {*}$at_clk -min 0 $dma_in

# REGISTER PORT
set register_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$at_cfg_clk -max 2500 $register_in
set_input_delay {*}$at_cfg_clk -min 0 $register_in
set_output_delay {*}$at_cfg_clk -max 2500 $register_out
set_output_delay {*}$at_cfg_clk -min 0 $register_out

# SCAN
set_input_delay {*}$at_clk -max 355.6 [get_ports scan_in*]
set_input_delay {*}$at_clk -min 0 [get_ports scan_in*]
set_output_delay {*}$at_clk -max 355.6 [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]

# RESETS
# rst_n asserts asynchronously at its synchronizer and gates the stream handshake outputs directly. The bound of one core period keeps the assertion inside the first cycle of reset, and removal is left to the synchronizer.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n does the same for the register port and cfg_ack, bounded to one configuration period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK CROSSINGS
# Configuration and status cross between the asynchronous clocks as buses held stable behind a four-phase handshake, whose request and acknowledge pass two-flop synchronizers. One core period bounds each path, well inside the two destination cycles before the bus is sampled.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, and the synchronizers and the held bus take care of capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
