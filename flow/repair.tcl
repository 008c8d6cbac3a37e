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
set_dont_use $dont_use
set reports $::env(REPORTS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Sign-off read hold 0.4 ps below the flow on the routed scan partition, so a level without a margin of its own is
# repaired below 2 ps.
if {![info exists post_route_hold_margin]} {
  set post_route_hold_margin 2
}
set spef [file rootname $::env(INPUT)].spef
foreach scene [string tolower $corners] {
  read_spef -corner $scene $spef
}

# REPAIR ON THE ROUTED BLOCK
# Only new and resized cells may move, so the rest keep their wires. The nets whose pins changed lose their wires and
# are routed again by the incremental global route and the detailed router. The hold buffers of the first round are
# placed and routed by estimate, and in route-f the lane's first round left an SRAM input at -1.5 ps once extracted,
# so a second round repairs what the first round's wires left.
set rounds 2
set round 0
set extracted 0
while {1} {
  set misses 0
  foreach scene [string tolower $corners] {
    set setup [sta::worst_slack -scene $scene -max]
    set hold [sta::worst_slack -scene $scene -min]
    puts [format "%s before repair round %d: setup %.1f ps, hold %.1f ps" $scene [expr {$round + 1}] $setup $hold]
    if {$setup < 0 || $hold < $post_route_hold_margin} {
      incr misses
    }
  }
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  puts [format "before repair round %d: %d slew and %d capacitance violations" [expr {$round + 1}] $slew_misses \
    $capacitance_misses]
  incr misses [expr {$slew_misses + $capacitance_misses}]
  if {!$misses || $round == $rounds} {
    break
  }
  incr round

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  source $::env(FLOW_DIR)/closing_fixes.tcl
  # Hold buffers added after the last slew repair can overload a driver, so slew and capacitance are repaired again
  # on the extracted wires.
  repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes
  repair_timing -hold -hold_margin $post_route_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent

  set fixed [list]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before [$inst getName]] master location
      if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "post-route repair round %d: %d nets routed again" $round [dict size $touched]]
  global_route -end_incremental
  detailed_route_retrying $block $reports/repair_drc.rpt $route_iterations "post-route repair"
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Extraction drops the router's patches, and a later round goes on from this database, so the database is written
  # and its wires are extracted in a session of their own.
  write_db $::env(OUTPUT)
  set spef [file rootname $::env(OUTPUT)].spef
  exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl \
    >@ stdout 2>@ stderr
  foreach scene [string tolower $corners] {
    read_spef -corner $scene $spef
  }
  set extracted 1
}
if {!$round} {
  puts "post-route repair: nothing to repair"
  if {[file exists $reports/route_drc.rpt]} {
    file copy -force $reports/route_drc.rpt $reports/repair_drc.rpt
  } else {
    close [open $reports/repair_drc.rpt w]
  }
}
check_antennas -report_file $reports/repair_antennas.rpt
write_db $::env(OUTPUT)

# DRC COUNT
set handle [open $reports/repair_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "drc violations $violations"

# EXTRACTED PARASITICS
# Written after the database, since extraction drops the router's patches.
if {!$extracted} {
  set spef [file rootname $::env(OUTPUT)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene [string tolower $corners] {
    read_spef -corner $scene $spef
  }
}
stage_reports repair
