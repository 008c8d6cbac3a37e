# STAGE REPORTS
proc stage_reports {stage} {
  global corners
  set reports $::env(REPORTS)
  set block [ord::get_db_block]

  # AREA AND CELLS
  report_design_area
  report_design_area > $reports/${stage}_area.rpt
  set counts [dict create cells 0 taps 0 fill 0 clock_buffers 0 hold_buffers 0 buffers 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[string match TAPCELL* $master]} {
      dict incr counts taps
      continue
    } elseif {[regexp {^(FILLER|DECAP)} $master]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    if {[regexp {^(clkbuf|delaybuf)} $name]} {
      dict incr counts clock_buffers
    } elseif {[string match hold* $name]} {
      dict incr counts hold_buffers
    } elseif {[string match BUF* $master]} {
      dict incr counts buffers
    }
  }
  set count_line [format "cells %d (clock tree %d, hold %d, other buffers %d), taps %d, fill %d" \
    [dict get $counts cells] [dict get $counts clock_buffers] [dict get $counts hold_buffers] \
    [dict get $counts buffers] [dict get $counts taps] [dict get $counts fill]]
  puts $count_line

  # SLACK
  set lines [list $count_line]
  foreach scene [string tolower $corners] {
    foreach {check delay} {setup max hold min} {
      set worst [sta::worst_slack -scene $scene -$delay]
      set total [sta::total_negative_slack -scene $scene -$delay]
      lappend lines [format "%-3s %-6s worst slack %9.1f ps   total negative slack %11.1f ps" $scene $check $worst $total]
    }
  }
  set handle [open $reports/${stage}_slack.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join [lrange $lines 1 end] \n]

  report_checks -path_delay max -group_path_count 10 -format summary > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format summary > $reports/${stage}_hold_paths.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} > $reports/${stage}_checks.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} >> $reports/${stage}_checks.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_clock_min_period > $reports/${stage}_period.rpt
}
