# LONG ROUTED NETS
# The closing rounds time the nets that they change by placement estimate, so a net that the router takes around a
# partition is seen at its pins' distance. In top-j a BUFx24 drove net5988 from the channel west of the scan partition
# to a repeater in the east channel, 159 um apart, and the route ran 310.6 um on M2 and M3 round the partition's
# south-east corner, which gave 627.9 ps at the load after three closing rounds. A round therefore first finds, on the
# extracted wires, every data pin over the slew limit less the level's margin on a net whose driver is within it, and
# puts a buffer at the middle of the routed path from that driver. The buffer is placed within the round, so that
# its nets are routed in the session that routed the block. Routed alone in a session of its own, such a split left
# 653 router markers after two passes.
set split_slew_limit 288.0 ;# ps, the closing fixes' data limit

# ROUTED PATH
# The wire's segments as a graph on their end points, vias joining layers at one point. The path from the driver to
# the load is the shortest one through that graph.
proc wire_segments {net} {
  set segments [list]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  set positions [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      # A branch starts at an earlier point of the wire.
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $positions $junction] ? [dict get $positions $junction] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        lappend segments [concat $previous $point]
      }
      set previous $point
      dict set positions [$decoder getJunctionId] $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$previous ne ""} {
        dict set positions [$decoder getJunctionId] $previous
      }
    }
  }
  return $segments
}

proc nearest_point {points x y} {
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_middle {net driver load} {
  set segments [wire_segments $net]
  set neighbours [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    dict lappend neighbours [list $x0 $y0] [list $x1 $y1] $length
    dict lappend neighbours [list $x1 $y1] [list $x0 $y0] $length
  }
  set points [dict keys $neighbours]
  set start [nearest_point $points {*}[pin_center $driver]]
  set end [nearest_point $points {*}[pin_center $load]]

  set distance [dict create $start 0]
  set from [dict create]
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}
    }} $distance] $open]
    set point [lindex $open 0]
    set open [lrange $open 1 end]
    if {$point eq $end} {
      break
    }
    foreach {next length} [dict get $neighbours $point] {
      set total [expr {[dict get $distance $point] + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set from $next $point
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $end]} {
    return {}
  }

  set path [list $end]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $from [lindex $path 0]]]
  }
  set half [expr {[dict get $distance $end] / 2.0}]
  set walked 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $half} {
      set fraction [expr {$length ? ($half - $walked) / $length : 0.0}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}] \
        [dict get $distance $end]]
    }
    set walked [expr {$walked + $length}]
  }
  return [concat $end [dict get $distance $end]]
}

# long_net_splits: one split for each net, at its worst load, as {load_pin x y length driver_pin} in database units
proc long_net_splits {limit} {
  set splits [dict create]
  foreach pin [get_pins */* -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slew_max] > $limit} {
      continue
    }
    set name [$net getName]
    if {[dict exists $splits $name] && [lindex [dict get $splits $name] 5] >= $slew} {
      continue
    }
    set middle [path_middle $net $driver $iterm]
    if {![llength $middle]} {
      puts [format "split: %s at %.1f ps, no routed path found from %s, left to the repair" [get_full_name $pin] \
        $slew [get_full_name $driver_pin]]
      continue
    }
    lassign $middle x y length
    dict set splits $name [list [get_full_name $pin] $x $y $length [get_full_name $driver_pin] $slew]
  }
  return [dict values $splits]
}

# insert_splits: a BUFx12f of the driver's flavour at each split point, between its net and the load. Each half of
# the wire is still timed by placement estimate in the round, so the buffer is not sized there.
proc insert_splits {splits} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach split $splits {
    lassign $split pin x y length driver_pin slew
    set driver_master [get_property [get_cells -of_objects [get_pins $driver_pin]] ref_name]
    set flavour [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $driver_master -> flavour] ? $flavour : "R"}]
    set buffer_cell BUFx12f_ASAP7_75t_$flavour
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins $pin]] -location $location -buffer_name split \
      -net_name split_net
    incr count
    puts [format "split: %s at %.1f ps, %.1f um routed from %s; a %s at %.2f %.2f um" $pin $slew \
      [expr {double($length) / $units}] $driver_pin $buffer_cell {*}$location]
  }
  return $count
}
