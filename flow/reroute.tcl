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
# A closing repair round on the fresh wires comes between the two (below). Reads the post-route repair's database
# (INPUT) and its .spef and writes the closing database (OUTPUT).
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
source $::env(FLOW_DIR)/split_long_nets.tcl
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

# Every signal wire is removed, keeping the guides, and the block routed again as the route stage routes it. The
# database is then written and extracted in a session of its own, since extraction drops the router's patches.
proc route_every_net {block reports label} {
  global route_iterations fill_cells
  remove_fillers
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts [format "%s: wires of %d nets removed, guides kept" $label $cleared]
  detailed_route_retrying $block $reports/repair_drc.rpt $route_iterations $label
  return [finish_route $reports]
}

proc finish_route {reports} {
  global fill_cells corners
  check_antennas -report_file $reports/repair_antennas.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $::env(OUTPUT)
  set spef [file rootname $::env(OUTPUT)].spef
  exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl \
    >@ stdout 2>@ stderr
  foreach scene [string tolower $corners] {
    read_spef -corner $scene $spef
  }
  return $spef
}

set before [count_markers $reports/repair_drc.rpt]
if {$before} {
  file copy -force $reports/repair_drc.rpt $reports/repair_incremental_drc.rpt
  puts [format "reroute: %d markers after the repair's route" $before]
  set spef [route_every_net $block $reports "reroute"]
} else {
  puts "reroute: the repair left no marker"
  set spef [file rootname $::env(INPUT)].spef
  foreach scene [string tolower $corners] {
    read_spef -corner $scene $spef
  }
}

# CLOSING REPAIR
# The fresh route reads some nets worse than the repair's own route did. In top-g a reset net that the repair had
# buffered with a BUFx2 came out at 390 ps of slew at SS (175 um, 33.7 fF), and FF hold fell from 5.4 ps to 0.0 ps. More
# rounds on the extracted wires repair slew and capacitance, and hold below half the repair's margin, which still
# covers flat timing's 2.6 ps and adds few buffers. Only the nets whose pins a round touched are routed again, around
# the fresh wires. On top-g's database that route met DRT-1231 at a register that the round had not changed, and after
# the retry that clears the nets near such a pin it still had 8,520 markers at the end of its first pass. So this route
# gets no such retry and a third of the route stage's iterations, and when it stops or leaves any marker every net is
# routed again as above. Setup is left to the flavour swaps below.
#
# The parasitics are read from the SPEF, which has no entry for a net that a round makes, and in top-h the round sized
# the drivers of such nets for no wire (EST-0027, wire load models): a BUFx2 that it placed for 34.9 fF of reset wire
# came out at 463 ps. With placement as the source of estimates, a net that the round changes gets a placement estimate
# and every other net keeps its extracted wire. A later round then sees the new nets extracted. A net whose route runs
# far longer than that estimate gets a buffer halfway along its route first (flow/split_long_nets.tcl).
if {![info exists post_route_hold_margin]} {
  set post_route_hold_margin 2
}
set closing_hold_margin [expr {$post_route_hold_margin / 2.0}]
set closing_route_iterations [expr {$route_iterations / 3}]
set closing_rounds 3
set_dont_use $dont_use
for {set round 1} {$round <= $closing_rounds} {incr round} {
  set hold [sta::worst_slack -scene ff -min]
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  puts [format "closing repair round %d: hold %.1f ps at FF, %d slew and %d capacitance violations" $round $hold \
    $slew_misses $capacitance_misses]
  if {$hold >= $closing_hold_margin && !$slew_misses && !$capacitance_misses} {
    break
  }

  set splits [long_net_splits $split_slew_limit]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  est::set_parasitics_src placement
  remove_fillers
  global_route -start_incremental
  insert_splits $splits
  source $::env(FLOW_DIR)/closing_fixes.tcl
  repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
  repair_timing -hold -hold_margin $closing_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent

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
  puts [format "closing repair round %d: %d nets routed again" $round [dict size $touched]]
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter $closing_route_iterations \
      -verbose 1} message]} {
    puts "closing repair: the route stopped ($message)"
    set markers -1
  } else {
    set markers [count_markers $reports/repair_drc.rpt]
  }
  if {$markers} {
    if {$markers > 0} {
      puts [format "closing repair: %d markers after routing the touched nets" $markers]
    }
    set spef [route_every_net $block $reports "closing route"]
  } else {
    set spef [finish_route $reports]
  }
}
puts [format "closing repair: hold %.1f ps at FF, %d slew and %d capacitance violations after" \
  [sta::worst_slack -scene ff -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# THRESHOLD VOLTAGE
set hold_floor [expr {min($post_route_hold_margin, [sta::worst_slack -scene ff -min])}]
setup_by_threshold_voltage $block 10 $hold_floor $dont_use

# PORT SKEW
# The flow read top-h's worst port register 2.0 ps nearer the mean than sign-off did (61.9 against 63.9 ps), so the
# target keeps 5 ps from the bar.
set port_skew_target [expr {0.05 * [get_property [get_clocks clk] period] - 5.0}]
port_skew_by_threshold_voltage $block clk $port_skew_target $hold_floor $dont_use
write_db $::env(OUTPUT)
set output_spef [file rootname $::env(OUTPUT)].spef
if {$output_spef ne $spef} {
  file copy -force $spef $output_spef
}
puts "drc violations [count_markers $reports/repair_drc.rpt]"
stage_reports reroute
