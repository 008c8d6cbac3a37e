# PARTITIONS CLOSED TO ROUTING
# M7 is the only layer of the top that passes over a partition. The global router counts it in its planar grid, but
# its layer assignment put long vertical runs over a lane on M3, where the lane blocks every track, and its
# congestion passes never moved them, since the planar grid showed no overflow there. With M7 closed over the
# partitions too, the few nets that cross one go round it through the channels.
proc before_global_route {} {
  global hold_delay_cells
  unset_dont_use [get_lib_cells $hold_delay_cells]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [list]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend region [expr {$value / double($dbu)}]
    }
    set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
  }
}
