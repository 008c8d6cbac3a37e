source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners SS
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/route_retry.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(REPORTS)
set stage $::env(STAGE)
set block [ord::get_db_block]

# NETS TO ROUTE
# The earlier stages took the wires and guides off every net whose pins they changed.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

set changed [unrouted_nets $block]
puts [format "eco route %s: %d nets to route" $stage [llength $changed]]
set drc $reports/eco_${stage}_drc.rpt
if {[llength $changed] == 0} {
  close [open $drc w]
} else {
  # GLOBAL ROUTE
  # The incremental router routes again only the nets whose pins differ from those it saw when it started, and the
  # changed nets were edited in earlier stages. One pin of each is therefore disconnected before the start and
  # connected again after it. The router's grid holds none of the frozen nets' guides, so the changed nets are
  # routed as if alone, and the detailed router resolves the conflicts.
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  set detached {}
  foreach net $changed {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
  global_route -start_incremental
  foreach {iterm net} $detached {
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/eco_${stage}_congestion.rpt
  set unguided 0
  foreach net $changed {
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided} {
    error [format "eco route %s: %d changed nets without guides" $stage $unguided]
  }

  # DETAILED ROUTE
  # The frozen nets keep their wires as ordinary nets, which the router rips up and routes again wherever a marker
  # needs it.
  detailed_route_retrying $block $drc $route_iterations "eco route $stage"
}

# MARKERS
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
  error [format "eco route %s: %d nets without wires, first %s" $stage [llength $unrouted] \
    [[lindex $unrouted 0] getName]]
}
set handle [open $drc]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts [format "eco route %s: drc violations %d" $stage $violations]
check_antennas -report_file $reports/eco_${stage}_antennas.rpt
write_db $::env(OUTPUT)

# EXTRACTED PARASITICS
# Extraction drops the router's patches, so it comes after the database is written.
if {[info exists ::env(SPEF)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
}
