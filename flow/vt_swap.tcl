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

# PORT SKEW BY THRESHOLD VOLTAGE
# Sign-off holds every register on a port path within 5% of the clock period of the mean arrival over those registers.
# The delay buffers that the global-route balance puts ahead of a channel branch are sized on estimated wires, and in
# top-h a branch of the skid gate 120 um from its root came out 63.9 ps after the mean at SS against 62.5 ps. So, while
# a port register is later than the mean by more than the target, the delay buffers and leaf buffer on its clock path
# go one flavour faster, nearest the register first. A swap that leaves the worst deviation no smaller, FF hold below
# the floor or SS setup worse and negative is undone.
proc port_registers {clock} {
  set registers [dict create]
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -scene ss]
  foreach path $paths {
    set inst [[get_property $path endpoint] instance]
    if {$inst ne "NULL"} {
      dict set registers [get_full_name $inst] 1
    }
  }
  set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
    -unique_paths_to_endpoint -scene ss]
  foreach path $paths {
    set inst [[get_property $path startpoint] instance]
    if {$inst ne "NULL"} {
      dict set registers [get_full_name $inst] 1
    }
  }
  set pins [list]
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin] || [string match ICG* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $clock} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc port_deviation {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals $pin $arrival
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $pins]}]
  set latest ""
  set worst 0.0
  foreach pin $pins {
    set deviation [expr {abs([dict get $arrivals $pin] - $mean)}]
    if {$deviation > $worst} {
      set worst $deviation
      set latest $pin
    }
  }
  return [list $worst $latest [expr {[dict get $arrivals $latest] > $mean}]]
}

proc port_skew_by_threshold_voltage {block clock target hold_floor dont_use} {
  set db [ord::get_db]
  set pins [port_registers $clock]
  lassign [port_deviation $pins] worst latest late
  puts [format "port skew: %d port registers of %s, worst %.1f ps at %s at SS, target %.1f ps" [llength $pins] $clock \
    $worst [get_full_name $latest] $target]
  set tried [dict create]
  set swapped 0
  set setup [sta::worst_slack -scene ss -max]
  while {$worst > $target && $late} {
    set net [[sta::sta_to_db_pin $latest] getNet]
    set candidate ""
    for {set depth 0} {$depth < 40 && $net ne "NULL" && $candidate eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set name [$driver getName]
      if {![dict exists $tried $name] && ($depth == 0 || [regexp {skew_|_delay_} $name])
          && [regexp {^(.*)_ASAP7_75t_(R|L)$} [[$driver getMaster] getName] -> base flavour]} {
        set faster_name ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $faster_name]} {
            set barred 1
          }
        }
        set faster [$db findMaster $faster_name]
        if {!$barred && $faster ne "NULL"} {
          set candidate $driver
        }
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$candidate eq ""} {
      break
    }
    dict set tried [$candidate getName] 1
    set master [$candidate getMaster]
    $candidate swapMaster $faster
    lassign [port_deviation $pins] after after_latest after_late
    set setup_after [sta::worst_slack -scene ss -max]
    if {$after >= $worst || [sta::worst_slack -scene ff -min] < $hold_floor
        || ($setup_after < 0 && $setup_after < $setup)} {
      $candidate swapMaster $master
      puts [format "port skew: %s to %s undone (worst %.1f ps)" [$candidate getName] $faster_name $after]
      continue
    }
    incr swapped
    set setup $setup_after
    puts [format "port skew: %s to %s, worst %.1f ps" [$candidate getName] $faster_name $after]
    set worst $after
    set latest $after_latest
    set late $after_late
  }
  puts [format "port skew: %d clock buffers one flavour faster, worst %.1f ps at SS" $swapped $worst]
}
