# EGRESS BESIDE THE SCAN COLUMN
# The scan partition spans the core's height, and no horizontal layer of the top passes over it, so a wire between
# its two sides goes round one end. The global placer takes the direct distance and leaves part of the egress logic
# west of the column or over it, where the legaliser takes a cell to the nearer side. That overflowed global routing
# over the column. The egress registers (column_east_cells), the east port buffers and every gate whose loads are all
# among them move east of the column at their height, and the legaliser spreads them there.
proc sequential {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

proc egress_to_column_east {} {
  global column_east_cells cell_padding
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set column ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] - [$box yMin] > 0.8 * ([$core yMax] - [$core yMin])} {
      set column $box
    }
  }
  if {$column eq ""} {
    return
  }

  # The registers, then every gate whose loads are all in the group.
  set group [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $column_east_cells {
      if {[string match $pattern [$inst getName]]} {
        dict set group $inst 1
        break
      }
    }
  }
  set registers [dict size $group]
  foreach bterm [$block getBTerms] {
    if {[string match eg_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        dict set group [$iterm getInst] 1
      }
    }
  }
  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $group $inst] || [$master isBlock] || [sequential $master] || [string match TAPCELL* [$master getName]]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $group [$load getInst]]} {
              incr outside
            }
          }
        }
      }
      if {$loads && !$outside} {
        dict set group $inst 1
        incr added
      }
    }
  }

  set east_x [expr {([$column xMax] + [$core xMax]) / 2}]
  set moved 0
  dict for {inst flag} $group {
    lassign [$inst getLocation] x y
    if {$x < [$column xMax] && $y >= [$column yMin] && $y <= [$column yMax]} {
      $inst setLocation $east_x $y
      incr moved
    }
  }
  puts "scan column: egress of $registers registers and [expr {[dict size $group] - $registers}] other cells, $moved moved east"
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  set_placement_padding -global -left 0 -right 0
}

proc after_global_placement {} {
  egress_to_column_east
}
