# The router can find no access point on a pin that the repair did not touch (DRT-1231), where new cells and the old
# wires around it leave no way in. The wires of every net within 2 um of that pin's cell are then removed, keeping
# their guides, and the route is started again, at most three times.
proc detailed_route_retrying {block drc_report iterations label} {
  set attempt 0
  set route_command [list detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
  while {[catch {tee -variable route_log $route_command} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] || [incr attempt] > 3} {
      error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$label: pin $pin_name not found after DRT-1231"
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
    puts [format "%s: no access point at %s, %d nets near it routed again" $label $pin_name $cleared]
  }
}
