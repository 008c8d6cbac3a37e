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
set misses 0
foreach scene [string tolower $corners] {
  set setup [sta::worst_slack -scene $scene -max]
  set hold [sta::worst_slack -scene $scene -min]
  puts [format "%s before repair: setup %.1f ps, hold %.1f ps" $scene $setup $hold]
  if {$setup < 0 || $hold < $post_route_hold_margin} {
    incr misses
  }
}
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "before repair: %d slew and %d capacitance violations" $slew_misses $capacitance_misses]
incr misses [expr {$slew_misses + $capacitance_misses}]

# REPAIR ON THE ROUTED BLOCK
# Only new and resized cells may move, so the rest keep their wires. The nets whose pins changed lose their wires and
# are routed again by the incremental global route and the detailed router.
if {$misses} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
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
  puts [format "post-route repair: %d nets routed again" [dict size $touched]]
  global_route -end_incremental

  # The router can find no access point on a pin that the repair did not touch (DRT-1231), where new cells and the
  # old wires around it leave no way in. The wires of every net near that pin are then removed, keeping their
  # guides, and the route is started again.
  set attempt 0
  set route_command [list detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter $route_iterations -verbose 1]
  while {[catch {tee -variable route_log $route_command} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] || [incr attempt] > 3} {
      error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "repair: pin $pin_name not found after DRT-1231"
    }
    set box [[$iterm getInst] getBBox]
    set margin [expr {[$block getDbUnitsPerMicron] * 2}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set cleared 0
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
        continue
      }
      foreach other_iterm [$inst getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts [format "post-route repair: no access point at %s, %d nets near it routed again" $pin_name $cleared]
  }
  unset route_log
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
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
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach scene [string tolower $corners] {
  read_spef -corner $scene $spef
}
stage_reports repair
