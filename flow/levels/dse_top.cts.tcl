# PLACEMENT HELPERS
proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer_after {master name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  return $buffer
}

# A buffer between a net and the given pins, which move to the buffer's output net.
proc clock_buffer_before {master name net pins x y} {
  set buffer [clock_buffer_after $master $name $net $x $y]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# Repeaters along a path through the given points, at most clock_repeater_distance apart. The points follow the
# channels, so the placement estimate of each stretch is the wire that the router can take. Returns the far net.
proc clock_path {name net points} {
  global clock_repeater clock_repeater_distance
  set master [[ord::get_db] findMaster $clock_repeater]
  set distance [expr {$clock_repeater_distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / double($distance))))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
      set ::last_clock_buffer [clock_buffer_after $master ${name}_$index $net $x $y]
      set net [[$::last_clock_buffer findITerm Y] getNet]
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# A balanced binary tree along one channel: from the middle of a span, each level halves it. Returns the leaves as
# {net position} pairs, the position being along the channel's axis.
proc channel_tree {name net axis fixed low high levels} {
  set middle [expr {($low + $high) / 2.0}]
  if {$levels == 0} {
    return [list [list $net $middle]]
  }
  set leaves [list]
  foreach {side start end} [list a $low $middle b $middle $high] {
    set target [expr {($start + $end) / 2.0}]
    if {$axis eq "x"} {
      set points [list [list $middle $fixed] [list $target $fixed]]
    } else {
      set points [list [list $fixed $middle] [list $fixed $target]]
    }
    set branch [clock_path ${name}$side $net $points]
    lappend leaves {*}[channel_tree ${name}$side $branch $axis $fixed $start $end [expr {$levels - 1}]]
  }
  return $leaves
}

proc column_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] - [$box yMin] > 0.8 * ([$core yMax] - [$core yMin])} {
      return $box
    }
  }
  error "no partition spans the core's height"
}

