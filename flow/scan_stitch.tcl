# SCAN CHAINS
# The chains are stitched by location once the cells are placed. Each clock gets chains in proportion to its scan
# flops, and its flops are ordered in a snake over bands of rows, then cut into chains of equal length. SDFH has only
# QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stitch_band [expr {round($scan_band * $dbu)}]
set band_count [expr {[[$block getCoreArea] yMax] / $stitch_band + 1}]

# COLUMN SPLIT
# With stitch_by_column set, the flops east of a partition that spans the core's height come after all others, so
# that a chain crosses that partition once rather than in every band.
set column_split ""
if {[info exists stitch_by_column] && $stitch_by_column} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] - [$box yMin] > 0.8 * [$core dy]} {
      set column_split [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {$column_split eq ""} {
    error "scan stitch: stitch_by_column set, but no partition spans the core's height"
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a flop's clock pin, through clock gates and buffers.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set upstream [[single_input $inst] getNet]
    } else {
      set upstream NULL
    }
    if {$upstream ne "NULL"} {
      set root [clock_root $upstream]
    }
  }
  dict set clock_roots $name $root
  return $root
}

# A scan output is free while its driver, or the buffer that drives it, is fed by a tie cell.
proc tied_input {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return $bterm
  }
  if {[string match BUF* $master]} {
    set input [single_input $inst]
    set source [$input getNet]
    if {$source ne "NULL" && [set tie [net_driver $source]] ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      return $input
    }
  }
  return NULL
}

# FREE CHAIN PORTS
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_in(\[\d+\])?$} $name]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_inputs $bterm
    }
  } elseif {[regexp {^scan_out(\[\d+\])?$} $name]} {
    set sink [tied_input $bterm]
    if {$sink ne "NULL"} {
      lappend free_outputs [list $bterm $sink]
    }
  }
}
proc bit_index {bterm} {
  if {[regexp {\[(\d+)\]$} [$bterm getName] -> bit]} {
    return $bit
  }
  return 0
}
set free_inputs [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $free_inputs]
set free_outputs [lsort -command {apply {{a b} {expr {[bit_index [lindex $a 0]] - [bit_index [lindex $b 0]]}}}} $free_outputs]
set chain_count [llength $free_inputs]
if {$chain_count != $scan_chains || [llength $free_outputs] != $scan_chains} {
  error "scan stitch: $scan_chains chains wanted, [llength $free_inputs] free scan inputs and [llength $free_outputs] free scan outputs found"
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}
if {[dict size $domains] > $chain_count} {
  error "scan stitch: [dict size $domains] clocks for $chain_count chains"
}

# One chain for each clock first, then the rest to the clocks with the most flops per chain.
set shares [dict create]
dict for {root flops} $domains {
  dict set shares $root 1
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set best ""
  dict for {root flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$best eq "" || $load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr shares $best
}

# STITCHING
set tie_net [$block findNet scan_tie_low]
set chain 0
foreach root [lsort [dict keys $domains]] {
  # Flops behind one clock gate stay together, since neighbours on different gates see the gates' skew and the
  # shift path from one to the next then needs hold buffers. The gates follow the snake by their first flop.
  set groups [dict create]
  set width [[$block getCoreArea] dx]
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $stitch_band}]
    set along [expr {$band % 2 ? $width - $x : $x}]
    set side [expr {$column_split ne "" && $x > $column_split}]
    set key [expr {(($side * $band_count) + $band) * 4 * $width + $along}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $key $inst]
  }
  set group_order {}
  dict for {gate members} $groups {
    set members [lsort -integer -index 0 $members]
    dict set groups $gate $members
    lappend group_order [list [lindex $members 0 0] $gate]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $group_order] {
    foreach member [dict get $groups [lindex $item 1]] {
      lappend ordered [lindex $member 1]
    }
  }

  set pieces [dict get $shares $root]
  set total [llength $ordered]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * $total / $pieces}]
    set last [expr {($piece + 1) * $total / $pieces - 1}]
    set scan_in [lindex $free_inputs $chain]
    lassign [lindex $free_outputs $chain] scan_out sink
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    foreach inst [lrange $ordered $first $last] {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    $sink disconnect
    $sink connect $net
    puts [format "scan stitch: %-14s %-5s %5d flops to %s" [$scan_in getName] $root [expr {$last - $first + 1}] [$scan_out getName]]
    incr chain
  }
}

# The shared scan input tie is left without loads.
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}
