# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical only, so the macros carry twice the standard-cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Functional mode: the scan muxes and clock-gate test enables are held off.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
# The top's reset and link registers are clocked ahead of the lane's mean arrival: flat timing read hold at -32.8 ps
# (FF) into lanes 0 and 1 where the lane's own run passed. So these inputs may change 50 ps before the mean.
set early_top -50
set_input_delay {*}$outside -max 750 [get_ports rst_n]
set_input_delay {*}$outside -min $early_top [get_ports rst_n]

# INPUT LINK
set link_in [get_ports {in_valid in_data* in_keep* in_first in_last in_format* in_tag*}]
set_input_delay {*}$outside -max 750 $link_in
set_input_delay {*}$outside -min $early_top $link_in
set_output_delay {*}$outside -max 750 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# OUTPUT LINK
set link_out [get_ports {out_valid out_data* out_keep* out_last out_error out_tag*}]
set_output_delay {*}$outside -max 750 $link_out
set_output_delay {*}$outside -min 0 $link_out
# The credit comes from the east channel around the scan partition, the longest wire that reaches a lane.
set_input_delay {*}$outside -max 800 [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# REGISTER WINDOW
set_input_delay {*}$outside -max 750 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
# The top merges the five windows' answers by OR before the bridge's answer register, which took up to 850 ps
# after the pin at placement, so the answers leave the partition within 310 ps.
set_output_delay {*}$outside -max 900 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# SCAN
# The chain ends carry nothing while scan_en is low, but they are timed here so that hold repair on the functional
# constraints also covers the first and last stage of every chain.
set_input_delay {*}$outside -max 750 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
