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

  # CLOCK BALANCE ON GLOBAL ROUTES
  # The tree stage balances by placement estimate. In top-c the dispatcher's head branch read 30.6 ps after the
  # registers' mean there, 75.0 ps on the global routes and 88.7 ps once routed, and across all registers the
  # global routes came within 27.7 ps of the routed arrivals where the estimate was up to 58.2 ps off. The tree is
  # therefore balanced again on a first global route, with delay buffers of its own, before the route that the
  # repair and the detailed router use.
  global partition_drivers congestion_iterations cell_padding
  source $::env(FLOW_DIR)/levels/dse_top.cts.tcl
  set partition_drivers [partition_pin_drivers]
  pin_access
  global_route -congestion_iterations $congestion_iterations

  # SLEW REPAIR ON THE FIRST GLOBAL ROUTE
  # The scan enable, reset and east register nets reach their slew limits only on global routes. In top-j the
  # repair after the main route found 123 pins over, up to 1.36 ns, and its 218 buffers left one M4 gcell over
  # capacity in the incremental route, which has no congestion passes. The buffers are therefore placed here, and
  # the main route with its congestion passes takes them in, so this incremental route may end congested.
  global slew_margin capacitance_margin
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
  set_placement_padding -global -left $cell_padding -right $cell_padding
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion

  clock_balance route
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
}
