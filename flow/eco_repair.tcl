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
# Hold keeps the level's post-route margin, post_route_hold_margin (2 ps unless the level sets one), since the tree
# and global-route margins would buffer frozen paths again. Setup keeps 5 ps: the ECO's new cells and rerouted nets
# are repaired on estimated wires, and in eco-d they lost 3.0 ps once routed and extracted (sign-off -2.96 ps, from
# u_front.u_tokens.second_in[2]_reg to u_front.u_tokens.allowance[31]_reg). On eco-d's routed lane only 10
# endpoints had less than 5 ps at SS, so the margin touches few frozen paths.
if {![info exists post_route_hold_margin]} {
  set post_route_hold_margin 2
}
set eco_setup_margin 5 ;# ps
foreach scene [string tolower $corners] {
  read_spef -corner $scene $::env(SPEF)
}

# CELLS BEFORE REPAIR
# Taken ahead of the closing fixes, so that the cells they resize or add are legalised and their nets routed again.
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
}

source $::env(FLOW_DIR)/closing_fixes.tcl

set misses 0
foreach scene [string tolower $corners] {
  set setup [sta::worst_slack -scene $scene -max]
  set hold [sta::worst_slack -scene $scene -min]
  puts [format "%s before repair: setup %.1f ps, hold %.1f ps" $scene $setup $hold]
  if {$setup < $eco_setup_margin || $hold < $post_route_hold_margin} {
    incr misses
  }
}
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "before repair: %d slew and %d capacitance violations" $slew_misses $capacitance_misses]
incr misses [expr {$slew_misses + $capacitance_misses}]

# REPAIR
# The frozen cells stay locked. A cell that the resizer swaps takes its new master where it is, and is legalised
# with the new buffers. The electrical repair keeps the level's margins: without them eco-c left the guard's
# cones at 320.1 ps against the 320 ps limit at sign-off.
if {$misses} {
  repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $repair_passes
  repair_timing -hold -hold_margin $post_route_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $hold_buffer_percent
} else {
  puts "eco repair: nothing to repair"
}

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
check_placement -verbose
foreach inst $resized {
  $inst setPlacementStatus LOCKED
}

# NETS TO ROUTE AGAIN
# Every net of a new, moved, resized or rewired cell, and every net of a removed buffer, loses its wires.
set touched [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set now [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach {pin net_name} [lindex $now 2] {
    dict set touched $net_name 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net_name} [lindex [dict get $before $name] 2] {
      dict set touched $net_name 1
    }
  }
}
set removed 0
dict for {name record} $before {
  if {![dict exists $present $name]} {
    incr removed
    foreach {pin net_name} [lindex $record 2] {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  incr rerouted
}
set added [expr {[llength [$block getInsts]] - [dict size $before] + $removed}]
puts [format "eco repair: %d cells added, %d removed, %d resized, %d nets to route again" $added $removed \
  [llength $resized] $rerouted]
write_db $::env(OUTPUT)
