# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# CORE PORTS
# Chains 0 to 24 hold clk registers. The last chain holds the hclk registers, so its ends are timed with the bus.
set core_in [get_ports {in_valid in_data* in_keep* in_first in_last in_tag* in_format* eg_credit* scan_in[0:24]}]
set core_out [get_ports {in_ready in_room* in_open in_lane* eg_valid* eg_data* eg_keep* eg_match* eg_last* eg_error* eg_tag* scan_out[0:24]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AHB-LITE
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[25]}]
set ahb_out [get_ports {hreadyout hresp hrdata* irq scan_out[25]}]
set_input_delay {*}$bus -max 4000 $ahb_in
set_input_delay {*}$bus -min 0 $ahb_in
set_output_delay {*}$bus -max 4000 $ahb_out
set_output_delay {*}$bus -min 0 $ahb_out

# CORE RESET
# rst_n asserts asynchronously and is released only through reset synchronizers in clk, so it has no port budget.
# Its wire to them is held to one functional clk period, and hold does not apply to an asynchronous input.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk stay asynchronous in shift mode, and the chains never cross between them. The functional bound of
# one clk period is kept on every path between the clocks, and hold does not apply between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hresetn is timed in hclk, where it resets the bus side directly. Its copy into clk passes a reset synchronizer, so
# that path is held to the port budget plus one clk period.
set_max_delay 5250 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
