source $::env(SETTINGS)
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach block $::env(BLOCK_VIEWS) {
    read_lef $block.lef
  }
}
source $::env(FLOW_DIR)/liberty.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(CONSTRAINT_CHECK)

# OUTLINE
# The top's outline follows from its partitions: two lane columns and the scan column side by side, two lane rows
# high, with a channel between partitions and along every die edge.
if {[info exists partitions]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lane [[ord::get_db] findMaster dse_lane]
  set scan [[ord::get_db] findMaster dse_scan]
  set lane_width [expr {[$lane getWidth] / double($dbu)}]
  set lane_height [expr {[$lane getHeight] / double($dbu)}]
  set scan_width [expr {[$scan getWidth] / double($dbu)}]
  set scan_height [expr {[$scan getHeight] / double($dbu)}]
  if {$scan_height > 2 * $lane_height + $partition_channel} {
    error "the scan partition is $scan_height um high, more than two lane rows and their channel"
  }
  set east_channel [expr {[info exists east_edge_channel] ? $east_edge_channel : $partition_channel}]
  set die_area [list 0 0 [expr {2 * $lane_width + $scan_width + 3 * $partition_channel + $east_channel}] \
    [expr {2 * $lane_height + 3 * $partition_channel}]]
  puts "top outline: [lindex $die_area 2] x [lindex $die_area 3] um"
}
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

report_design_area
write_db $::env(OUTPUT)
