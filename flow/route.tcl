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
set reports $::env(REPORTS)

# LEVEL STEPS
# A level can add steps as procedures in flow/levels/LEVEL.route.tcl.
set level_steps $::env(FLOW_DIR)/levels/$::env(LEVEL).route.tcl
if {[file exists $level_steps]} {
  source $level_steps
}
if {[llength [info procs before_detailed_route]]} {
  before_detailed_route
}

# DETAILED ROUTE
# The routed database is kept before fill, so that a failure later in the stage does not cost the route.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
write_db [file dirname $::env(OUTPUT)]/route.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

# DRC COUNT
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "drc violations $violations"

# EXTRACTED PARASITICS
# Extraction comes after the database is written, since it drops the router's patches. One set of rules serves both
# corners.
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach scene [string tolower $corners] {
  read_spef -corner $scene $spef
}
stage_reports final
