# SETUP BY THRESHOLD VOLTAGE ON A ROUTED DATABASE
# A cell of the kit's R, L and SL flavours has the same outline and pins in each, so a swap to a faster flavour needs
# no placement or wire change, and the router's markers stay as they are. Each pass collects the cells on the worst
# setup paths at SS, from the endpoints below the margin, and moves each combinational cell one flavour faster (R to
# L, L to SL). A swap that takes FF hold below the floor is undone. Registers, clock gates, hold delay cells, cells on
# clock nets and the level's dont_use cells stay.
proc setup_by_threshold_voltage {block margin hold_floor dont_use} {
  set db [ord::get_db]
  set swapped 0
  set undone 0
  set tried [dict create]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
      -scene ss]
    if {![llength $ends]} {
      break
    }
    set names [list]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} {
          lappend names [get_full_name $inst]
        }
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $tried $name]} {
        continue
      }
      set master [$inst getMaster]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} {
        continue
      }
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|HB|TAP|FILL|DECAP)} $base]} {
        continue
      }
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} {
        continue
      }
      set faster_name ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $faster_name]} {
          set barred 1
        }
      }
      set faster [$db findMaster $faster_name]
      if {$barred || $faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      if {[sta::worst_slack -scene ff -min] < $hold_floor} {
        $inst swapMaster $master
        dict set tried $name 1
        incr undone
        continue
      }
      incr swapped
      incr changed
    }
    puts [format "threshold voltage pass %d: ss setup %.1f ps, ff hold %.1f ps, %d cells faster in all" $pass \
      [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min] $swapped]
    if {!$changed} {
      break
    }
  }
  puts [format "threshold voltage: %d cells one flavour faster, %d swaps undone for hold" $swapped $undone]
}
