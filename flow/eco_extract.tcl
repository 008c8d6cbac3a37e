source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
write_db $::env(OUTPUT)

# EXTRACTED PARASITICS
# Extraction drops the router's patches, so it runs in a session of its own on the written database. One set of rules
# serves both corners.
set spef [file rootname $::env(OUTPUT)].spef
exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl \
  >@ stdout 2>@ stderr
foreach scene [string tolower $corners] {
  read_spef -corner $scene $spef
}

# THRESHOLD VOLTAGE
# The repair rounds time every net that they change by wire load models (EST-0027), since the rest come from a SPEF.
# In eco-f the second round read +6.7 ps at SS after its last moves, and the routed and extracted lane read -18.0 ps,
# on a path through frozen RVT cells that the round had left as they were. Flavour swaps change no placement or wire,
# so they are made here on the extracted wires, and the SPEF stays valid.
if {![info exists post_route_hold_margin]} {
  set post_route_hold_margin 2
}
set hold_floor [expr {min($post_route_hold_margin, [sta::worst_slack -scene ff -min])}]
setup_by_threshold_voltage $block 10 $hold_floor $dont_use
write_db $::env(OUTPUT)
stage_reports eco_final
