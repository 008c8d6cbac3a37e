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
write_db $::env(OUTPUT)

# EXTRACTED PARASITICS
# Extraction drops the router's patches, so the database is written first. One set of rules serves both corners.
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach scene [string tolower $corners] {
  read_spef -corner $scene $spef
}
stage_reports eco_final
