source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $::env(REPORTS)

# LEVEL STEPS
# A level can add steps as procedures in flow/levels/LEVEL.grt.tcl.
set level_steps $::env(FLOW_DIR)/levels/$::env(LEVEL).grt.tcl
if {[file exists $level_steps]} {
  source $level_steps
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[llength [info procs before_global_route]]} {
  before_global_route
}
pin_access
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
set_placement_padding -global -left $cell_padding -right $cell_padding
estimate_parasitics -global_routing
foreach scene [string tolower $corners] {
  puts [format "%s before repair: setup %.1f ps, hold %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
}
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
set_placement_padding -global -left 0 -right 0
check_placement -verbose

if {[llength [info procs after_global_route]]} {
  after_global_route
}

# ANTENNAS
# The platform's technology LEF has no antenna rules, so the check is run for the record and repair finds nothing.
repair_antennas
check_antennas -report_file $reports/grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
stage_reports grt
write_db $::env(OUTPUT)
