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

# Repeaters spread evenly along a path with bends, at most clock_repeater_distance apart and the last at its end,
# so that a short branch with a bend takes one buffer rather than one for each leg. Returns the far net.
proc clock_route {name net points} {
  global clock_repeater clock_repeater_distance
  set master [[ord::get_db] findMaster $clock_repeater]
  set length [path_length $points]
  set count [expr {max(1, int(ceil($length / ($clock_repeater_distance * [[ord::get_db_block] getDbUnitsPerMicron]))))}]
  for {set step 1} {$step <= $count} {incr step} {
    set remaining [expr {$length * $step / double($count)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $leg || $to eq [lindex $points end]} {
        set fraction [expr {$leg > 0 ? min(1.0, $remaining / double($leg)) : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set remaining [expr {$remaining - $leg}]
    }
    set buffer [clock_buffer_after $master ${name}_[expr {$step - 1}] $net $x $y]
    set net [[$buffer findITerm Y] getNet]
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

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CHANNELS
proc partition_boxes {} {
  set boxes [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# The channel that holds a point, as the free span across it between partitions or die edges: the narrower of the
# east-west and the north-south span, or a junction where neither is as narrow as two channels.
proc channel_of {boxes x y} {
  global partition_channel
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set widest [expr {2 * $partition_channel * [$block getDbUnitsPerMicron]}]
  set west [$die xMin]
  set east [$die xMax]
  set south [$die yMin]
  set north [$die yMax]
  foreach box $boxes {
    if {[$box yMin] <= $y && $y <= [$box yMax]} {
      if {[$box xMax] <= $x} {
        set west [expr {max($west, [$box xMax])}]
      }
      if {[$box xMin] >= $x} {
        set east [expr {min($east, [$box xMin])}]
      }
    }
    if {[$box xMin] <= $x && $x <= [$box xMax]} {
      if {[$box yMax] <= $y} {
        set south [expr {max($south, [$box yMax])}]
      }
      if {[$box yMin] >= $y} {
        set north [expr {min($north, [$box yMin])}]
      }
    }
  }
  if {$east - $west <= $widest && $east - $west <= $north - $south} {
    return [list x $west $east]
  }
  if {$north - $south <= $widest} {
    return [list y $south $north]
  }
  return junction
}

proc segment_free {boxes from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $boxes {
    if {$low_x < [$box xMax] && $high_x > [$box xMin] && $low_y < [$box yMax] && $high_y > [$box yMin]} {
      return 0
    }
  }
  return 1
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# The shortest path between two points that stays in the channels: straight, with one bend, or with two bends
# through the middle of a channel. Lines that the global router would have to take over a partition are left out.
proc channel_route {boxes from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from $to] [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach {axis edges} [list x [lsort -integer -unique $xs] y [lsort -integer -unique $ys]] {
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set middle [expr {($low + $high) / 2}]
      if {$axis eq "x"} {
        lappend candidates [list $from [list $middle $y0] [list $middle $y1] $to]
      } else {
        lappend candidates [list $from [list $x0 $middle] [list $x1 $middle] $to]
      }
    }
  }
  set best ""
  foreach points $candidates {
    set free 1
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      if {![segment_free $boxes $start $end]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || [path_length $points] < [path_length $best])} {
      set best $points
    }
  }
  if {$best eq ""} {
    return [list $from $to]
  }
  set path [list [lindex $best 0]]
  foreach point [lrange $best 1 end] {
    if {$point ne [lindex $path end]} {
      lappend path $point
    }
  }
  return $path
}

# The nearest point to a given one that no partition covers, half a channel outside the partition's edge.
proc free_point {boxes point} {
  global partition_channel
  set half [expr {$partition_channel * [[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  lassign $point x y
  set inside ""
  foreach box $boxes {
    if {[$box xMin] < $x && $x < [$box xMax] && [$box yMin] < $y && $y < [$box yMax]} {
      set inside $box
    }
  }
  if {$inside eq ""} {
    return $point
  }
  set best ""
  foreach candidate [list [list [expr {[$inside xMin] - $half}] $y] [list [expr {[$inside xMax] + $half}] $y] \
      [list $x [expr {[$inside yMin] - $half}]] [list $x [expr {[$inside yMax] + $half}]]] {
    set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
    if {[segment_free $boxes $candidate $candidate] && ($best eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Sinks of one channel in runs along it, each at most clock_cluster_span long and of at least clock_cluster_least
# sinks.
proc channel_clusters {channel iterms} {
  global clock_cluster_span clock_cluster_least
  set span [expr {$clock_cluster_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set axis [expr {[lindex $channel 0] eq "x" ? 1 : 0}]
  set sorted [list]
  foreach iterm $iterms {
    lappend sorted [list [lindex [pin_location $iterm] $axis] $iterm]
  }
  set clusters [list]
  set cluster [list]
  foreach item [lsort -integer -index 0 $sorted] {
    lassign $item position iterm
    if {[llength $cluster] && $position - $start > $span} {
      lappend clusters $cluster
      set cluster [list]
    }
    if {![llength $cluster]} {
      set start $position
    }
    lappend cluster $iterm
  }
  lappend clusters $cluster

  # A run of a few sinks gets no tree of its own below its branch and would be early, so it joins a neighbour that
  # is near enough to keep the run within twice the span.
  set index 0
  while {$index < [llength $clusters]} {
    set merged ""
    if {[llength [lindex $clusters $index]] < $clock_cluster_least} {
      foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$other < 0 || $other >= [llength $clusters]} {
          continue
        }
        set low [expr {min($index, $other)}]
        set candidate [concat [lindex $clusters $low] [lindex $clusters [expr {$low + 1}]]]
        set positions [list]
        foreach iterm $candidate {
          lappend positions [lindex [pin_location $iterm] $axis]
        }
        if {[tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions] <= 2 * $span} {
          set merged $candidate
          break
        }
      }
    }
    if {$merged eq ""} {
      incr index
      continue
    }
    set clusters [lreplace $clusters $low [expr {$low + 1}] $merged]
    set index 0
  }
  return $clusters
}

# A clock gate whose registers lie on both sides of a partition moves to the free point nearest their centre, before
# the gates are given to the taps. The global placer had left the head and skid gates 170 um east of most of their
# registers.
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set boxes [partition_boxes]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [list]
    set xs [list]
    set ys [list]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $sinks] || [segment_free $boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]] \
        [list [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]} {
      continue
    }
    lassign [free_point $boxes [centre $sinks]] x y
    place_at $inst $x $y
    set dbu [$block getDbUnitsPerMicron]
    puts [format "clock gates: %s to (%.1f, %.1f) um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# CLOCK GATE ENABLES FROM PORTS
# A gate's own clock pin runs about 290 ps ahead of the port reference, since its branches reach registers along
# whole channels, so an enable that an input port drives has only about 300 ps after the port's budget. The cells on
# a path from an input port to a gate's enable therefore move beside the gate, or beside the mean of their gates. In
# top-m the global placer had left the head and skid gates' enable logic in the central channel next to the
# dispatcher's state, 150 um east of both in_valid's pin and the gates, and the wire back took four buffers and
# 110 ps: the head gate missed setup by 26.4 ps in sign-off.
proc port_paths {net depth cells} {
  upvar $cells found
  if {[llength [$net getBTerms]]} {
    return [expr {[[lindex [$net getBTerms] 0] getIoType] eq "INPUT"}]
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || $depth == 0} {
    return 0
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set reached 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_paths [$iterm getNet] [expr {$depth - 1}] found]} {
      set reached 1
    }
  }
  if {$reached} {
    dict set found [$inst getName] $inst
  }
  return $reached
}

proc place_enable_cones {} {
  set block [ord::get_db_block]
  set targets [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set cells [dict create]
    port_paths [[$inst findITerm ENA] getNet] 8 cells
    lassign [$inst getLocation] x y
    dict for {name cell} $cells {
      dict lappend targets $name [list $x $y]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {name points} $targets {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    place_at [$block findInst $name] $x $y
    puts [format "clock gate enables: %s to (%.1f, %.1f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# CHANNEL BRANCHES
# The builder draws an H-tree over the box of a net's sinks and puts its buffers at the branch points. The
# dispatcher's head and skid registers lie along the west edge and along the central channel, so those points fell
# over lane 0 and lane 2, and the legaliser took the leaf buffers into the central channel, up to 100 um from their
# registers (147 ps of clock slew at TT). Every net whose sinks span a partition is therefore split before the
# builder sees it: the sinks of each channel, in runs of at most clock_cluster_span along it, get a branch of their
# own, repeated along the channels from the net's driver to their centre, and the builder makes one small tree per
# run. A clock gate with such a net drives its branches through one buffer beside it, so that its own output sees a
# short wire.
proc channel_branches {tree_nets} {
  global clock_repeater
  set block [ord::get_db_block]
  set boxes [partition_boxes]
  set master [[ord::get_db] findMaster $clock_repeater]
  set branches [list]
  set split 0
  foreach net_name $tree_nets {
    set net [$block findNet $net_name]
    set driver [clock_driver $net]
    set sinks [list]
    set xs [list]
    set ys [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "NULL" || ![llength $sinks] || [segment_free $boxes \
        [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]] \
        [list [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]} {
      lappend branches $net_name
      continue
    }
    set groups [dict create]
    set junction [list]
    foreach iterm $sinks {
      lassign [pin_location $iterm] x y
      set channel [channel_of $boxes $x $y]
      if {$channel eq "junction"} {
        lappend junction $iterm
      } else {
        dict lappend groups $channel $iterm
      }
    }

    # Sinks where channels cross join the nearest channel's group.
    set centres [dict create]
    dict for {channel members} $groups {
      dict set centres $channel [centre $members]
    }
    foreach iterm $junction {
      lassign [pin_location $iterm] x y
      set best junction
      set best_distance ""
      dict for {channel point} $centres {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $channel
          set best_distance $distance
        }
      }
      dict lappend groups $best $iterm
    }
    set name [string map {clknet_ "" . _ [ _ ] _ \\ ""} $net_name]
    set root [pin_location $driver]
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set buffer [clock_buffer_after $master clkbuf_channel_${name}_root $net {*}$root]
      set feed [[$buffer findITerm Y] getNet]
    } else {
      set feed $net
    }
    set index 0
    dict for {channel members} $groups {
      foreach cluster [channel_clusters $channel $members] {
        set branch [clock_route clkbuf_channel_${name}_$index $feed [channel_route $boxes $root [centre $cluster]]]
        foreach iterm $cluster {
          $iterm disconnect
          $iterm connect $branch
        }
        lappend branches [$branch getName]
        incr index
      }
    }
    incr split
    puts [format "clock branches: %s in %d channels, %d branches" $net_name [dict size $groups] $index]
  }
  puts "clock branches: $split of [llength $tree_nets] nets split by channel"
  return $branches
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

  place_clock_gates
  place_enable_cones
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
  set ::clock_tree_nets [channel_branches $tree_nets]
}

# BALANCE
# A partition's port budgets count from its registers' mean clock arrival, which its view writes beside the Liberty.
# The midpoint of the Liberty's clock tree paths, used before, was 113 ps short of the lane's mean in top-a.
proc partition_insertion {view corner} {
  set path ${view}_[string tolower $corner].clock
  if {![file exists $path]} {
    error "no mean clock arrival in $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {^clk ([-0-9.]+)} $text -> value]} {
    error "no clk arrival in $path"
  }
  return $value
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

# Each register belongs to its clock gate's channel branch, else to its clock gate, or to its leaf buffer where
# neither is above it. A gate whose registers lie in two channels drives a branch to each, and in top-c its group's
# mean hid a branch in the central channel 30 ps after the others. The two delay buffers that the group took made
# that branch the latest of the top's port registers.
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
      set name [$driver getName]
      if {[string match clkbuf_channel_* $name] && ![string match clkbuf_channel_tap_* $name]
          && ![string match *_root $name]} {
        set group $driver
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
proc balance_groups {clock master step prefix} {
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
  # A group below another one, such as a clock gate on a leaf buffer that also drives registers, already gets the
  # upper group's delay buffers, so it takes only what it lacks. Groups are settled from the root down.
  set wanted [dict create]
  set above [dict create]
  foreach item $means {
    lassign $item mean size group
    dict set wanted $group [expr {int(round(($target - $mean) / $step))}]
  }
  foreach item $means {
    set group [lindex $item 2]
    set upper [list]
    set inst $group
    for {set depth 0} {$depth < 60} {incr depth} {
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [clock_driver [$input getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        break
      }
      if {[dict exists $wanted $inst]} {
        lappend upper $inst
      }
    }
    dict set above $group $upper
  }
  set order [list]
  foreach item $means {
    set group [lindex $item 2]
    lappend order [list [llength [dict get $above $group]] $group]
  }
  set settled [dict create]
  set added 0
  set nested 0
  foreach item [lsort -integer -index 0 $order] {
    set group [lindex $item 1]
    set upstream 0
    foreach upper [dict get $above $group] {
      incr upstream [dict get $settled $upper]
    }
    if {$upstream} {
      incr nested
    }
    set buffers [expr {max(0, [dict get $wanted $group] - $upstream)}]
    dict set settled $group $buffers
    # A channel branch's buffer stands at the far end of its wire, so its delay buffers go after it, where the
    # wire's slow edge has been restored. In top-d a BUFx4 ahead of the skid gate's branch took 97.5 ps on the global
    # routes where the placement estimate gave it about 35.
    lassign [$group getLocation] x y
    if {[string match clkbuf_channel_* [$group getName]]} {
      set output [[$group findITerm Y] getNet]
      set loads [list]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      for {set index 0} {$index < $buffers} {incr index} {
        set buffer [clock_buffer_before $master clkbuf_${prefix}skew_[$group getId]_$index $output $loads $x $y]
        set output [[$buffer findITerm Y] getNet]
        incr added
      }
      continue
    }
    set input [$group findITerm [expr {[string match ICG* [[$group getMaster] getName]] ? "CLK" : "A"}]]
    for {set index 0} {$index < $buffers} {incr index} {
      clock_buffer_before $master clkbuf_${prefix}skew_[$group getId]_$index [$input getNet] [list $input] $x $y
      incr added
    }
  }
  puts "clock balance: $clock, $nested groups below a delayed group"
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

# The partitions' clock pins and the last buffer ahead of each.
proc partition_pin_drivers {} {
  set drivers [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      lappend drivers [list $iterm [[clock_driver [$iterm getNet]] getInst]]
    }
  }
  return $drivers
}

# The registers' groups are balanced, then each partition pin's arrival plus its partition's insertion delay is
# brought to the registers' mean at SS. An early pin gets delay buffers ahead of its last repeater, and if a pin is
# late, the register trunk is delayed at its root. The tree stage balances by placement estimate and the global
# route stage again on its routes, with buffers of its own.
proc clock_balance {stage} {
  global partition_drivers clock_delay_buffer clock_delay_step
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  if {$stage eq "tree"} {
    set parasitics -placement
    set prefix ""
  } else {
    set parasitics -global_routing
    set prefix route_
  }
  set views [dict create]
  foreach view $::env(BLOCK_VIEWS) {
    dict set views [file tail $view] $view
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
  foreach clock {clk hclk} {
    puts "clock spread before balance: $clock [register_spread $clock] at ss"
    balance_groups $clock $master $clock_delay_step $prefix
  }
  estimate_parasitics $parasitics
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
    clock_buffer_before $master clkbuf_${prefix}trunk_delay_$index [$input getNet] [list $input] $x $y
  }
  puts "clock balance: register trunk delayed by $buffers buffers"
  estimate_parasitics $parasitics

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
      clock_buffer_before $master clkbuf_partition_[$inst getName]_${prefix}delay_$index [$input getNet] [list $input] \
        $x $y
    }
    puts "clock balance: [$inst getName] gets [expr {max(0, $buffers)}] delay buffers"
  }
  estimate_parasitics $parasitics
  partition_report after
}

proc after_clock_tree {} {
  clock_balance tree
}
