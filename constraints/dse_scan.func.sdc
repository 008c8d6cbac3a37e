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
set_input_delay {*}$outside -max 750 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# INPUT LINKS
set_input_delay {*}$outside -max 750 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# OUTPUT LINKS
set_output_delay {*}$outside -max 750 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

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
