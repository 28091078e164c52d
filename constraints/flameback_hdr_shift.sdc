# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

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
# Scan shift holds the scan enable high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode takes the reset synchronizers out of the reset path, as the tester drives resets directly.
set_case_analysis 1 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg_clk [at_mean_arrival cfg_clk]

# CORE PORTS
set core_in [get_ports {pyr_tdata* pyr_tvalid pyr_tlast pyr_tuser* mos_tdata* mos_tvalid mos_tlast mos_tuser*
    flow_in_tdata* flow_in_tvalid flow_in_tlast flow_in_tuser* flow_in_tdest flow_out_tready bayer_tready scan_in*}]
set core_out [get_ports {pyr_tready mos_tready flow_in_tready flow_out_tdata* flow_out_tvalid flow_out_tlast flow_out_tuser*
    bayer_tdata* bayer_tvalid bayer_tlast bayer_tuser* scan_out*}]
set_input_delay {*}$at_clk -max 4000 $core_in
set_input_delay {*}$at_clk -min 0 $core_in
set_output_delay {*}$at_clk -max 4000 $core_out
set_output_delay {*}$at_clk -min 0 $core_out

# REGISTER PORT
set register_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$at_cfg_clk -max 4000 $register_in
set_input_delay {*}$at_cfg_clk -min 0 $register_in
set_output_delay {*}$at_cfg_clk -max 4000 $register_out
set_output_delay {*}$at_cfg_clk -min 0 $register_out

# RESETS
# With the synchronizers bypassed, rst_n reaches the core registers' reset logic directly. The tester changes it only while the clocks are stopped, so half a shift period bounds it and it has no hold relation to clk.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n reaches the configuration registers the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK CROSSINGS
# The tester drives both clocks, but their trees are not balanced to each other. A chain passes between the domains only through a lockup latch, which releases the data on the falling edge, so half a shift period bounds the hop.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# The lockup latch holds the data for half a shift period past the launching edge, which covers any skew between the two trees. Functional crossings capture nothing in shift, since every scan flop selects its scan input.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
