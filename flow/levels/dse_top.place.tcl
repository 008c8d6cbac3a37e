# EGRESS BANDS
# The scan partition spans the core's height and no horizontal layer of the top passes over it, so a wire between
# its two sides goes round one end. The global placer takes the direct distance, leaves part of the egress west of
# the column and packs the rest at the east pins, which span only the middle 60% of the edge. In 10 um of rows that
# cluster overflowed, and the legaliser put the overflow back west of the column (run top-a).
#
# Each channel's egress therefore gets a band of the east channel to itself, from the die's south edge to its north
# edge, in the order of its east pins. The bands' heights follow the channels' cell area. The registers of a
# channel, its east port buffers and every gate whose loads all lie in that group move into the band, keeping the
# order in which the global placer left them along the channel, and the legaliser then only spreads them across
# the rows.
proc sequential {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

proc split_bus {name} {
  if {[regexp {^(.*)\[(\d+)\](_reg)?$} [string map {\\ ""} $name] -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

# The channel of an egress register or east port: from the generate index in the name, or from the bit of a bus
# that carries the four channels side by side, as the pins are ordered.
proc egress_channel {name widths} {
  global pin_channels
  set plain [string map {\\ ""} $name]
  if {[regexp {^u_egress\.g_channel\[(\d+)\]\.} $plain -> channel]} {
    return $channel
  }
  lassign [split_bus $plain] base bit
  if {[dict exists $widths $base]} {
    return [expr {$bit / ([dict get $widths $base] / $pin_channels)}]
  }
  return ""
}

proc value_or {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc output_loads {inst} {
  set loads [list]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

# The scan partition's box: the one block that spans most of the core's height
proc scan_column {block} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] - [$box yMin] > 0.8 * ([$core yMax] - [$core yMin])} {
      return $box
    }
  }
  return ""
}

proc egress_bands {} {
  global egress_cells macro_halo cell_padding
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column [scan_column $block]
  if {$column eq ""} {
    return
  }
  set east_low [expr {[$column xMax] + round($macro_halo * $dbu)}]
  set east_high [$core xMax]

  # Bus widths of the egress registers and east ports
  set widths [dict create]
  foreach bterm [$block getBTerms] {
    lassign [split_bus [$bterm getName]] base bit
    if {[string match eg_* $base]} {
      dict set widths $base [expr {max([value_or $widths $base 0], $bit + 1)}]
    }
  }
  foreach inst [$block getInsts] {
    lassign [split_bus [$inst getName]] base bit
    foreach pattern $egress_cells {
      if {[string match $pattern $base] && ![string match u_egress.* $base]} {
        dict set widths $base [expr {max([value_or $widths $base 0], $bit + 1)}]
      }
    }
  }

  # Registers and east port buffers of each channel
  set channel_of [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $egress_cells {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        dict set channel_of $inst [egress_channel [$inst getName] $widths]
        break
      }
    }
  }
  set registers [dict size $channel_of]
  set pin_y [dict create]
  foreach bterm [$block getBTerms] {
    set channel [egress_channel [$bterm getName] $widths]
    if {$channel eq "" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend pin_y $channel [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      dict set channel_of [$iterm getInst] $channel
    }
  }

  # Gates whose loads all lie in one channel join it, and gates that feed several channels join none.
  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $channel_of $inst] || [$master isBlock] || [sequential $master]
          || [string match TAPCELL* [$master getName]]} {
        continue
      }
      set channels [list]
      set outside 0
      foreach load [output_loads $inst] {
        if {[dict exists $channel_of $load]} {
          lappend channels [dict get $channel_of $load]
        } else {
          incr outside
        }
      }
      set channels [lsort -unique $channels]
      if {!$outside && [llength $channels] == 1} {
        dict set channel_of $inst [lindex $channels 0]
        incr added
      }
    }
  }

  # Bands from north to south in the order of the channels' east pins
  set members [dict create]
  set areas [dict create]
  set total 0.0
  dict for {inst channel} $channel_of {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict lappend members $channel $inst
    dict set areas $channel [expr {[value_or $areas $channel 0.0] + $area}]
    set total [expr {$total + $area}]
  }
  set order [list]
  dict for {channel ys} $pin_y {
    lappend order [list $channel [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
  set order [lsort -real -decreasing -index 1 $order]
  set rows [expr {[$core yMax] - [$core yMin]}]
  set top [$core yMax]
  set moved 0
  foreach item $order {
    set channel [lindex $item 0]
    set height [expr {$rows * [dict get $areas $channel] / $total}]
    set bottom [expr {$top - $height}]

    # Along the band in the global placer's order, across it where the placer left the cell, or in the middle.
    set cells [list]
    foreach inst [dict get $members $channel] {
      lassign [$inst getLocation] x y
      lappend cells [list $y $x $inst]
    }
    set cells [lsort -real -index 0 $cells]
    set count [llength $cells]
    set index 0
    foreach cell $cells {
      lassign $cell y x inst
      set width [[$inst getMaster] getWidth]
      if {$x < $east_low || $x > $east_high - $width} {
        set x [expr {($east_low + $east_high - $width) / 2}]
      }
      set y [expr {$bottom + ($index + 0.5) * $height / $count}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      incr index
      incr moved
    }
    puts [format "egress band: channel %s, %d cells, %.1f um2, y %.1f to %.1f um" $channel $count \
      [expr {[dict get $areas $channel] / double($dbu * $dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$top / double($dbu)}]]
    set top $bottom
  }
  puts "egress bands: $registers registers and [expr {$moved - $registers}] other cells in [llength $order] bands"
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  set_placement_padding -global -left 0 -right 0
}

# FAR LOADS OF THE EAST REGISTERS
# An east output register also feeds logic west of the scan partition (body_done to the status registers), and that
# wire goes round one end of the column. The timing-driven placer's buffering, kept from its intermediate placement,
# and the repair after it built the register's net as one chain that ran round the column and came back to the east
# port last (eg_valid[1] at -128.1 ps after global route in top-d). Each register in the east channel with loads
# outside it therefore loses the buffers below it, and gets one buffer beside it that takes the far loads, so that
# the port and the column's detour are buffered apart.
proc buffer_tree {net} {
  set buffers [list]
  set sinks [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
        && ![llength [[$output getNet] getBTerms]]} {
      lassign [buffer_tree [$output getNet]] below_buffers below_sinks
      lappend buffers $inst {*}$below_buffers
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

proc split_far_loads {} {
  set block [ord::get_db_block]
  set column [scan_column $block]
  if {$column eq ""} {
    return
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set split 0
  foreach inst [$block getInsts] {
    if {![sequential [$inst getMaster]] || [lindex [$inst getLocation] 0] < [$column xMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [buffer_tree $net] buffers sinks
      set far 0
      set near 0
      foreach sink $sinks {
        if {[lindex [[$sink getInst] getLocation] 0] < [$column xMax]} {
          incr far
        } else {
          incr near
        }
      }
      if {!$far || !$near} {
        continue
      }
      if {[llength $buffers]} {
        set names [list]
        foreach buffer $buffers {
          lappend names [$buffer getName]
        }
        remove_buffers {*}$names
      }
      set far_sinks [list]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [lindex [[$load getInst] getLocation] 0] < [$column xMax]} {
          lappend far_sinks $load
        }
      }
      set buffer [odb::dbInst_create $block $master far_[$inst getId]_[[$iterm getMTerm] getName]]
      set output [odb::dbNet_create $block far_net_[$inst getId]_[[$iterm getMTerm] getName]]
      foreach load $far_sinks {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts [format "far loads: %s/%s, %d of %d loads, %d buffers removed" [$inst getName] \
        [[$iterm getMTerm] getName] [llength $far_sinks] [expr {$far + $near}] [llength $buffers]]
      incr split
    }
  }
  puts "far loads: $split east register outputs split"
}

proc after_global_placement {} {
  egress_bands
  split_far_loads
}
