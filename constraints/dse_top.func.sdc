# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode: the scan muxes and clock-gate test enables are held off.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# WEST STREAM
set west_in [get_ports {in_valid in_data* in_keep* in_first in_last in_tag* in_format*}]
set_input_delay {*}$core -max 560 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 625 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]
# The pacing outputs decide the source's offer in the same cycle, so they get the budget of in_ready.
set west_pacing [get_ports {in_room* in_open in_lane*}]
set_output_delay {*}$core -max 625 $west_pacing
set_output_delay {*}$core -min 0 $west_pacing

# EAST CHANNELS
set east_out [get_ports {eg_valid* eg_data* eg_keep* eg_match* eg_last* eg_error* eg_tag*}]
set_output_delay {*}$core -max 680 $east_out
set_output_delay {*}$core -min 0 $east_out
set_input_delay {*}$core -max 625 [get_ports eg_credit*]
set_input_delay {*}$core -min 0 [get_ports eg_credit*]

# AHB-LITE
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_out [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$bus -max 1000 $ahb_in
set_input_delay {*}$bus -min 0 $ahb_in
set_output_delay {*}$bus -max 1000 $ahb_out
set_output_delay {*}$bus -min 0 $ahb_out

# CORE RESET
# rst_n asserts asynchronously and is released only through reset synchronizers in clk, so it has no port budget.
# Its wire to them is held to one clk period, and hold does not apply to an asynchronous input.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. They meet only at the bridge's handshake synchronizers, the irq synchronizer and the
# reset synchronizers, so every path between them is bounded to one clk period rather than cut. The bridge's held
# request and answer words then settle before the synchronized handshake that qualifies them. Hold does not apply
# between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hresetn is timed in hclk, where it resets the bus side directly. Its copy into clk passes a reset synchronizer, so
# that path is held to the port budget plus one clk period.
set_max_delay 2250 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# SCAN
# The chain ends carry nothing while scan_en is low, but they are timed here so that hold repair on the functional
# constraints also covers the first and last stage of every chain. Chains 0 to 24 hold clk registers. The stitch
# gives the hclk registers the last chain, so its ends are timed in hclk, since the bound between the clocks would
# otherwise count the clk tree's latency into its input delay.
set core_scan_in [get_ports {scan_in[0:24]}]
set core_scan_out [get_ports {scan_out[0:24]}]
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$bus -max 250 [get_ports {scan_in[25]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$bus -max 250 [get_ports {scan_out[25]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[25]}]
