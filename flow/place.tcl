source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
read_sdc $::env(SDC)
source $::env(CONSTRAINT_CHECK)

# SCAN ENABLE
# The functional constraints hold scan_en low, and repair leaves a constant net alone. It is freed here so that its
# fanout to every scan flop and clock gate gets a buffer tree.
unset_case_analysis [get_ports scan_en]

# ROUTING AND PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -bin_grid_count $place_bins \
  -pad_left $cell_padding -pad_right $cell_padding

# LEVEL STEPS
# A level can move cells between global placement and the scan chains in flow/levels/LEVEL.place.tcl.
set level_steps $::env(FLOW_DIR)/levels/$::env(LEVEL).place.tcl
if {[file exists $level_steps]} {
  source $level_steps
  after_global_placement
}

# SCAN CHAINS
# The chains are stitched after the ports were buffered, so each scan input gets its buffer here.
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# ELECTRICAL REPAIR
# Synthesis leaves one tie cell for each constant, so each load gets its own here.
repair_tie_fanout TIELOx1_ASAP7_75t_R/L -separation 2
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H -separation 2
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0

# TIMING REPAIR
# Setup only, at both corners. Hold is reported here and repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_passes
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS)
report_design_area
report_design_area > $reports/place_area.rpt
set slack_lines {}
foreach scene [string tolower $corners] {
  foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack -scene $scene -$delay]
    set total [sta::total_negative_slack -scene $scene -$delay]
    lappend slack_lines [format "%-3s %-6s worst slack %9.1f ps   total negative slack %11.1f ps" $scene $check $worst $total]
  }
}
set slack_file [open $reports/place_slack.rpt w]
puts $slack_file [join $slack_lines \n]
close $slack_file
puts [join $slack_lines \n]
report_checks -path_delay max -group_path_count 10 -format summary > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 10 -format summary > $reports/place_hold_paths.rpt
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 5 -format summary > $reports/place_ports.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format summary >> $reports/place_ports.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/place_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

write_db $::env(OUTPUT)
