source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/reports.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
if {$clock_wire_layer ne ""} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# LEVEL STEPS
# A level can add steps around the tree as procedures in flow/levels/LEVEL.cts.tcl.
set level_steps $::env(FLOW_DIR)/levels/$::env(LEVEL).cts.tcl
if {[file exists $level_steps]} {
  source $level_steps
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops. Their clock pins
# come off the net here and get a buffer of their own on the finished tree afterwards.
set sram_pins [list]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}

# CLOCK TREE
# With both corners loaded the tree builder finds no layout for its dummy loads (CTS-0118), so it places none.
# A level that builds its own trunk names the nets below it in ::clock_tree_nets, so that the builder leaves the
# trunk alone.
set tree_nets [list]
if {[info exists ::clock_tree_nets]} {
  set tree_nets [list -clk_nets [join $::clock_tree_nets " "]]
}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  {*}$tree_nets

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival once the tree is built, so the constraints are read
# again now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# A register is gated when a clock gate lies between it and the clock port.
set gated_nets [dict create]
proc gated_net {net} {
  global gated_nets
  set name [$net getName]
  if {![dict exists $gated_nets $name]} {
    set gated 0
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated 1
      } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
        set gated [gated_net [[$inst findITerm A] getNet]]
      }
    }
    dict set gated_nets $name $gated
  }
  return [dict get $gated_nets $name]
}

proc register_means {} {
  global block
  set sums {0 0 0 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [string match fakeram* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set gated [gated_net [$clock getNet]]
    lset sums [expr {2 * $gated}] [expr {[lindex $sums [expr {2 * $gated}]] + [pin_arrival $inst CLK]}]
    lset sums [expr {2 * $gated + 1}] [expr {[lindex $sums [expr {2 * $gated + 1}]] + 1}]
  }
  lassign $sums ungated_sum ungated_count gated_sum gated_count
  set ungated [expr {$ungated_count ? $ungated_sum / $ungated_count : 0}]
  set gated [expr {$gated_count ? $gated_sum / $gated_count : $ungated}]
  set all [expr {($ungated_sum + $gated_sum) / max(1, $ungated_count + $gated_count)}]
  return [list $ungated $gated $all]
}

# TRUNK BALANCE
# The builder delays the register tree's trunk to meet the clock gates' subtrees, and overshoots: after the tree, the
# ungated registers sat 46 ps behind the gated ones. Delay buffers on that trunk are removed while the gap exceeds
# half of the buffer's own delay.
set register_root [$block findNet clk_regs]
while {$register_root ne "NULL"} {
  lassign [register_means] ungated gated all
  puts [format "clock balance: ungated registers %.1f ps, gated %.1f ps" $ungated $gated]
  set trunk NULL
  set driver [net_driver $register_root]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match delaybuf* [$inst getName]]} {
      set trunk $inst
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [net_driver [$input getNet]]
  }
  if {$trunk eq "NULL"} {
    break
  }
  set delay [expr {[pin_arrival $trunk Y] - [pin_arrival $trunk A]}]
  if {$ungated - $gated < 0.5 * $delay} {
    break
  }
  set feed [[$trunk findITerm A] getNet]
  set drained [[$trunk findITerm Y] getNet]
  foreach iterm [$drained getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  puts [format "clock balance: %s removed from the register trunk (%.1f ps)" [$trunk getName] $delay]
  odb::dbInst_destroy $trunk
  odb::dbNet_destroy $drained
  estimate_parasitics -placement
}

# SRAMS ON THE TREE
# An SRAM talks to the registers around it. Its own BUFx12 goes beside the nearest leaf that drives registers alone,
# fed from the same net, so that it sees a flop's latency without loading the leaf. Where no such leaf lies within two
# stage lengths, the buffer hangs on the ungated net whose arrival, plus one stage for each stage length to the SRAM,
# comes nearest the registers' mean. A gated net is never used.
proc ungated_nets {net {depth 0}} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] && $depth < 32} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_nets [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

proc register_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

lassign [register_means] ungated gated target
puts [format "clock balance: ungated registers %.1f ps, gated %.1f ps" $ungated $gated]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $sram_stage_length}]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach item $sram_pins {
  lassign $item iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tree [ungated_nets [$block findNet $net_name]]

  set leaf ""
  foreach net $tree {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match clkbuf_sram* [[$driver getInst] getName]] || ![register_leaf $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf [$driver getInst]
      set leaf_distance $distance
    }
  }

  if {$leaf ne "" && $leaf_distance <= $reach} {
    set feed [[$leaf findITerm A] getNet]
    set place $leaf
    set how [format "beside %s, %.1f um" [$leaf getName] $leaf_distance]
  } else {
    set best ""
    foreach net $tree {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match clkbuf_sram* [[$driver getInst] getName]]} {
        continue
      }
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set estimate [expr {[pin_arrival $inst Y] + $sram_stage_delay * (1 + floor($distance / $sram_stage_length))}]
      set error [expr {abs($estimate - $target) + ($distance > $reach ? 1000 + $distance : 0)}]
      if {$best eq "" || $error < $best_error} {
        set best $inst
        set best_error $error
        set best_estimate $estimate
        set best_distance $distance
      }
    }
    set feed [[$best findITerm Y] getNet]
    set place $best
    set how [format "from %s, %.1f um, estimate %.1f ps for %.1f ps" [$best getName] $best_distance $best_estimate $target]
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$place getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "sram clock: [[$iterm getInst] getName] $how"
  incr index
}

estimate_parasitics -placement

if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}

# LONG CLOCK WIRES
# In the lane the builder left nets between tree levels that span 70 um. Global routing made such a net's far end up
# to 90 ps later than the placement estimate, and the SRAMs and clock gates on it then missed hold by up to 100 ps.
# There, long clock wires are buffered before timing repair.
if {[info exists clock_wire_length]} {
  repair_clock_nets -max_wire_length $clock_wire_length
}

# The long wires moved the registers' mean arrival, so the port budgets are read again.
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
foreach scene [string tolower $corners] {
  puts [format "%s before repair: setup %.1f ps, hold %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
}

# TIMING REPAIR
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_reports cts
write_db $::env(OUTPUT)
