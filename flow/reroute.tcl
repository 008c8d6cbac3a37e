# FRESH DETAILED ROUTE AFTER THE POST-ROUTE REPAIR
# The repair routes only the nets whose pins changed, around the wires of the rest. On the top (run top-f) that route
# stopped at 812 markers from its first round on, before any DRT-1231 restart: mostly clock nets with their double
# spacing rule against the M1 and M2 rails in the full egress bands and the central channel, where the old wires left
# them no legal way. A fresh route in another session, started from those wires, met DRT-1231 in its first pass. The
# route stage, which routes every net together, had ended with no marker on the same channels.
#
# So, for a level that lists this stage, when the repair leaves markers every signal wire is removed, keeping the
# global route's guides, and the whole block is routed again as the route stage routes it. Placement and the netlist
# stay as the repair left them. Run in place on the repair stage's database (INPUT and OUTPUT) and its .spef.
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/route_retry.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(REPORTS)
set block [ord::get_db_block]

proc count_markers {path} {
  if {![file exists $path]} {
    error "reroute: no marker report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set before [count_markers $reports/repair_drc.rpt]
if {!$before} {
  puts "reroute: the repair left no marker, nothing to do"
  exit
}
file copy -force $reports/repair_drc.rpt $reports/repair_incremental_drc.rpt

remove_fillers
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts [format "reroute: %d markers after the repair's route; wires of %d nets removed, guides kept" $before $cleared]
detailed_route_retrying $block $reports/repair_drc.rpt $route_iterations "reroute"
check_antennas -report_file $reports/repair_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
puts "drc violations [count_markers $reports/repair_drc.rpt]"

# EXTRACTED PARASITICS
# Written after the database, since extraction drops the router's patches.
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach scene [string tolower $corners] {
  read_spef -corner $scene $spef
}
stage_reports reroute