# The middle of the channel between two partitions side by side that lies nearest to x.
proc vertical_channel {x} {
  global partition_channel
  set block [ord::get_db_block]
  set widest [expr {2 * $partition_channel * [$block getDbUnitsPerMicron]}]
  set boxes [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set best $x
  foreach west $boxes {
    foreach east $boxes {
      set gap [expr {[$east xMin] - [$west xMax]}]
      if {$gap <= 0 || $gap > $widest} {
        continue
      }
      set middle [expr {([$west xMax] + [$east xMin]) / 2.0}]
      if {$best == $x || abs($middle - $x) < abs($best - $x)} {
        set best $middle
      }
    }
  }
  return $best
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# CLOCK TRUNKS
# The builder draws straight wires between its buffers, but only M7 of the top passes over a partition, so a wire
# from the clock port to the central channel goes round a lane and one into the east channel round an end of the scan
# column. Its trees came out 300 ps later at global route than at placement, and up to 700 ps apart. The trunks are
# therefore placed here along the channels: one up the vertical channel nearest the port to a balanced tree along
# the central channel, and one along the south edge to a balanced tree up the east channel. The builder makes the
# trees below their taps, and below the clock gates, and nothing above. The partitions' clock pins get a trunk of
# their own, which is balanced after the tree.
proc before_clock_tree {} {
  global hold_delay_cells clock_tap_levels partition_drivers
  unset_dont_use [get_lib_cells $hold_delay_cells]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column [column_box]
  set master [[ord::get_db] findMaster $::clock_repeater]
  set source [[$block findBTerm clk] getNet]
  set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set port_y [expr {[$core yMin] + 0.5 * $dbu}]

  # Loads of the port: registers, clock gates and partitions
  set partition_pins [list]
  set central [list]
  set east [list]
  set east_low ""
  set east_high ""
  set lane_ys [list]
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [pin_location $iterm] x y
    if {[[$inst getMaster] isBlock]} {
      lappend partition_pins $iterm
      if {[[$inst getBBox] xMax] < [$column xMin]} {
        lappend lane_ys $y
      }
    } elseif {$x > [$column xMax]} {
      lappend east [list $iterm $y]
      set east_low [expr {$east_low eq "" ? $y : min($east_low, $y)}]
      set east_high [expr {$east_high eq "" ? $y : max($east_high, $y)}]
    } else {
      lappend central [list $iterm $x]
    }
  }
  set central_y [expr {([tcl::mathfunc::min {*}$lane_ys] + [tcl::mathfunc::max {*}$lane_ys]) / 2.0}]
  set channel_x [vertical_channel $port_x]
  set east_x [expr {([$column xMax] + [$core xMax]) / 2}]

  # Central trunk and its taps
  set root [clock_buffer_after $master clkbuf_trunk_root $source $port_x $port_y]
  set root_net [[$root findITerm Y] getNet]
  set low [$core xMin]
  set high [$column xMin]
  set hub_x [expr {($low + $high) / 2.0}]
  set hub [clock_path clkbuf_trunk_central $root_net \
    [list [list $port_x $port_y] [list $channel_x $port_y] [list $channel_x $central_y] [list $hub_x $central_y]]]
  set central_taps [channel_tree clkbuf_tap_central $hub x $central_y $low $high $clock_tap_levels]

  # East trunk and its taps
  set middle [expr {($east_low + $east_high) / 2.0}]
  set spine [clock_path clkbuf_trunk_east $root_net \
    [list [list $port_x $port_y] [list $east_x $port_y] [list $east_x $middle]]]
  set east_taps [channel_tree clkbuf_tap_east $spine y $east_x $east_low $east_high $clock_tap_levels]

  # Loads to their nearest tap
  set tree_nets [list]
  foreach {loads taps} [list $central $central_taps $east $east_taps] {
    foreach item $loads {
      lassign $item iterm position
      set best ""
      foreach tap $taps {
        lassign $tap net along
        if {$best eq "" || abs($along - $position) < $best_distance} {
          set best $net
          set best_distance [expr {abs($along - $position)}]
        }
      }
      $iterm disconnect
      $iterm connect $best
    }
    foreach tap $taps {
      lappend tree_nets [[lindex $tap 0] getName]
    }
  }
  puts [format "clock trunks: %d loads on %d central taps, %d loads on %d east taps" \
    [llength $central] [llength $central_taps] [llength $east] [llength $east_taps]]

  # Partition trunk: up the same vertical channel, then along the central channel and to each pin
  set partition_hub [clock_path clkbuf_trunk_partition $source \
    [list [list $port_x $port_y] [list $channel_x $port_y] [list $channel_x $central_y]]]
  set partition_drivers [list]
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [pin_location $iterm] x y
    $iterm disconnect
    set net [clock_path clkbuf_partition_$name $partition_hub \
      [list [list $channel_x $central_y] [list $x $central_y] [list $x $y]]]
    $iterm connect $net
    lappend partition_drivers [list $iterm $::last_clock_buffer]
  }

  # Gated nets and the bus clock
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
  set ::clock_tree_nets $tree_nets
}

