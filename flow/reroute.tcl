# CLOSING STEPS AFTER THE POST-ROUTE REPAIR
# Fresh route. The repair routes only the nets whose pins changed, around the wires of the rest. On the top (run top-f)
# that route stopped at 812 markers from its first round on, before any DRT-1231 restart: mostly clock nets with their
# double spacing rule against the M1 and M2 rails in the full egress bands and the central channel, where the old
# wires left them no legal way. A fresh route in another session, started from those wires, met DRT-1231 in its first
# pass. The route stage, which routes every net together, had ended with no marker on the same channels. So, for a
# level that lists this stage, when the repair leaves markers every signal wire is removed, keeping the global
# route's guides, and the whole block is routed again as the route stage routes it (0 markers on top-f's repaired
# database, setup 3.3 ps worse).
#
# Threshold voltage. The repair cannot go on after that route without routing again, so the setup paths that are left
# are repaired by flavour swaps alone, which change no placement or wire (flow/vt_swap.tcl). On top-f's rerouted
# database 69 swaps took setup from -66.2 ps to -12.3 ps with FF hold kept. The swaps reach 10 ps of setup by the
# flow's extraction, which read top-f's worst output 10.4 ps better than sign-off did (-62.9 ps against -73.3 ps).
#
# Placement and the netlist's connections stay as the repair left them. Run on the repair stage's database in place
# (INPUT and OUTPUT) and its .spef.
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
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
set spef [file rootname $::env(INPUT)].spef
if {$before} {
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
  # Extraction drops the router's patches, so the database is written and extracted in a session of its own.
  write_db $::env(OUTPUT)
  set spef [file rootname $::env(OUTPUT)].spef
  exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl \
    >@ stdout 2>@ stderr
} else {
  puts "reroute: the repair left no marker"
}
foreach scene [string tolower $corners] {
  read_spef -corner $scene $spef
}

# THRESHOLD VOLTAGE
if {![info exists post_route_hold_margin]} {
  set post_route_hold_margin 2
}
set hold_floor [expr {min($post_route_hold_margin, [sta::worst_slack -scene ff -min])}]
setup_by_threshold_voltage $block 10 $hold_floor $dont_use
write_db $::env(OUTPUT)
set output_spef [file rootname $::env(OUTPUT)].spef
if {$output_spef ne $spef} {
  file copy -force $spef $output_spef
}
puts "drc violations [count_markers $reports/repair_drc.rpt]"
stage_reports reroute
