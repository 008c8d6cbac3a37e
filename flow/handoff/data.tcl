set_thread_count $::env(THREADS)
read_db $::env(INPUT)
source $::env(FLOW_DIR)/liberty.tcl
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} {
  error "handoff: $::env(INPUT) holds [$block getName], not $::env(LEVEL)"
}

# NETLISTS
# The logic netlist leaves out fill, decap and taps, which the netlist with supplies keeps for LVS.
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(OUTPUT).v
write_verilog -include_pwr_gnd $::env(OUTPUT).pg.v

# PARASITICS
# The kit has one set of extraction rules, so one extraction serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
puts "handoff: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