# BALANCE
proc partition_insertion {view corner} {
  set handle [open ${view}_[string tolower $corner].lib]
  set text [read $handle]
  close $handle
  set values [list]
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $type]
    if {![regexp $pattern $text -> value]} {
      error "no $type clock tree path in ${view}_[string tolower $corner].lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc register_pins {clock} {
  set pins [list]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_spread {clock} {
  set arrivals [list]
  foreach pin [register_pins $clock] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set size [llength $arrivals]
  return [format "least %.1f, tenth %.1f, ninth tenth %.1f, greatest %.1f ps" [lindex $arrivals 0] \
    [lindex $arrivals [expr {$size / 10}]] [lindex $arrivals [expr {$size * 9 / 10}]] [lindex $arrivals end]]
}

# Each register belongs to its clock gate, or to its leaf buffer where no gate is above it.
proc register_groups {clock} {
  set groups [dict create]
  foreach pin [register_pins $clock] {
    set group ""
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set group $driver
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      if {$group eq ""} {
        set group $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$group ne ""} {
      dict lappend groups $group $pin
    }
  }
  return $groups
}

# Delay buffers ahead of each group that is early against the latest tenth of the registers.
proc balance_groups {clock master step} {
  set groups [register_groups $clock]
  set means [list]
  set count 0
  dict for {group pins} $groups {
    lappend means [list [mean_arrival $pins arrival_max_rise] [llength $pins] $group]
    incr count [llength $pins]
  }
  set means [lsort -real -index 0 $means]
  set seen 0
  foreach item $means {
    incr seen [lindex $item 1]
    if {$seen >= 0.9 * $count} {
      set target [lindex $item 0]
      break
    }
  }
  set added 0
  foreach item $means {
    lassign $item mean size group
    set buffers [expr {int(round(($target - $mean) / $step))}]
    set input [$group findITerm [expr {[string match ICG* [[$group getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$group getLocation] x y
    for {set index 0} {$index < $buffers} {incr index} {
      clock_buffer_before $master clkbuf_skew_[$group getId]_$index [$input getNet] [list $input] $x $y
      incr added
    }
  }
  puts [format "clock balance: %s, %d groups, target %.1f ps at ss, %d delay buffers" $clock [llength $means] \
    $target $added]
}

proc partition_report {label} {
  global partition_drivers
  set views [dict create]
  foreach view $::env(BLOCK_VIEWS) {
    dict set views [file tail $view] $view
  }
  foreach corner {ss ff} property {arrival_max_rise arrival_min_rise} {
    set registers [mean_arrival [register_pins clk] $property]
    foreach item $partition_drivers {
      set inst [[lindex $item 0] getInst]
      set arrival [get_property [sta::find_pin [$inst getName]/clk] $property]
      set insertion [partition_insertion [dict get $views [[$inst getMaster] getName]] $corner]
      puts [format "partition clock %s: %s %-7s pin %6.1f + insertion %6.1f = %6.1f ps, registers %6.1f ps, offset %+6.1f ps" \
        $label $corner [$inst getName] $arrival $insertion [expr {$arrival + $insertion}] $registers \
        [expr {$arrival + $insertion - $registers}]]
    }
  }
}

# The pins' arrival plus their partition's insertion delay is brought to the registers' mean at SS. An early pin
# gets delay buffers ahead of its last repeater, and if a pin is late, the register trunk is delayed at its root.
proc after_clock_tree {} {
  global partition_drivers clock_delay_buffer clock_delay_step
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set views [dict create]
  foreach view $::env(BLOCK_VIEWS) {
    dict set views [file tail $view] $view
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach clock {clk hclk} {
    puts "clock spread before balance: $clock [register_spread $clock] at ss"
    balance_groups $clock $master $clock_delay_step
  }
  estimate_parasitics -placement
  foreach clock {clk hclk} {
    puts "clock spread after balance: $clock [register_spread $clock] at ss"
  }
  partition_report before

  set registers [mean_arrival [register_pins clk] arrival_max_rise]
  set late 0.0
  foreach item $partition_drivers {
    set inst [[lindex $item 0] getInst]
    set insertion [partition_insertion [dict get $views [[$inst getMaster] getName]] ss]
    set arrival [get_property [sta::find_pin [$inst getName]/clk] arrival_max_rise]
    set late [expr {max($late, $arrival + $insertion - $registers)}]
  }
  set root [$block findInst clkbuf_trunk_root]
  set buffers [expr {int(round($late / $clock_delay_step))}]
  for {set index 0} {$index < $buffers} {incr index} {
    set input [$root findITerm A]
    lassign [$root getLocation] x y
    clock_buffer_before $master clkbuf_trunk_delay_$index [$input getNet] [list $input] $x $y
  }
  puts "clock balance: register trunk delayed by $buffers buffers"
  estimate_parasitics -placement

  set registers [mean_arrival [register_pins clk] arrival_max_rise]
  foreach item $partition_drivers {
    lassign $item iterm driver
    set inst [$iterm getInst]
    set insertion [partition_insertion [dict get $views [[$inst getMaster] getName]] ss]
    set arrival [get_property [sta::find_pin [$inst getName]/clk] arrival_max_rise]
    set buffers [expr {int(round(($registers - $insertion - $arrival) / $clock_delay_step))}]
    for {set index 0} {$index < $buffers} {incr index} {
      set input [$driver findITerm A]
      lassign [$driver getLocation] x y
      clock_buffer_before $master clkbuf_partition_[$inst getName]_delay_$index [$input getNet] [list $input] $x $y
    }
    puts "clock balance: [$inst getName] gets [expr {max(0, $buffers)}] delay buffers"
  }
  estimate_parasitics -placement
  partition_report after
}
